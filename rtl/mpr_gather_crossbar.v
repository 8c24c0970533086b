// ============================================================================
// mpr_gather_crossbar.v
// Bank words into corner order by parity
// ============================================================================

module mpr_gather_crossbar #(
    parameter SIDEBAND_WIDTH = 1
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      in_valid,
    input  wire [127:0]              in_banks,
    input  wire                      in_e0,
    input  wire                      in_a0,
    input  wire                      in_r0,
    input  wire                      in_zero,
    input  wire [SIDEBAND_WIDTH-1:0] in_sideband,
    output wire                      out_valid,
    output wire [127:0]              out_corners,
    output wire [SIDEBAND_WIDTH-1:0] out_sideband
);

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    reg input_valid;
    reg corner_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid  <= 1'b0;
            corner_valid <= 1'b0;
        end else begin
            input_valid  <= in_valid;
            corner_valid <= input_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    wire                      input_clk;
    reg  [127:0]              banks;
    reg                       parity_e;
    reg                       parity_a;
    reg                       parity_r;
    reg                       zero;
    reg  [SIDEBAND_WIDTH-1:0] input_sideband;

    mpr_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        banks          <= in_banks;
        parity_e       <= in_e0;
        parity_a       <= in_a0;
        parity_r       <= in_r0;
        zero           <= in_zero;
        input_sideband <= in_sideband;
    end

    // ------------------------------------------------------------------------
    // Butterfly levels
    // ------------------------------------------------------------------------

    // Corner c takes bank c ^ {e0, a0, r0}: each level swaps the word pairs
    // whose index differs in one parity bit.
    wire [127:0] range_level;
    wire [127:0] azimuth_level;
    wire [127:0] elevation_level;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : level_block
            assign range_level[16*word +: 16]     = parity_r ? banks[16*(word ^ 1) +: 16] : banks[16*word +: 16];
            assign azimuth_level[16*word +: 16]   = parity_a ? range_level[16*(word ^ 2) +: 16] : range_level[16*word +: 16];
            assign elevation_level[16*word +: 16] = parity_e ? azimuth_level[16*(word ^ 4) +: 16] : azimuth_level[16*word +: 16];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Corner registers
    // ------------------------------------------------------------------------

    wire                      corner_clk;
    reg  [127:0]              corners;
    reg  [SIDEBAND_WIDTH-1:0] corner_sideband;

    mpr_clock_gate u_corner_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (scan_en),
        .gated_clk   (corner_clk)
    );

    // A pixel that needs no read leaves as zero
    always @(posedge corner_clk) begin
        corners         <= zero ? 128'd0 : elevation_level;
        corner_sideband <= input_sideband;
    end

    assign out_valid    = corner_valid;
    assign out_corners  = corners;
    assign out_sideband = corner_sideband;

endmodule
