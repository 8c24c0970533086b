// ============================================================================
// mpr_regs.v
// Core register file, status and counters
// ============================================================================

module mpr_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         req_level,
    input  wire         req_write,
    input  wire [11:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output wire         ack_level,
    output wire [31:0]  read_data,
    input  wire         framing_error,
    input  wire         volume_start,
    input  wire [1:0]   frame_starting,
    input  wire [1:0]   frame_active,
    output wire [1:0]   frame_counting,
    input  wire [12:0]  lines_out0,
    input  wire [12:0]  lines_out1,
    input  wire         map_valid,
    input  wire         map_plane,
    input  wire         map_late,
    output wire [1:0]   plane_enable,
    output wire [1:0]   commit_armed,
    output wire [12:0]  range_samples,
    output wire [399:0] plane0_geometry,
    output wire [399:0] plane1_geometry
);

    localparam [31:0] IDENTITY = 32'h4D50_5203;

    // ------------------------------------------------------------------------
    // Request detection
    // ------------------------------------------------------------------------

    // The acknowledge flop also marks a request as seen, so each rising request is served once
    wire req_sync;
    reg  ack_q;

    mpr_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_level),
        .q     (req_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= req_sync;
        end
    end

    wire access = req_sync & ~ack_q;
    wire store  = access & req_write;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire       global_block = (req_addr[11:5] == 7'h00);
    wire       plane0_block = (req_addr[11:5] == 7'h08);
    wire       plane1_block = (req_addr[11:5] == 7'h10);
    wire [4:0] offset       = req_addr[4:0];

    wire store_control = store & global_block & (offset == 5'h01);
    wire store_status  = store & global_block & (offset == 5'h02);
    wire store_range   = store & global_block & (offset == 5'h03);
    wire store_az_c    = store & global_block & (offset == 5'h04);
    wire store_el_c    = store & global_block & (offset == 5'h05);
    wire store_az_s    = store & global_block & (offset == 5'h06);
    wire store_el_s    = store & global_block & (offset == 5'h07);
    wire store_grid    = store_az_c | store_el_c | store_az_s | store_el_s;

    // Geometry offsets 0x00 to 0x0A and 0x0D to 0x10
    wire geometry_offset = (offset <= 5'h0A) | ((offset >= 5'h0D) & (offset <= 5'h10));
    wire [1:0] geometry_store = {store & plane1_block & geometry_offset,
                                 store & plane0_block & geometry_offset};

    // A geometry write disarms the commit of every plane that uses it, so a
    // volume start never takes a half-written geometry
    wire [1:0] disarm = geometry_store | {2{store_grid}};

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    reg  [1:0]  enable_q;
    reg  [1:0]  armed_q;
    reg  [2:0]  sticky_q;
    reg  [12:0] range_q;
    reg  [15:0] az_centre_q;
    reg  [15:0] el_centre_q;
    reg  [15:0] az_scale_q;
    reg  [15:0] el_scale_q;
    wire [1:0]  late_event;

    wire control_clk;

    // Gates of registers with a reset value stay open in reset, so that a reset that arrives
    // without an edge (a synchronizer already low) still loads them in simulation
    mpr_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (store_control | volume_start | (|disarm) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // A commit armed on the volume start edge stays armed for the next volume
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 2'b00;
            armed_q  <= 2'b00;
        end else begin
            if (store_control) begin
                enable_q <= req_wdata[1:0];
            end
            armed_q <= (armed_q & {2{~volume_start}} & ~disarm)
                     | (req_wdata[9:8] & {2{store_control}});
        end
    end

    // A status event wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_q <= 3'b000;
        end else begin
            sticky_q <= (sticky_q & ~(req_wdata[2:0] & {3{store_status}}))
                      | {late_event, framing_error};
        end
    end

    // Written range is clamped to 16..4096 and made even
    wire [31:0] range_value   = req_wdata;
    wire [12:0] range_clamped = (range_value < 32'd16)   ? 13'd16
                              : (range_value > 32'd4096) ? 13'd4096
                              : {range_value[12:1], 1'b0};

    wire range_clk;
    wire az_c_clk;
    wire el_c_clk;
    wire az_s_clk;
    wire el_s_clk;

    mpr_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (store_range | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    mpr_clock_gate u_az_c_gate (
        .clk         (clk),
        .enable      (store_az_c | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (az_c_clk)
    );

    mpr_clock_gate u_el_c_gate (
        .clk         (clk),
        .enable      (store_el_c | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (el_c_clk)
    );

    mpr_clock_gate u_az_s_gate (
        .clk         (clk),
        .enable      (store_az_s | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (az_s_clk)
    );

    mpr_clock_gate u_el_s_gate (
        .clk         (clk),
        .enable      (store_el_s | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (el_s_clk)
    );

    always @(posedge range_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_q <= 13'd16;
        end else begin
            range_q <= range_clamped;
        end
    end

    always @(posedge az_c_clk or negedge rst_n) begin
        if (!rst_n) begin
            az_centre_q <= 16'd0;
        end else begin
            az_centre_q <= req_wdata[15:0];
        end
    end

    always @(posedge el_c_clk or negedge rst_n) begin
        if (!rst_n) begin
            el_centre_q <= 16'd0;
        end else begin
            el_centre_q <= req_wdata[15:0];
        end
    end

    always @(posedge az_s_clk or negedge rst_n) begin
        if (!rst_n) begin
            az_scale_q <= 16'd0;
        end else begin
            az_scale_q <= req_wdata[15:0];
        end
    end

    always @(posedge el_s_clk or negedge rst_n) begin
        if (!rst_n) begin
            el_scale_q <= 16'd0;
        end else begin
            el_scale_q <= req_wdata[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Plane registers
    // ------------------------------------------------------------------------

    wire [671:0] geometry;
    wire [31:0]  late_count;
    wire [31:0]  frame_count;
    wire [1:0]   plane_block = {plane1_block, plane0_block};

    genvar plane;
    genvar field;
    generate
        for (plane = 0; plane < 2; plane = plane + 1) begin : g_plane

            // Geometry: nine 24-bit coordinates, pixels per line and lines per frame,
            // then three step deltas and the curvature at offsets 0x0D to 0x10
            for (field = 0; field < 17; field = field + 1) begin : g_field
                localparam WIDTH = (field == 9 || field == 10) ? 12 : 24;
                localparam LOW   = (field < 9)  ? 24 * field
                                 : (field < 11) ? 216 + 12 * (field - 9)
                                 :                240 + 24 * (field - 13);

                if (field != 11 && field != 12) begin : g_register
                    reg  [WIDTH-1:0] value;
                    wire             field_clk;

                    mpr_clock_gate u_field_gate (
                        .clk         (clk),
                        .enable      ((store & plane_block[plane] & (offset == field)) | ~rst_n),
                        .test_enable (scan_en),
                        .gated_clk   (field_clk)
                    );

                    always @(posedge field_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            value <= {WIDTH{1'b0}};
                        end else begin
                            value <= req_wdata[WIDTH-1:0];
                        end
                    end

                    assign geometry[336 * plane + LOW +: WIDTH] = value;
                end
            end

            // Late count saturates, and any write clears it even against a late pixel
            reg  [15:0] late_q;
            reg  [15:0] frames_q;
            wire        late_clear = store & plane_block[plane] & (offset == 5'h0B);
            wire        late_clk;
            wire        frames_clk;

            assign late_event[plane] = map_valid & map_late & (map_plane == plane);

            mpr_clock_gate u_late_gate (
                .clk         (clk),
                .enable      (late_clear | (late_event[plane] & (late_q != 16'hffff)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (late_clk)
            );

            always @(posedge late_clk or negedge rst_n) begin
                if (!rst_n) begin
                    late_q <= 16'd0;
                end else if (late_clear) begin
                    late_q <= 16'd0;
                end else begin
                    late_q <= late_q + 16'd1;
                end
            end

            // The same enable starts the plane's LINES_OUT frame at the stream
            assign frame_counting[plane] = frame_starting[plane] | ~rst_n;

            mpr_clock_gate u_frames_gate (
                .clk         (clk),
                .enable      (frame_counting[plane]),
                .test_enable (scan_en),
                .gated_clk   (frames_clk)
            );

            always @(posedge frames_clk or negedge rst_n) begin
                if (!rst_n) begin
                    frames_q <= 16'd0;
                end else begin
                    frames_q <= frames_q + 16'd1;
                end
            end

            assign late_count[16 * plane +: 16]  = late_q;
            assign frame_count[16 * plane +: 16] = frames_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire         read_plane     = plane1_block;
    wire [335:0] read_geometry  = read_plane ? geometry[671:336] : geometry[335:0];
    wire [12:0]  read_lines     = read_plane ? lines_out1 : lines_out0;
    reg  [31:0]  read_value;

    always @(*) begin
        read_value = 32'd0;
        if (global_block) begin
            case (offset)
                5'h00:   read_value = IDENTITY;
                5'h01:   read_value = {22'd0, armed_q, 6'd0, enable_q};
                5'h02:   read_value = {22'd0, frame_active, 5'd0, sticky_q};
                5'h03:   read_value = {19'd0, range_q};
                5'h04:   read_value = {16'd0, az_centre_q};
                5'h05:   read_value = {16'd0, el_centre_q};
                5'h06:   read_value = {16'd0, az_scale_q};
                5'h07:   read_value = {16'd0, el_scale_q};
                default: read_value = 32'd0;
            endcase
        end else if (plane0_block | plane1_block) begin
            case (offset)
                5'h00:   read_value = {8'd0, read_geometry[23:0]};
                5'h01:   read_value = {8'd0, read_geometry[47:24]};
                5'h02:   read_value = {8'd0, read_geometry[71:48]};
                5'h03:   read_value = {8'd0, read_geometry[95:72]};
                5'h04:   read_value = {8'd0, read_geometry[119:96]};
                5'h05:   read_value = {8'd0, read_geometry[143:120]};
                5'h06:   read_value = {8'd0, read_geometry[167:144]};
                5'h07:   read_value = {8'd0, read_geometry[191:168]};
                5'h08:   read_value = {8'd0, read_geometry[215:192]};
                5'h09:   read_value = {20'd0, read_geometry[227:216]};
                5'h0A:   read_value = {20'd0, read_geometry[239:228]};
                5'h0B:   read_value = {16'd0, late_count[16 * read_plane +: 16]};
                5'h0C:   read_value = {16'd0, frame_count[16 * read_plane +: 16]};
                5'h0D:   read_value = {8'd0, read_geometry[263:240]};
                5'h0E:   read_value = {8'd0, read_geometry[287:264]};
                5'h0F:   read_value = {8'd0, read_geometry[311:288]};
                5'h10:   read_value = {8'd0, read_geometry[335:312]};
                5'h11:   read_value = {15'd0, read_lines[12], 4'd0, read_lines[11:0]};
                default: read_value = 32'd0;
            endcase
        end
    end

    // No reset, so a read that meets a core reset still returns a whole word
    reg  [31:0] read_data_q;
    wire        read_clk;

    mpr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data_q <= read_value;
    end

    assign ack_level       = ack_q;
    assign read_data       = read_data_q;
    assign plane_enable    = enable_q;
    assign commit_armed    = armed_q;
    assign range_samples   = range_q;

    // Each plane copies the shared grid with its own geometry when its commit is taken
    wire [63:0] grid = {el_scale_q, az_scale_q, el_centre_q, az_centre_q};

    assign plane0_geometry = {grid, geometry[335:0]};
    assign plane1_geometry = {grid, geometry[671:336]};

endmodule
