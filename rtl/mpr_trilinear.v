// ============================================================================
// mpr_trilinear.v
// Range, azimuth and elevation interpolation of corners
// ============================================================================

module mpr_trilinear #(
    parameter SIDEBAND_WIDTH = 1
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      in_valid,
    input  wire [127:0]              in_corners,
    input  wire [7:0]                in_wa,
    input  wire [7:0]                in_we,
    input  wire [7:0]                in_wr,
    input  wire [SIDEBAND_WIDTH-1:0] in_sideband,
    output wire                      out_valid,
    output wire [15:0]               out_pixel,
    output wire [SIDEBAND_WIDTH-1:0] out_sideband
);

    // ------------------------------------------------------------------------
    // Interpolation step
    // ------------------------------------------------------------------------

    // lo * (256 - w) + hi * w + 128 is rewritten as lo * 256 + 128 + (hi - lo) * w,
    // so one multiply serves. The sum lies in 0 .. 65535 * 256 + 128 and is
    // formed modulo 2^24 with the difference sign-extended by hand. Signed
    // types are avoided because the simulator evaluated them wrongly here.
    function [15:0] lerp;
        input [15:0] low;
        input [15:0] high;
        input [7:0]  weight;
        reg   [16:0] difference;
        reg   [23:0] product;
        reg   [23:0] sum;
        begin
            difference = {1'b0, high} - {1'b0, low};
            product    = {{7{difference[16]}}, difference} * {16'd0, weight};
            sum        = {low, 8'h80} + product;
            lerp       = sum[23:8];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    reg range_valid;
    reg azimuth_valid;
    reg elevation_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_valid     <= 1'b0;
            azimuth_valid   <= 1'b0;
            elevation_valid <= 1'b0;
        end else begin
            range_valid     <= in_valid;
            azimuth_valid   <= range_valid;
            elevation_valid <= azimuth_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Range level
    // ------------------------------------------------------------------------

    wire                      range_clk;
    reg  [63:0]               range_values;
    reg  [7:0]                range_wa;
    reg  [7:0]                range_we;
    reg  [SIDEBAND_WIDTH-1:0] range_sideband;

    mpr_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    // range_values word 2*de + da comes from corners 4*de + 2*da + {0, 1}
    integer pair;

    always @(posedge range_clk) begin
        for (pair = 0; pair < 4; pair = pair + 1) begin
            range_values[16*pair +: 16] <= lerp(in_corners[32*pair +: 16], in_corners[32*pair + 16 +: 16], in_wr);
        end
        range_wa       <= in_wa;
        range_we       <= in_we;
        range_sideband <= in_sideband;
    end

    // ------------------------------------------------------------------------
    // Azimuth level
    // ------------------------------------------------------------------------

    wire                      azimuth_clk;
    reg  [31:0]               azimuth_values;
    reg  [7:0]                azimuth_we;
    reg  [SIDEBAND_WIDTH-1:0] azimuth_sideband;

    mpr_clock_gate u_azimuth_gate (
        .clk         (clk),
        .enable      (range_valid),
        .test_enable (scan_en),
        .gated_clk   (azimuth_clk)
    );

    always @(posedge azimuth_clk) begin
        azimuth_values[15:0]  <= lerp(range_values[15:0], range_values[31:16], range_wa);
        azimuth_values[31:16] <= lerp(range_values[47:32], range_values[63:48], range_wa);
        azimuth_we            <= range_we;
        azimuth_sideband      <= range_sideband;
    end

    // ------------------------------------------------------------------------
    // Elevation level
    // ------------------------------------------------------------------------

    wire                      elevation_clk;
    reg  [15:0]               pixel;
    reg  [SIDEBAND_WIDTH-1:0] elevation_sideband;

    mpr_clock_gate u_elevation_gate (
        .clk         (clk),
        .enable      (azimuth_valid),
        .test_enable (scan_en),
        .gated_clk   (elevation_clk)
    );

    always @(posedge elevation_clk) begin
        pixel              <= lerp(azimuth_values[15:0], azimuth_values[31:16], azimuth_we);
        elevation_sideband <= azimuth_sideband;
    end

    assign out_valid    = elevation_valid;
    assign out_pixel    = pixel;
    assign out_sideband = elevation_sideband;

endmodule
