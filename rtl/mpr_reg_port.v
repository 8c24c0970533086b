// ============================================================================
// mpr_reg_port.v
// Register port handshake on the fabric clock
// ============================================================================

module mpr_reg_port (
    input  wire        reg_clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        req_level,
    output wire        req_write,
    output wire [11:0] req_addr,
    output wire [31:0] req_wdata,
    input  wire        ack_level,
    input  wire [31:0] core_rdata
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    reg  req_level_q;
    reg  reg_ack_q;
    wire ack_sync;

    mpr_sync2 u_ack_sync (
        .clk   (reg_clk),
        .rst_n (rst_n),
        .d     (ack_level),
        .q     (ack_sync)
    );

    // The synchronized acknowledge is read only from the second reg_clk edge
    // after the port reset and after any core reset (core_rst_n is the pin),
    // so it then holds samples taken after the reset began: the port reset
    // clears the synchronizer to a low that the core has not shown, and a
    // core reset clears the acknowledge that the synchronizer may still hold.
    wire port_settled;
    wire core_settled;

    mpr_sync2 u_port_settle (
        .clk   (reg_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (port_settled)
    );

    mpr_sync2 u_core_settle (
        .clk   (reg_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_settled)
    );

    wire ack_seen = port_settled & core_settled;

    // A new request waits for the core acknowledge of an older one to be seen
    // low. A held request that a core reset met is withdrawn only once the
    // core has acknowledged it again, after the reset.
    wire take     = ~req_level_q & ~reg_ack_q & reg_req & ack_seen & ~ack_sync;
    wire answer   = req_level_q & ~reg_ack_q & ack_seen & ack_sync;
    wire withdraw = req_level_q & reg_ack_q & ~reg_req & ack_seen & ack_sync;
    wire finish   = ~req_level_q & reg_ack_q & ack_seen & ~ack_sync;

    always @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_level_q <= 1'b0;
            reg_ack_q   <= 1'b0;
        end else begin
            if (take) begin
                req_level_q <= 1'b1;
            end else if (withdraw) begin
                req_level_q <= 1'b0;
            end
            if (answer) begin
                reg_ack_q <= 1'b1;
            end else if (finish) begin
                reg_ack_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held request
    // ------------------------------------------------------------------------

    reg        write_q;
    reg [11:0] addr_q;
    reg [31:0] wdata_q;
    wire       request_clk;

    mpr_clock_gate u_request_gate (
        .clk         (reg_clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        write_q <= reg_write;
        addr_q  <= reg_addr;
        wdata_q <= reg_wdata;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] rdata_q;
    wire       answer_clk;

    mpr_clock_gate u_answer_gate (
        .clk         (reg_clk),
        .enable      (answer | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    // The core holds its read data while its acknowledge is high, so it is stable here. The gate
    // stays open in reset so that the reset value loads even without a reset edge.
    always @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= 32'd0;
        end else begin
            rdata_q <= core_rdata;
        end
    end

    assign reg_ack   = reg_ack_q;
    assign reg_rdata = rdata_q;
    assign req_level = req_level_q;
    assign req_write = write_q;
    assign req_addr  = addr_q;
    assign req_wdata = wdata_q;

endmodule
