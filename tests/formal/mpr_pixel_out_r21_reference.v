// ============================================================================
// mpr_pixel_out_r21_reference.v
// Reference of the release 2.1 mpr_pixel_out proof
// ============================================================================

module mpr_pixel_out_r21_reference #(
    parameter PLANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pixel_valid,
    input  wire        pixel_plane,
    input  wire [15:0] pixel_value,
    input  wire        pixel_line_last,
    input  wire        pixel_frame_first,
    input  wire        frame_start,
    output wire [12:0] lines_out,
    output wire        credit_return,
    output wire        tvalid,
    input  wire        tready,
    output wire [15:0] tdata,
    output wire        tlast,
    output wire        tuser
);

    // ------------------------------------------------------------------------
    // FIFO control
    // ------------------------------------------------------------------------

    reg  [4:0] count;
    reg        tvalid_q;
    reg        credit_q;

    wire push = pixel_valid & (pixel_plane == PLANE);
    wire load = (count != 5'd0) & (~tvalid_q | tready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count    <= 5'd0;
            tvalid_q <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            count    <= count + {4'd0, push} - {4'd0, load};
            tvalid_q <= load | (tvalid_q & ~tready);
            credit_q <= load;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO entries
    // ------------------------------------------------------------------------

    // The entries shift on every push, so the pixel drives entry 0 alone and
    // needs no write decode. The oldest pixel is at entry count - 1.
    reg  [16*18-1:0] entries;
    wire [3:0]       oldest = count[3:0] - 4'd1;
    wire             entry_clk;

    mpr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        entries <= {entries[15*18-1:0], pixel_frame_first, pixel_line_last, pixel_value};
    end

    // ------------------------------------------------------------------------
    // Stream register
    // ------------------------------------------------------------------------

    reg  [17:0] stream_q;
    wire        stream_clk;

    mpr_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    // Reset so that tlast and tuser are known before the first pixel
    always @(posedge stream_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_q <= 18'd0;
        end else begin
            stream_q <= entries[18*oldest +: 18];
        end
    end

    // ------------------------------------------------------------------------
    // Lines out (LINES_OUT)
    // ------------------------------------------------------------------------

    // Release 1.2's count, with the waiting flag replaced by a count of the
    // frames that have started and whose first pixel has not left. Both the
    // frame start and the tuser transfer act at their own edge, and bit 16
    // is set while the count is not 0. The count has five bits and wraps at
    // both ends.
    wire        transfer    = tvalid_q & tready;
    wire        first_out   = transfer & stream_q[17];
    wire        last_out    = transfer & stream_q[16];
    reg  [11:0] lines_q;
    reg  [4:0]  frames_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_q  <= 12'd0;
            frames_q <= 5'd0;
        end else begin
            if (first_out) begin
                lines_q <= {11'd0, stream_q[16]};
            end else if (last_out) begin
                lines_q <= lines_q + 12'd1;
            end
            frames_q <= frames_q + {4'd0, frame_start} - {4'd0, first_out};
        end
    end

    assign lines_out     = {frames_q != 5'd0, lines_q};
    assign tvalid        = tvalid_q;
    assign tdata         = stream_q[15:0];
    assign tlast         = stream_q[16];
    assign tuser         = stream_q[17];
    assign credit_return = credit_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    fifo_no_overflow: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(push && !load && (count == 5'd16))
    );

endmodule
