// ============================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES   = 400;
    localparam int ACK_TIMEOUT  = 200;
    localparam int OUTPUTS      = 8;

    // ------------------------------------------------------------------------
    // Clocks and inputs
    // ------------------------------------------------------------------------

    logic clk     = 1'b0;
    logic reg_clk = 1'b0;

    always #4.255 clk = ~clk;

    initial begin
        #3.3;
        forever #10.0 reg_clk = ~reg_clk;
    end

    logic        rst_n       = 1'b1;
    logic        reg_rst_n   = 1'b1;
    logic        reg_req     = 1'b0;
    logic [11:0] reg_addr    = 12'd0;
    wire         beam_ready;
    wire         pix0_tvalid;
    wire         pix1_tvalid;
    wire  [15:0] pix0_tdata;
    wire  [15:0] pix1_tdata;
    wire         pix0_tlast;
    wire         pix1_tlast;
    wire         pix0_tuser;
    wire         pix1_tuser;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [7:0]  scan_out;

    chaves_mpr dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .beam_valid  (1'b0),
        .beam_ready  (beam_ready),
        .beam_data   (32'd0),
        .beam_first  (1'b0),
        .pix0_tvalid (pix0_tvalid),
        .pix1_tvalid (pix1_tvalid),
        .pix0_tready (1'b1),
        .pix1_tready (1'b1),
        .pix0_tdata  (pix0_tdata),
        .pix1_tdata  (pix1_tdata),
        .pix0_tlast  (pix0_tlast),
        .pix1_tlast  (pix1_tlast),
        .pix0_tuser  (pix0_tuser),
        .pix1_tuser  (pix1_tuser),
        .reg_req     (reg_req),
        .reg_write   (1'b0),
        .reg_addr    (reg_addr),
        .reg_wdata   (32'd0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Unknown samples
    // ------------------------------------------------------------------------

    wire [OUTPUTS-1:0] controls = {reg_ack, pix1_tuser, pix0_tuser, pix1_tlast, pix0_tlast,
                                   pix1_tvalid, pix0_tvalid, beam_ready};
    string names [OUTPUTS] = '{"beam_ready", "pix0_tvalid", "pix1_tvalid", "pix0_tlast",
                               "pix1_tlast", "pix0_tuser", "pix1_tuser", "reg_ack"};

    logic   checking = 1'b0;
    int     unknown [OUTPUTS];
    longint samples  = 0;

    // Sampled on the falling edge of either clock, away from the rising edges
    task automatic sample();
        if (!checking) return;
        samples++;
        for (int i = 0; i < OUTPUTS; i++) begin
            if ($isunknown(controls[i])) begin
                if (unknown[i] == 0) begin
                    $display("xcheck: %s is %b at %0.1f ns", names[i], controls[i], $realtime);
                end
                unknown[i]++;
            end
        end
    endtask

    always @(negedge clk) sample();
    always @(negedge reg_clk) sample();

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int waited;
        int total;
        int acks;

        foreach (unknown[i]) unknown[i] = 0;

        // Both resets fall after time zero so that their edges are seen
        #1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        repeat (2) @(posedge reg_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 2) @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // One read of the identity register, so that reg_ack rises and falls
        repeat (20) @(posedge clk);
        @(posedge reg_clk);
        #1;
        reg_req = 1'b1;
        acks = 0;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
            @(posedge reg_clk);
            waited++;
        end
        if (reg_ack === 1'b1) acks++;
        #1;
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(posedge reg_clk);
            waited++;
        end

        repeat (RUN_CYCLES) @(posedge clk);

        total = 0;
        foreach (unknown[i]) total += unknown[i];
        $display("xcheck: %0d unknown samples of %0d control outputs in %0d samples after reset, %0d register handshake",
                 total, OUTPUTS, samples, acks);
        if (total != 0 || acks != 1 || samples == 0) begin
            $display("xcheck: FAIL");
            $error("control output unknown after reset, or no register handshake");
        end else begin
            $display("xcheck: pass");
        end
        $finish;
    end

endmodule
