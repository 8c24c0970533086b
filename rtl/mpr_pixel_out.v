// ============================================================================
// mpr_pixel_out.v
// Output FIFO and AXI4-Stream register for one plane
// ============================================================================

module mpr_pixel_out #(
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

    // The transfer with tuser starts the count, and every other transfer with
    // tlast adds one. Bit 16 is set while a frame has started and its first
    // pixel has not left: a count of such frames takes one at each frame
    // start and gives one back at each transfer with tuser.
    //
    // tready arrives late in the cycle, so it reaches only the FIFO control
    // above and one flop, transfer_q, which records a transfer at the edge
    // where it happens. sent_q copies tlast and tuser of the stream register
    // at every edge, so it holds those of the pixel that transfer_q records.
    // The line count and the frame count then take the transfer one edge
    // later, and the value that the register port reads takes the recorded
    // transfer into account, so every read sees the transfers up to the edge
    // before it, as it would if they took each transfer at its own edge. A
    // frame start reaches the frame count at its own edge.
    //
    // The count reads tlast and tuser from a copy of those two bits, loaded
    // with the stream register, so that the stream register's own outputs
    // drive only their port buffers. The line count bits are behind a clock
    // gate that the recorded counting transfers open, and the frame count
    // bits behind one that a frame start or a recorded tuser transfer opens.
    reg  [1:0]  mark_q;

    always @(posedge stream_clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_q <= 2'd0;
        end else begin
            mark_q <= entries[18*oldest + 16 +: 2];
        end
    end

    reg         transfer_q;
    reg  [1:0]  sent_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_q <= 1'b0;
            sent_q     <= 2'd0;
        end else begin
            transfer_q <= tvalid_q & tready;
            sent_q     <= mark_q;
        end
    end

    wire        first_sent  = transfer_q & sent_q[1];
    wire        count_sent  = transfer_q & (sent_q[1] | sent_q[0]);
    wire        lines_clk;
    reg  [11:0] lines_q;
    wire [11:0] lines_next  = sent_q[1] ? {11'd0, sent_q[0]} : lines_q + 12'd1;

    mpr_clock_gate u_lines_gate (
        .clk         (clk),
        .enable      (count_sent),
        .test_enable (scan_en),
        .gated_clk   (lines_clk)
    );

    always @(posedge lines_clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_q <= 12'd0;
        end else begin
            lines_q <= lines_next;
        end
    end

    // Frames started and waiting for their first pixel
    wire        frames_clk;
    reg  [4:0]  frames_q;
    wire [4:0]  frames_next = frame_start ? frames_q + 5'd1 : frames_q - 5'd1;
    wire        waiting     = frames_q != {4'd0, first_sent};

    mpr_clock_gate u_frames_gate (
        .clk         (clk),
        .enable      (frame_start ^ first_sent),
        .test_enable (scan_en),
        .gated_clk   (frames_clk)
    );

    always @(posedge frames_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_q <= 5'd0;
        end else begin
            frames_q <= frames_next;
        end
    end

    assign lines_out     = {waiting, count_sent ? lines_next : lines_q};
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

    // The copy holds the stream register's tlast and tuser
    mark_copy: assert property (
        @(posedge clk) disable iff (!rst_n)
        mark_q == stream_q[17:16]
    );

endmodule
