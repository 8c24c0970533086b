// ============================================================================
// mpr_sram_bank.v
// Window bank with write, address and capture registers
// ============================================================================

module mpr_sram_bank #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [8:0]  write_word,
    input  wire [31:0] write_data,
    input  wire        read_valid,
    input  wire [8:0]  read_word,
    output wire [15:0] read_data
);

    localparam [2:0] INDEX = BANK;

    reg         write_enable_q;
    reg  [8:0]  write_address_q;
    reg  [15:0] write_data_q;
    reg         read_enable_q;
    reg  [8:0]  read_address_q;
    reg         capture_enable_q;
    reg  [15:0] capture_q;
    wire [15:0] macro_data;
    wire        write_clk;
    wire        read_clk;
    wire        capture_clk;

    // ------------------------------------------------------------------------
    // Access enables
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_q   <= 1'b0;
            read_enable_q    <= 1'b0;
            capture_enable_q <= 1'b0;
        end else begin
            write_enable_q   <= write_valid;
            read_enable_q    <= read_valid;
            capture_enable_q <= read_enable_q;
        end
    end

    // ------------------------------------------------------------------------
    // Port A write registers
    // ------------------------------------------------------------------------

    mpr_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Odd-sample banks take the upper half of the beat
    always @(posedge write_clk) begin
        write_address_q <= write_word;
        write_data_q    <= INDEX[0] ? write_data[31:16] : write_data[15:0];
    end

    // ------------------------------------------------------------------------
    // Port B address register
    // ------------------------------------------------------------------------

    mpr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_address_q <= read_word;
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    mpr_sram_2p u_sram (
        .clk           (clk),
        .write_enable  (write_enable_q),
        .write_address (write_address_q),
        .write_data    (write_data_q),
        .read_enable   (read_enable_q),
        .read_address  (read_address_q),
        .read_data     (macro_data)
    );

    // ------------------------------------------------------------------------
    // Read capture register
    // ------------------------------------------------------------------------

    mpr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // Nothing may stand between the macro output and these D pins: the read path has about 1.1 ns of wire left
    always @(posedge capture_clk) begin
        capture_q <= macro_data;
    end

    assign read_data = capture_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    no_write_read_collision: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(write_enable_q && read_enable_q && (write_address_q == read_address_q))
    );

endmodule
