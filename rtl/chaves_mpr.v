// ============================================================================
// chaves_mpr.v
// Live-slice extractor top level
// ============================================================================

module chaves_mpr #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        beam_valid,
    output wire        beam_ready,
    input  wire [31:0] beam_data,
    input  wire        beam_first,
    output wire        pix0_tvalid,
    output wire        pix1_tvalid,
    input  wire        pix0_tready,
    input  wire        pix1_tready,
    output wire [15:0] pix0_tdata,
    output wire [15:0] pix1_tdata,
    output wire        pix0_tlast,
    output wire        pix1_tlast,
    output wire        pix0_tuser,
    output wire        pix1_tuser,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam ENTRY_WIDTH = 71;

    // Landing entries cover the 13-cycle credit loop beyond the lowest accepted
    // depth of 8, so that QUEUE_DEPTH sets stall tolerance and never the rate
    localparam CREDIT_LOOP   = 13;
    localparam LANDING       = CREDIT_LOOP - 8;
    localparam QUEUE_ENTRIES = QUEUE_DEPTH + LANDING;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire port_rst_n;

    mpr_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    mpr_reset_sync u_port_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (port_rst_n)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire         req_level;
    wire         req_write;
    wire [11:0]  req_addr;
    wire [31:0]  req_wdata;
    wire         ack_level;
    wire [31:0]  core_rdata;
    wire [1:0]   plane_enable;
    wire [1:0]   commit_armed;
    wire [12:0]  range_samples;
    wire [399:0] plane0_geometry;
    wire [399:0] plane1_geometry;

    mpr_reg_port u_reg_port (
        .reg_clk    (reg_clk),
        .rst_n      (port_rst_n),
        .core_rst_n (rst_n),
        .scan_en    (scan_en),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .req_level  (req_level),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_level  (ack_level),
        .core_rdata (core_rdata)
    );

    wire         framing_error;
    wire         volume_start;
    wire [1:0]   frame_starting;
    wire [1:0]   frame_active;
    wire         map_valid;
    wire         map_plane;
    wire         map_late;
    wire [1:0]   frame_counting;
    wire [12:0]  lines_out0;
    wire [12:0]  lines_out1;

    mpr_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .req_level       (req_level),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .ack_level       (ack_level),
        .read_data       (core_rdata),
        .framing_error   (framing_error),
        .volume_start    (volume_start),
        .frame_starting  (frame_starting),
        .frame_active    (frame_active),
        .frame_counting  (frame_counting),
        .lines_out0      (lines_out0),
        .lines_out1      (lines_out1),
        .map_valid       (map_valid),
        .map_plane       (map_plane),
        .map_late        (map_late),
        .plane_enable    (plane_enable),
        .commit_armed    (commit_armed),
        .range_samples   (range_samples),
        .plane0_geometry (plane0_geometry),
        .plane1_geometry (plane1_geometry)
    );

    // ------------------------------------------------------------------------
    // Beam input and window writer
    // ------------------------------------------------------------------------

    wire        beat_valid;
    wire [31:0] beat_data;
    wire        beat_first;
    wire        beat_take;

    mpr_beam_in u_beam_in (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .beam_valid (beam_valid),
        .beam_ready (beam_ready),
        .beam_data  (beam_data),
        .beam_first (beam_first),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_first (beat_first),
        .beat_take  (beat_take)
    );

    wire [10:0] anchor0;
    wire [10:0] anchor1;
    wire [7:0]  write_valid;
    wire [8:0]  write_word;
    wire [31:0] write_data;
    wire [19:0] beats_written;
    wire        volume_closed;
    wire [12:0] volume_range;

    mpr_window_writer u_writer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .beat_take     (beat_take),
        .range_samples (range_samples),
        .frame_active  (frame_active),
        .anchor0       (anchor0),
        .anchor1       (anchor1),
        .write_valid   (write_valid),
        .write_word    (write_word),
        .write_data    (write_data),
        .beats_written (beats_written),
        .volume_closed (volume_closed),
        .volume_range  (volume_range),
        .volume_start  (volume_start),
        .framing_error (framing_error)
    );

    // ------------------------------------------------------------------------
    // SRAM banks
    // ------------------------------------------------------------------------

    wire         read_valid;
    wire [71:0]  read_word;
    wire [127:0] bank_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            mpr_sram_bank #(
                .BANK (bank)
            ) u_bank (
                .clk         (clk),
                .rst_n       (core_rst_n),
                .scan_en     (scan_en),
                .write_valid (write_valid[bank]),
                .write_word  (write_word),
                .write_data  (write_data),
                .read_valid  (read_valid),
                .read_word   (read_word[9*bank +: 9]),
                .read_data   (bank_data[16*bank +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Plane walkers and issue
    // ------------------------------------------------------------------------

    wire        issue_grant0;
    wire        issue_grant1;
    wire        request0;
    wire        request1;
    wire [23:0] pixel0_x;
    wire [23:0] pixel0_y;
    wire [23:0] pixel0_z;
    wire        pixel0_line_last;
    wire        pixel0_frame_first;
    wire        pixel0_frame_last;
    wire [23:0] pixel1_x;
    wire [23:0] pixel1_y;
    wire [23:0] pixel1_z;
    wire        pixel1_line_last;
    wire        pixel1_frame_first;
    wire        pixel1_frame_last;
    wire [63:0] working_grid0;
    wire [63:0] working_grid1;

    wire         step_starting0;
    wire         step_starting1;
    wire         step_pending0;
    wire         step_pending1;
    wire [23:0]  arc_curvature0;
    wire [23:0]  arc_curvature1;
    wire [107:0] arc_delta0;
    wire [107:0] arc_delta1;
    wire [107:0] arc_next0;
    wire [107:0] arc_next1;
    wire [107:0] arc_new_delta;
    wire [107:0] arc_new_next;

    mpr_plane_walker u_walker0 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .volume_start      (volume_start),
        .enable            (plane_enable[0]),
        .commit_armed      (commit_armed[0]),
        .geometry          (plane0_geometry),
        .issue_grant       (issue_grant0),
        .frame_starting    (frame_starting[0]),
        .pixel_request     (request0),
        .pixel_x           (pixel0_x),
        .pixel_y           (pixel0_y),
        .pixel_z           (pixel0_z),
        .pixel_line_last   (pixel0_line_last),
        .pixel_frame_first (pixel0_frame_first),
        .pixel_frame_last  (pixel0_frame_last),
        .working_grid      (working_grid0),
        .step_starting     (step_starting0),
        .step_pending      (step_pending0),
        .arc_curvature     (arc_curvature0),
        .arc_delta         (arc_delta0),
        .arc_next          (arc_next0),
        .arc_new_delta     (arc_new_delta),
        .arc_new_next      (arc_new_next)
    );

    mpr_plane_walker u_walker1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .volume_start      (volume_start),
        .enable            (plane_enable[1]),
        .commit_armed      (commit_armed[1]),
        .geometry          (plane1_geometry),
        .issue_grant       (issue_grant1),
        .frame_starting    (frame_starting[1]),
        .pixel_request     (request1),
        .pixel_x           (pixel1_x),
        .pixel_y           (pixel1_y),
        .pixel_z           (pixel1_z),
        .pixel_line_last   (pixel1_line_last),
        .pixel_frame_first (pixel1_frame_first),
        .pixel_frame_last  (pixel1_frame_last),
        .working_grid      (working_grid1),
        .step_starting     (step_starting1),
        .step_pending      (step_pending1),
        .arc_curvature     (arc_curvature1),
        .arc_delta         (arc_delta1),
        .arc_next          (arc_next1),
        .arc_new_delta     (arc_new_delta),
        .arc_new_next      (arc_new_next)
    );

    // At most one walker is granted a cycle, so at most one step is pending
    mpr_arc_step u_arc_step (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .starting0  (step_starting0),
        .starting1  (step_starting1),
        .select     (step_pending1),
        .curvature0 (arc_curvature0),
        .delta0     (arc_delta0),
        .next0      (arc_next0),
        .curvature1 (arc_curvature1),
        .delta1     (arc_delta1),
        .next1      (arc_next1),
        .new_delta  (arc_new_delta),
        .new_next   (arc_new_next)
    );

    wire        pop0;
    wire        pop1;
    wire        issue_valid;
    wire        issue_plane;
    wire [23:0] issue_x;
    wire [23:0] issue_y;
    wire [23:0] issue_z;
    wire        issue_line_last;
    wire        issue_frame_first;
    wire        issue_frame_last;

    mpr_issue_select #(
        .QUEUE_ENTRIES (QUEUE_ENTRIES)
    ) u_issue (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .request0           (request0),
        .pixel0_x           (pixel0_x),
        .pixel0_y           (pixel0_y),
        .pixel0_z           (pixel0_z),
        .pixel0_line_last   (pixel0_line_last),
        .pixel0_frame_first (pixel0_frame_first),
        .pixel0_frame_last  (pixel0_frame_last),
        .request1           (request1),
        .pixel1_x           (pixel1_x),
        .pixel1_y           (pixel1_y),
        .pixel1_z           (pixel1_z),
        .pixel1_line_last   (pixel1_line_last),
        .pixel1_frame_first (pixel1_frame_first),
        .pixel1_frame_last  (pixel1_frame_last),
        .pop0               (pop0),
        .pop1               (pop1),
        .issue_grant0       (issue_grant0),
        .issue_grant1       (issue_grant1),
        .issue_valid        (issue_valid),
        .issue_plane        (issue_plane),
        .issue_x            (issue_x),
        .issue_y            (issue_y),
        .issue_z            (issue_z),
        .issue_line_last    (issue_line_last),
        .issue_frame_first  (issue_frame_first),
        .issue_frame_last   (issue_frame_last)
    );

    // ------------------------------------------------------------------------
    // Inverse mapper
    // ------------------------------------------------------------------------

    wire [3:0]  map_a;
    wire [3:0]  map_e;
    wire [11:0] map_r;
    wire [7:0]  map_wa;
    wire [7:0]  map_we;
    wire [7:0]  map_wr;
    wire [19:0] map_need;
    wire [10:0] map_h;
    wire        map_no_read;
    wire        map_line_last;
    wire        map_frame_first;
    wire        map_frame_last;

    // The arbiter keeps its own latest H per plane, so the mapper's current H outputs stay open
    mpr_inverse_mapper u_mapper (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_plane       (issue_plane),
        .issue_x           (issue_x),
        .issue_y           (issue_y),
        .issue_z           (issue_z),
        .issue_line_last   (issue_line_last),
        .issue_frame_first (issue_frame_first),
        .issue_frame_last  (issue_frame_last),
        .grid0             (working_grid0),
        .grid1             (working_grid1),
        .range_samples     (volume_range),
        .map_valid         (map_valid),
        .map_plane         (map_plane),
        .map_a             (map_a),
        .map_e             (map_e),
        .map_r             (map_r),
        .map_wa            (map_wa),
        .map_we            (map_we),
        .map_wr            (map_wr),
        .map_need          (map_need),
        .map_h             (map_h),
        .map_no_read       (map_no_read),
        .map_late          (map_late),
        .map_line_last     (map_line_last),
        .map_frame_first   (map_frame_first),
        .map_frame_last    (map_frame_last),
        .current_h0        (),
        .current_h1        ()
    );

    // ------------------------------------------------------------------------
    // Request queues
    // ------------------------------------------------------------------------

    // Only r[3:0] is queued: the bank words need the range slot and its parity
    wire [ENTRY_WIDTH-1:0] map_entry = {map_frame_last, map_frame_first, map_line_last, map_no_read,
                                        map_h, map_need, map_wr, map_we, map_wa, map_r[3:0], map_e, map_a};
    wire                   head0_valid;
    wire [ENTRY_WIDTH-1:0] head0_entry;
    wire                   head1_valid;
    wire [ENTRY_WIDTH-1:0] head1_entry;

    mpr_request_queue #(
        .QUEUE_ENTRIES (QUEUE_ENTRIES),
        .PLANE         (0),
        .WIDTH         (ENTRY_WIDTH)
    ) u_queue0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .map_valid  (map_valid),
        .map_plane  (map_plane),
        .map_entry  (map_entry),
        .pop        (pop0),
        .head_valid (head0_valid),
        .head_entry (head0_entry)
    );

    mpr_request_queue #(
        .QUEUE_ENTRIES (QUEUE_ENTRIES),
        .PLANE         (1),
        .WIDTH         (ENTRY_WIDTH)
    ) u_queue1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .map_valid  (map_valid),
        .map_plane  (map_plane),
        .map_entry  (map_entry),
        .pop        (pop1),
        .head_valid (head1_valid),
        .head_entry (head1_entry)
    );

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    wire        credit_return0;
    wire        credit_return1;
    wire        grant_valid;
    wire        pipe_valid;
    wire        pipe_zero;
    wire        pipe_e0;
    wire        pipe_a0;
    wire        pipe_r0;
    wire [26:0] pipe_sideband;

    mpr_arbiter #(
        .WIDTH (ENTRY_WIDTH)
    ) u_arbiter (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .head0_valid    (head0_valid),
        .head0_entry    (head0_entry),
        .head1_valid    (head1_valid),
        .head1_entry    (head1_entry),
        .beats_written  (beats_written),
        .volume_closed  (volume_closed),
        .credit_return0 (credit_return0),
        .credit_return1 (credit_return1),
        .frame_starting (frame_starting),
        .map_valid      (map_valid),
        .map_plane      (map_plane),
        .map_h          (map_h),
        .pop0           (pop0),
        .pop1           (pop1),
        .read_valid     (read_valid),
        .read_word      (read_word),
        .grant_valid    (grant_valid),
        .pipe_valid     (pipe_valid),
        .pipe_zero      (pipe_zero),
        .pipe_e0        (pipe_e0),
        .pipe_a0        (pipe_a0),
        .pipe_r0        (pipe_r0),
        .pipe_sideband  (pipe_sideband),
        .anchor0        (anchor0),
        .anchor1        (anchor1),
        .frame_active   (frame_active)
    );

    // ------------------------------------------------------------------------
    // Gather and interpolation
    // ------------------------------------------------------------------------

    wire         corners_valid;
    wire [127:0] corners;
    wire [26:0]  corners_sideband;

    mpr_gather_crossbar #(
        .SIDEBAND_WIDTH (27)
    ) u_crossbar (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_valid     (pipe_valid),
        .in_banks     (bank_data),
        .in_e0        (pipe_e0),
        .in_a0        (pipe_a0),
        .in_r0        (pipe_r0),
        .in_zero      (pipe_zero),
        .in_sideband  (pipe_sideband),
        .out_valid    (corners_valid),
        .out_corners  (corners),
        .out_sideband (corners_sideband)
    );

    wire        pixel_valid;
    wire [15:0] pixel_value;
    wire [2:0]  pixel_sideband;

    mpr_trilinear #(
        .SIDEBAND_WIDTH (3)
    ) u_trilinear (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_valid     (corners_valid),
        .in_corners   (corners),
        .in_wa        (corners_sideband[7:0]),
        .in_we        (corners_sideband[15:8]),
        .in_wr        (corners_sideband[23:16]),
        .in_sideband  (corners_sideband[26:24]),
        .out_valid    (pixel_valid),
        .out_pixel    (pixel_value),
        .out_sideband (pixel_sideband)
    );

    // ------------------------------------------------------------------------
    // Pixel outputs
    // ------------------------------------------------------------------------

    mpr_pixel_out #(
        .PLANE (0)
    ) u_pixel_out0 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .pixel_valid       (pixel_valid),
        .pixel_plane       (pixel_sideband[0]),
        .pixel_value       (pixel_value),
        .pixel_line_last   (pixel_sideband[1]),
        .pixel_frame_first (pixel_sideband[2]),
        .frame_start       (frame_starting[0]),
        .lines_out         (lines_out0),
        .credit_return     (credit_return0),
        .tvalid            (pix0_tvalid),
        .tready            (pix0_tready),
        .tdata             (pix0_tdata),
        .tlast             (pix0_tlast),
        .tuser             (pix0_tuser)
    );

    mpr_pixel_out #(
        .PLANE (1)
    ) u_pixel_out1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .pixel_valid       (pixel_valid),
        .pixel_plane       (pixel_sideband[0]),
        .pixel_value       (pixel_value),
        .pixel_line_last   (pixel_sideband[1]),
        .pixel_frame_first (pixel_sideband[2]),
        .frame_start       (frame_starting[1]),
        .lines_out         (lines_out1),
        .credit_return     (credit_return1),
        .tvalid            (pix1_tvalid),
        .tready            (pix1_tready),
        .tdata             (pix1_tdata),
        .tlast             (pix1_tlast),
        .tuser             (pix1_tuser)
    );

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Bank address registers load at edge 1 and the output FIFO is written at edge 9, so every
    // FIFO write is the grant seen 7 cycles earlier at the address register stage. The check
    // needs 7 edges since the last core reset. A pulse that spans no clk edge (test_mode
    // high) is seen by no sampled value, so the edges are counted by a counter that the
    // reset itself clears.
`ifndef SYNTHESIS
    reg [2:0] edges_since_reset;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            edges_since_reset <= 3'd0;
        end else if (edges_since_reset != 3'd7) begin
            edges_since_reset <= edges_since_reset + 3'd1;
        end
    end

    grant_reaches_fifo: assert property (
        @(posedge clk) disable iff (!core_rst_n)
        (edges_since_reset == 3'd7) |-> (pixel_valid == $past(grant_valid, 7))
    );
`endif

endmodule
