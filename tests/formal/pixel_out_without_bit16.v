// ============================================================================
// pixel_out_without_bit16.v
// mpr_pixel_out with bit 16 of LINES_OUT left out
// ============================================================================

// The unit under proof is renamed pixel_out_unit before it is read, and its
// PLANE is set in its own text, so no parameter is passed here.
module pixel_out_without_bit16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pixel_valid,
    input  wire        pixel_plane,
    input  wire [15:0] pixel_value,
    input  wire        pixel_line_last,
    input  wire        pixel_frame_first,
    input  wire        frame_start,
    output wire [11:0] lines_out,
    output wire        credit_return,
    output wire        tvalid,
    input  wire        tready,
    output wire [15:0] tdata,
    output wire        tlast,
    output wire        tuser
);

    wire [12:0] lines_all;

    pixel_out_unit u_unit (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .pixel_valid       (pixel_valid),
        .pixel_plane       (pixel_plane),
        .pixel_value       (pixel_value),
        .pixel_line_last   (pixel_line_last),
        .pixel_frame_first (pixel_frame_first),
        .frame_start       (frame_start),
        .lines_out         (lines_all),
        .credit_return     (credit_return),
        .tvalid            (tvalid),
        .tready            (tready),
        .tdata             (tdata),
        .tlast             (tlast),
        .tuser             (tuser)
    );

    assign lines_out = lines_all[11:0];

endmodule
