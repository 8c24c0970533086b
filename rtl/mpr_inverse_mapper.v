// ============================================================================
// mpr_inverse_mapper.v
// Pixel coordinates to beam indices, weights and lateness
// ============================================================================

module mpr_inverse_mapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        issue_valid,
    input  wire        issue_plane,
    input  wire [23:0] issue_x,
    input  wire [23:0] issue_y,
    input  wire [23:0] issue_z,
    input  wire        issue_line_last,
    input  wire        issue_frame_first,
    input  wire        issue_frame_last,
    input  wire [63:0] grid0,
    input  wire [63:0] grid1,
    input  wire [12:0] range_samples,
    output wire        map_valid,
    output wire        map_plane,
    output wire [3:0]  map_a,
    output wire [3:0]  map_e,
    output wire [11:0] map_r,
    output wire [7:0]  map_wa,
    output wire [7:0]  map_we,
    output wire [7:0]  map_wr,
    output wire [19:0] map_need,
    output wire [10:0] map_h,
    output wire        map_no_read,
    output wire        map_late,
    output wire        map_line_last,
    output wire        map_frame_first,
    output wire        map_frame_last,
    output wire [10:0] current_h0,
    output wire [10:0] current_h1
);

    // Edges from issue to map_valid
    localparam LATENCY = 10;

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    // valid[k] marks the pixel whose results were loaded at edge k
    reg  [LATENCY:1] valid;
    wire [LATENCY:0] stage_valid;

    assign stage_valid = {valid, issue_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= {LATENCY{1'b0}};
        end else begin
            valid <= stage_valid[LATENCY-1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Edge 1: magnitudes and tangent range test
    // ------------------------------------------------------------------------

    wire [23:0] issue_magnitude_x;
    wire [23:0] issue_magnitude_y;
    wire        issue_depth_outside;
    wire        issue_tangent_outside;

    assign issue_magnitude_x     = issue_x[23] ? (~issue_x + 24'd1) : issue_x;
    assign issue_magnitude_y     = issue_y[23] ? (~issue_y + 24'd1) : issue_y;
    assign issue_depth_outside   = issue_z[23] | (issue_z == 24'd0);
    assign issue_tangent_outside = ({2'b00, issue_magnitude_x} >= {issue_z[22:0], 3'b000}) |
                                   ({2'b00, issue_magnitude_y} >= {issue_z[22:0], 3'b000});

    wire        first_clk;
    reg  [23:0] magnitude_x;
    reg  [23:0] magnitude_y;
    reg  [22:0] depth;
    reg  [6:0]  first_bundle;

    mpr_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    // Bundle: sign x, sign y, outside, plane, line last, frame first, frame last
    always @(posedge first_clk) begin
        magnitude_x  <= issue_magnitude_x;
        magnitude_y  <= issue_magnitude_y;
        depth        <= issue_z[22:0];
        first_bundle <= {issue_x[23], issue_y[23], issue_depth_outside | issue_tangent_outside,
                         issue_plane, issue_line_last, issue_frame_first, issue_frame_last};
    end

    // ------------------------------------------------------------------------
    // Edges 2 to 7: tangent quotients
    // ------------------------------------------------------------------------

    wire [14:0] quotient_x;
    wire [14:0] quotient_y;

    mpr_tangent_divider u_divider (
        .clk          (clk),
        .scan_en      (scan_en),
        .stage_enable (stage_valid[6:1]),
        .numerator_x  (magnitude_x),
        .numerator_y  (magnitude_y),
        .divisor      (depth),
        .quotient_x   (quotient_x),
        .quotient_y   (quotient_y)
    );

    // ------------------------------------------------------------------------
    // Edges 2 to 9: range root
    // ------------------------------------------------------------------------

    wire [11:0] range_index;
    wire [7:0]  range_weight;

    mpr_range_sqrt u_range (
        .clk          (clk),
        .scan_en      (scan_en),
        .stage_enable (stage_valid[8:1]),
        .magnitude_x  (magnitude_x),
        .magnitude_y  (magnitude_y),
        .magnitude_z  (depth),
        .range_index  (range_index),
        .range_weight (range_weight)
    );

    // ------------------------------------------------------------------------
    // Edges 2 to 7: side information
    // ------------------------------------------------------------------------

    genvar stage;
    generate
        for (stage = 2; stage <= 7; stage = stage + 1) begin : bundle_block
            wire      stage_clk;
            wire [6:0] bundle_in;
            reg  [6:0] bundle_q;

            mpr_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[stage-1]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            if (stage == 2) begin : first
                assign bundle_in = first_bundle;
            end else begin : later
                assign bundle_in = bundle_block[stage-1].bundle_q;
            end

            always @(posedge stage_clk) begin
                bundle_q <= bundle_in;
            end
        end
    endgenerate

    wire [6:0] tangent_bundle;

    assign tangent_bundle = bundle_block[7].bundle_q;

    // ------------------------------------------------------------------------
    // Edge 8: scale products
    // ------------------------------------------------------------------------

    wire         scale_clk;
    reg  [27:12] product_x;
    reg  [27:12] product_y;
    reg          fraction_x;
    reg          fraction_y;
    reg          overflow_x;
    reg          overflow_y;
    reg  [6:0]   scale_bundle;

    // Each plane maps with the grid it copied at its own commit
    wire [15:0] az_scale = tangent_bundle[3] ? grid1[47:32] : grid0[47:32];
    wire [15:0] el_scale = tangent_bundle[3] ? grid1[63:48] : grid0[63:48];

    // The products are written out as rows of AND gates and a carry-save
    // tree. Synthesis keeps logic that is written as gates, so the netlist
    // holds the same tree and the register-level proof against the RTL can
    // follow it. A plain multiply is rebuilt in radix 4, which that proof
    // cannot follow.

    // Rows left after a number of 3:2 compressor levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer       level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1) begin
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
            end
        end
    endfunction

    function integer tree_levels;
        input integer rows;
        integer       level;
        begin
            tree_levels = 0;
            for (level = 0; level < 16; level = level + 1) begin
                if (rows_after(rows, level) > 2) begin
                    tree_levels = level + 1;
                end
            end
        end
    endfunction

    localparam PRODUCT_ROWS = 15;
    localparam TREE_LEVELS  = tree_levels(PRODUCT_ROWS);

    wire [61:0] scale_products;

    genvar axis, row, level, group;
    generate
        for (axis = 0; axis < 2; axis = axis + 1) begin : g_product
            wire [14:0] quotient = (axis == 0) ? quotient_x : quotient_y;
            wire [15:0] scale    = (axis == 0) ? az_scale : el_scale;

            // Partial products
            wire [31*PRODUCT_ROWS-1:0] rows;

            for (row = 0; row < PRODUCT_ROWS; row = row + 1) begin : g_row
                assign rows[31*row +: 31] = {15'd0, scale & {16{quotient[row]}}} << row;
            end

            // Carry-save tree
            for (level = 0; level < TREE_LEVELS; level = level + 1) begin : g_level
                localparam IN_ROWS  = rows_after(PRODUCT_ROWS, level);
                localparam OUT_ROWS = rows_after(PRODUCT_ROWS, level + 1);
                localparam GROUPS   = IN_ROWS / 3;

                wire [31*IN_ROWS-1:0]  in_rows;
                wire [31*OUT_ROWS-1:0] out_rows;

                if (level == 0) begin : g_first
                    assign in_rows = rows;
                end else begin : g_later
                    assign in_rows = g_level[level-1].out_rows;
                end

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [30:0] first_row  = in_rows[31*(3*group)     +: 31];
                    wire [30:0] second_row = in_rows[31*(3*group + 1) +: 31];
                    wire [30:0] third_row  = in_rows[31*(3*group + 2) +: 31];
                    wire [30:0] majority   = (first_row & second_row) | (first_row & third_row) |
                                             (second_row & third_row);

                    assign out_rows[31*(2*group) +: 31]     = first_row ^ second_row ^ third_row;
                    assign out_rows[31*(2*group + 1) +: 31] = {majority[29:0], 1'b0};
                end

                if (IN_ROWS > 3*GROUPS) begin : g_pass
                    assign out_rows[31*OUT_ROWS-1:62*GROUPS] = in_rows[31*IN_ROWS-1:93*GROUPS];
                end
            end

            // Product
            wire [61:0] last_rows = g_level[TREE_LEVELS-1].out_rows;

            assign scale_products[31*axis +: 31] = last_rows[30:0] + last_rows[61:31];
        end
    endgenerate

    mpr_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (stage_valid[7]),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    // Edge 9 reads the twelve fraction bits only as a sticky bit for the floor.
    // An offset of 2^16 or more puts the pixel outside for either sign, since
    // a centre is below 2^16, so the top three bits are kept as one flag.
    always @(posedge scale_clk) begin
        product_x    <= scale_products[27:12];
        product_y    <= scale_products[58:43];
        fraction_x   <= |scale_products[11:0];
        fraction_y   <= |scale_products[42:31];
        overflow_x   <= |scale_products[30:28];
        overflow_y   <= |scale_products[61:59];
        scale_bundle <= tangent_bundle;
    end

    // ------------------------------------------------------------------------
    // Edge 9: beam coordinates, pair indices and outside test
    // ------------------------------------------------------------------------

    // A negative tangent takes the floor of -product / 4096, which is
    // -(product >> 12) less one whenever the fraction bits are not zero. That
    // is centre + ~(product >> 12) + ~fraction, so one adder with a carry in
    // serves both signs.
    wire [17:0] offset_x;
    wire [17:0] offset_y;
    wire        carry_x;
    wire        carry_y;
    wire [15:0] az_centre;
    wire [15:0] el_centre;
    wire [17:0] beam_x;
    wire [17:0] beam_y;
    wire        beam_x_outside;
    wire        beam_y_outside;
    wire        range_outside;

    assign offset_x       = scale_bundle[6] ? {2'b11, ~product_x} : {2'b00, product_x};
    assign offset_y       = scale_bundle[5] ? {2'b11, ~product_y} : {2'b00, product_y};
    assign carry_x        = scale_bundle[6] & ~fraction_x;
    assign carry_y        = scale_bundle[5] & ~fraction_y;
    assign az_centre      = scale_bundle[3] ? grid1[15:0] : grid0[15:0];
    assign el_centre      = scale_bundle[3] ? grid1[31:16] : grid0[31:16];
    assign beam_x         = {2'b00, az_centre} + offset_x + {17'd0, carry_x};
    assign beam_y         = {2'b00, el_centre} + offset_y + {17'd0, carry_y};
    assign beam_x_outside = overflow_x | beam_x[17] | (beam_x[16:8] > 9'd14);
    assign beam_y_outside = overflow_y | beam_y[17] | (beam_y[16:8] > 9'd14);
    assign range_outside  = ({1'b0, range_index} + 13'd2) > range_samples;

    wire        beam_clk;
    reg  [3:0]  beam_a;
    reg  [3:0]  beam_e;
    reg  [7:0]  weight_a;
    reg  [7:0]  weight_e;
    reg  [11:0] beam_range_index;
    reg         beam_inside;
    reg  [3:0]  beam_sideband;

    mpr_clock_gate u_beam_gate (
        .clk         (clk),
        .enable      (stage_valid[8]),
        .test_enable (scan_en),
        .gated_clk   (beam_clk)
    );

    always @(posedge beam_clk) begin
        beam_a           <= beam_x[11:8];
        beam_e           <= beam_y[11:8];
        weight_a         <= beam_x[7:0];
        weight_e         <= beam_y[7:0];
        beam_range_index <= range_index;
        beam_inside      <= ~(scale_bundle[4] | range_outside | beam_x_outside | beam_y_outside);
        beam_sideband    <= scale_bundle[3:0];
    end

    // ------------------------------------------------------------------------
    // Edge 10: high-water pair, lateness and map outputs
    // ------------------------------------------------------------------------

    reg  [10:0] high_water0;
    reg  [10:0] high_water1;
    wire [10:0] high_water_base;
    wire [10:0] high_water_next;
    wire [10:0] pair_low;
    wire [10:0] pair_high;
    wire        late;
    wire        beam_plane;
    wire        beam_frame_first;

    // An inside pixel has r at most R - 2 = 4094, so both pair indices fit 11
    // bits. The saturated index 4095 is always outside and never uses them.
    assign pair_low         = beam_range_index[11:1];
    assign pair_high        = pair_low + {10'd0, beam_range_index[0]};
    assign beam_plane       = beam_sideband[3];
    assign beam_frame_first = beam_sideband[1];
    assign high_water_base  = beam_frame_first ? 11'd0 : (beam_plane ? high_water1 : high_water0);
    assign high_water_next  = (beam_inside && (pair_high > high_water_base)) ? pair_high : high_water_base;
    assign late             = beam_inside & (({1'b0, pair_low} + 12'd5) < {1'b0, high_water_next});

    wire map_clk;

    mpr_clock_gate u_map_gate (
        .clk         (clk),
        .enable      (stage_valid[9]),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
    );

    always @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_water0 <= 11'd0;
            high_water1 <= 11'd0;
        end else if (beam_plane) begin
            high_water1 <= high_water_next;
        end else begin
            high_water0 <= high_water_next;
        end
    end

    reg        map_plane_q;
    reg [3:0]  map_a_q;
    reg [3:0]  map_e_q;
    reg [11:0] map_r_q;
    reg [7:0]  map_wa_q;
    reg [7:0]  map_we_q;
    reg [7:0]  map_wr_q;
    reg [10:0] map_need_q;
    reg [10:0] map_h_q;
    reg        map_no_read_q;
    reg        map_late_q;
    reg        map_line_last_q;
    reg        map_frame_first_q;
    reg        map_frame_last_q;

    // Indices, weights and need of a no-read pixel are never used downstream:
    // the arbiter grants it without a read and the crossbar zeroes its corners.
    // Outside pixels therefore carry them unmasked, as late pixels always have.
    always @(posedge map_clk) begin
        map_plane_q       <= beam_plane;
        map_a_q           <= beam_a;
        map_e_q           <= beam_e;
        map_r_q           <= beam_range_index;
        map_wa_q          <= weight_a;
        map_we_q          <= weight_e;
        map_wr_q          <= range_weight;
        map_need_q        <= pair_high;
        map_h_q           <= high_water_next;
        map_no_read_q     <= ~beam_inside | late;
        map_late_q        <= late;
        map_line_last_q   <= beam_sideband[2];
        map_frame_first_q <= beam_frame_first;
        map_frame_last_q  <= beam_sideband[0];
    end

    assign map_valid       = valid[LATENCY];
    assign map_plane       = map_plane_q;
    assign map_a           = map_a_q;
    assign map_e           = map_e_q;
    assign map_r           = map_r_q;
    assign map_wa          = map_wa_q;
    assign map_we          = map_we_q;
    assign map_wr          = map_wr_q;
    assign map_need        = {1'b0, map_need_q, map_e_q + 4'd1, map_a_q + 4'd1};
    assign map_h           = map_h_q;
    assign map_no_read     = map_no_read_q;
    assign map_late        = map_late_q;
    assign map_line_last   = map_line_last_q;
    assign map_frame_first = map_frame_first_q;
    assign map_frame_last  = map_frame_last_q;
    assign current_h0      = high_water0;
    assign current_h1      = high_water1;

endmodule
