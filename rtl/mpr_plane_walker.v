// ============================================================================
// mpr_plane_walker.v
// Pixel coordinate stepping along constant-range arcs
// ============================================================================

module mpr_plane_walker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         volume_start,
    input  wire         enable,
    input  wire         commit_armed,
    input  wire [399:0] geometry,
    input  wire         issue_grant,
    output wire         frame_starting,
    output wire         pixel_request,
    output wire [23:0]  pixel_x,
    output wire [23:0]  pixel_y,
    output wire [23:0]  pixel_z,
    output wire         pixel_line_last,
    output wire         pixel_frame_first,
    output wire         pixel_frame_last,
    output wire [63:0]  working_grid,
    output wire         step_starting,
    output wire         step_pending,
    output wire [23:0]  arc_curvature,
    output wire [107:0] arc_delta,
    output wire [107:0] arc_next,
    input  wire [107:0] arc_new_delta,
    input  wire [107:0] arc_new_next
);

    // ------------------------------------------------------------------------
    // Working geometry
    // ------------------------------------------------------------------------

    reg  [399:0] working;
    wire         commit = volume_start & commit_armed;
    wire         working_clk;

    // A core reset clears the working copy, so an enabled plane starts no
    // frame until a volume start takes its commit. The gate stays open in
    // reset so that the reset value loads even without a reset edge.
    mpr_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (commit | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (working_clk)
    );

    always @(posedge working_clk or negedge rst_n) begin
        if (!rst_n) begin
            working <= 400'd0;
        end else begin
            working <= geometry;
        end
    end

    // A commit and a frame start share one edge, so the start reads the incoming values
    wire [71:0] starting_origin     = commit_armed ? geometry[71:0]    : working[71:0];
    wire [71:0] starting_pixel_step = commit_armed ? geometry[143:72]  : working[143:72];
    wire [23:0] starting_size       = commit_armed ? geometry[239:216] : working[239:216];

    assign frame_starting = volume_start
                          & enable
                          & (starting_size[11:0] != 12'd0)
                          & (starting_size[23:12] != 12'd0);

    wire [71:0] line_step       = working[215:144];
    wire [11:0] pixels_per_line = working[227:216];
    wire [11:0] lines_per_frame = working[239:228];
    wire [71:0] step_delta      = working[311:240];
    wire [23:0] curvature       = working[335:312];

    assign working_grid = working[399:336];

    // ------------------------------------------------------------------------
    // Frame progress
    // ------------------------------------------------------------------------

    reg         running;
    reg         pending;
    reg  [11:0] pixel_index;
    reg  [11:0] line_index;

    wire line_last   = (pixel_index == pixels_per_line - 12'd1);
    wire frame_first = (pixel_index == 12'd0) & (line_index == 12'd0);
    wire frame_last  = line_last & (line_index == lines_per_frame - 12'd1);
    wire advance     = issue_grant & running;
    wire line_start  = frame_starting | (advance & line_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (frame_starting) begin
            running <= 1'b1;
        end else if (advance & frame_last) begin
            running <= 1'b0;
        end
    end

    // An advance within a line leaves the arc step to the shared unit in
    // the next cycle. A line start in that cycle drops the step's result.
    wire stepping = advance & ~line_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= stepping;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire walk_clk;
    wire line_clk;
    wire arc_clk;

    mpr_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (frame_starting | advance),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    mpr_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_start),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    mpr_clock_gate u_arc_gate (
        .clk         (clk),
        .enable      (line_start | pending),
        .test_enable (scan_en),
        .gated_clk   (arc_clk)
    );

    always @(posedge walk_clk) begin
        if (frame_starting) begin
            pixel_index <= 12'd0;
            line_index  <= 12'd0;
        end else if (line_last) begin
            pixel_index <= 12'd0;
            line_index  <= line_index + 12'd1;
        end else begin
            pixel_index <= pixel_index + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Arc accumulators
    // ------------------------------------------------------------------------

    wire [71:0]  points;
    wire [107:0] deltas;
    wire [107:0] next_points;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_axis

            reg  [23:0] line_point;
            reg  [35:0] line_delta;
            reg  [23:0] point;
            reg  [35:0] delta;
            reg  [35:0] next_point;

            // Line start and its first step
            wire [23:0] new_line_point = frame_starting
                                       ? starting_origin[24*c +: 24]
                                       : line_point + line_step[24*c +: 24];
            wire [35:0] new_line_delta = frame_starting
                                       ? {starting_pixel_step[24*c +: 24], 12'd0}
                                       : line_delta + {{12{step_delta[24*c + 23]}}, step_delta[24*c +: 24]};

            always @(posedge line_clk) begin
                line_point <= new_line_point;
                line_delta <= new_line_delta;
            end

            // While a step is pending the next point is still the one just
            // shown, so a second advance takes the unit's result instead
            wire [35:0] stepped_next = arc_new_next[36*c +: 36];

            always @(posedge walk_clk) begin
                if (line_start) begin
                    point <= new_line_point;
                end else if (pending) begin
                    point <= stepped_next[35:12];
                end else begin
                    point <= next_point[35:12];
                end
            end

            always @(posedge arc_clk) begin
                if (line_start) begin
                    delta      <= new_line_delta;
                    next_point <= {new_line_point, 12'd0} + new_line_delta;
                end else begin
                    delta      <= arc_new_delta[36*c +: 36];
                    next_point <= stepped_next;
                end
            end

            assign points[24*c +: 24]      = point;
            assign deltas[36*c +: 36]      = delta;
            assign next_points[36*c +: 36] = next_point;

        end
    endgenerate

    assign pixel_request     = running;
    assign pixel_x           = points[23:0];
    assign pixel_y           = points[47:24];
    assign pixel_z           = points[71:48];
    assign pixel_line_last   = line_last;
    assign pixel_frame_first = frame_first;
    assign pixel_frame_last  = frame_last;
    assign step_starting     = stepping;
    assign step_pending      = pending;
    assign arc_curvature     = curvature;
    assign arc_delta         = deltas;
    assign arc_next          = next_points;

endmodule
