// ============================================================================
// scan_flush_tb.sv
// Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    // ------------------------------------------------------------------------
    // Chains and stream
    // ------------------------------------------------------------------------

    localparam int      CHAINS         = 8;
    localparam int      CLK_CHAINS     = 7;
    localparam realtime CLK_PERIOD     = 40.0;
    localparam realtime REG_CLK_PERIOD = 52.0;
    localparam int      WALK_OFFSET    = 3;
    localparam int      RANDOM_BITS    = 64;
    localparam int      MAX_REPORTS    = 5;

    // Each chain's stream is its length in alternating bits, then its length
    // in zeros with a lone one, then a pseudo-random tail
    int length   [CHAINS];
    int stream   [CHAINS];
    int errors   [CHAINS];
    int returned [CHAINS];
    int walk_out [CHAINS];

    function automatic logic stream_bit(int chain, int index);
        logic [15:0] lfsr;
        int          chain_length;
        chain_length = length[chain];
        if (index < chain_length) begin
            return index[0];
        end
        if (index < 2 * chain_length) begin
            return (index - chain_length) == WALK_OFFSET;
        end
        lfsr = 16'hACE1 ^ 16'(chain * 16'h1021);
        for (int step = 2 * chain_length; step <= index; step++) begin
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
        return lfsr[0];
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        clk       = 1'b1;
    logic        reg_clk   = 1'b1;
    logic        rst_n     = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        scan_en   = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in   = 8'd0;
    wire  [7:0]  scan_out;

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
        .pix0_tready (1'b0),
        .pix1_tready (1'b0),
        .pix0_tdata  (pix0_tdata),
        .pix1_tdata  (pix1_tdata),
        .pix0_tlast  (pix0_tlast),
        .pix1_tlast  (pix1_tlast),
        .pix0_tuser  (pix0_tuser),
        .pix1_tuser  (pix1_tuser),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (12'd0),
        .reg_wdata   (32'd0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both start high, so that every clock gate latch opens on the first low
    // phase before the first rising edge. reg_clk runs at another period, so
    // that a chain that mixed the two clocks would drop or repeat bits.
    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // At the falling edge after n rising edges, scan_out of a chain of
    // length L carries the bit that went in n - L edges earlier
    task automatic shift_step(int chain, int edges);
        logic expected;
        logic observed;
        int   index;
        index    = edges - length[chain];
        observed = scan_out[chain];
        if (index >= 0 && index < stream[chain]) begin
            expected = stream_bit(chain, index);
            if (observed !== expected) begin
                errors[chain]++;
                if (errors[chain] <= MAX_REPORTS) begin
                    $display("scan_flush: chain %0d bit %0d after %0d edges is %b, expected %b",
                             chain, index, edges, observed, expected);
                end
            end else begin
                returned[chain]++;
            end
        end
        // The lone one gives the measured length
        if (observed === 1'b1 && walk_out[chain] < 0 && index >= length[chain] && index < 2 * length[chain]) begin
            walk_out[chain] = edges - length[chain] - WALK_OFFSET;
        end
        if (edges < stream[chain]) begin
            scan_in[chain] <= stream_bit(chain, edges);
        end else begin
            scan_in[chain] <= 1'b0;
        end
    endtask

    int clk_edges     = 0;
    int reg_clk_edges = 0;

    always @(negedge clk) begin
        for (int chain = 0; chain < CLK_CHAINS; chain++) begin
            shift_step(chain, clk_edges);
        end
    end

    always @(posedge clk) begin
        clk_edges++;
    end

    always @(negedge reg_clk) begin
        for (int chain = CLK_CHAINS; chain < CHAINS; chain++) begin
            shift_step(chain, reg_clk_edges);
        end
    end

    always @(posedge reg_clk) begin
        reg_clk_edges++;
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int clk_cycles;
        int reg_clk_cycles;
        int failed;
        clk_cycles     = 0;
        reg_clk_cycles = 0;
        failed         = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan_flush: no +length%0d given", chain);
            end
            stream[chain]   = 2 * length[chain] + RANDOM_BITS;
            errors[chain]   = 0;
            returned[chain] = 0;
            walk_out[chain] = -1;
            if (chain < CLK_CHAINS) begin
                clk_cycles = (stream[chain] + length[chain] > clk_cycles) ? stream[chain] + length[chain] : clk_cycles;
            end else begin
                reg_clk_cycles = stream[chain] + length[chain];
            end
        end

        wait (clk_edges > clk_cycles && reg_clk_edges > reg_clk_cycles);
        #(REG_CLK_PERIOD);

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && returned[chain] == stream[chain] && walk_out[chain] == length[chain]) begin
                $display("scan_flush: chain %0d on %s length %0d, %0d bits returned after exactly %0d edges",
                         chain, chain < CLK_CHAINS ? "clk" : "reg_clk", length[chain], returned[chain],
                         length[chain]);
            end else begin
                failed++;
                $display("scan_flush: chain %0d FAILED: %0d of %0d bits wrong, measured length %0d, expected %0d",
                         chain, errors[chain], stream[chain], walk_out[chain], length[chain]);
            end
        end

        if (failed > 0) begin
            $error("scan_flush: %0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("scan_flush: all %0d chains passed", CHAINS);
        end
        $finish;
    end

endmodule
