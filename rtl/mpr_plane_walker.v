// ============================================================================
// mpr_plane_walker.v
// Pixel coordinate stepping for one plane
// ============================================================================

module mpr_plane_walker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         volume_start,
    input  wire         enable,
    input  wire         commit_armed,
    input  wire [239:0] geometry,
    input  wire         issue_grant,
    output wire         frame_starting,
    output wire         pixel_request,
    output wire [23:0]  pixel_x,
    output wire [23:0]  pixel_y,
    output wire [23:0]  pixel_z,
    output wire         pixel_line_last,
    output wire         pixel_frame_first,
    output wire         pixel_frame_last
);

    // ------------------------------------------------------------------------
    // Working geometry
    // ------------------------------------------------------------------------

    reg  [239:0] working;
    wire         commit = volume_start & commit_armed;
    wire         working_clk;

    mpr_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (commit),
        .test_enable (scan_en),
        .gated_clk   (working_clk)
    );

    always @(posedge working_clk) begin
        working <= geometry;
    end

    // A commit and a frame start share one edge, so the start reads the incoming values
    wire [71:0] starting_origin = commit_armed ? geometry[71:0] : working[71:0];
    wire [23:0] starting_size   = commit_armed ? geometry[239:216] : working[239:216];

    assign frame_starting = volume_start
                          & enable
                          & (starting_size[11:0] != 12'd0)
                          & (starting_size[23:12] != 12'd0);

    wire [23:0] pixel_step_x    = working[95:72];
    wire [23:0] pixel_step_y    = working[119:96];
    wire [23:0] pixel_step_z    = working[143:120];
    wire [23:0] line_step_x     = working[167:144];
    wire [23:0] line_step_y     = working[191:168];
    wire [23:0] line_step_z     = working[215:192];
    wire [11:0] pixels_per_line = working[227:216];
    wire [11:0] lines_per_frame = working[239:228];

    // ------------------------------------------------------------------------
    // Frame progress
    // ------------------------------------------------------------------------

    reg         running;
    reg  [11:0] pixel_index;
    reg  [11:0] line_index;
    reg  [23:0] line_x;
    reg  [23:0] line_y;
    reg  [23:0] line_z;
    reg  [23:0] point_x;
    reg  [23:0] point_y;
    reg  [23:0] point_z;

    wire line_last   = (pixel_index == pixels_per_line - 12'd1);
    wire frame_first = (pixel_index == 12'd0) & (line_index == 12'd0);
    wire frame_last  = line_last & (line_index == lines_per_frame - 12'd1);
    wire advance     = issue_grant & running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (frame_starting) begin
            running <= 1'b1;
        end else if (advance & frame_last) begin
            running <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    wire [23:0] next_line_x = line_x + line_step_x;
    wire [23:0] next_line_y = line_y + line_step_y;
    wire [23:0] next_line_z = line_z + line_step_z;
    wire        walk_clk;

    mpr_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (frame_starting | advance),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    always @(posedge walk_clk) begin
        if (frame_starting) begin
            pixel_index <= 12'd0;
            line_index  <= 12'd0;
            line_x      <= starting_origin[23:0];
            line_y      <= starting_origin[47:24];
            line_z      <= starting_origin[71:48];
            point_x     <= starting_origin[23:0];
            point_y     <= starting_origin[47:24];
            point_z     <= starting_origin[71:48];
        end else if (line_last) begin
            pixel_index <= 12'd0;
            line_index  <= line_index + 12'd1;
            line_x      <= next_line_x;
            line_y      <= next_line_y;
            line_z      <= next_line_z;
            point_x     <= next_line_x;
            point_y     <= next_line_y;
            point_z     <= next_line_z;
        end else begin
            pixel_index <= pixel_index + 12'd1;
            point_x     <= point_x + pixel_step_x;
            point_y     <= point_y + pixel_step_y;
            point_z     <= point_z + pixel_step_z;
        end
    end

    assign pixel_request     = running;
    assign pixel_x           = point_x;
    assign pixel_y           = point_y;
    assign pixel_z           = point_z;
    assign pixel_line_last   = line_last;
    assign pixel_frame_first = frame_first;
    assign pixel_frame_last  = frame_last;

endmodule
