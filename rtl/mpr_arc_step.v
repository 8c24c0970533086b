// ============================================================================
// mpr_arc_step.v
// Arc step shared by the two plane walkers
// ============================================================================

module mpr_arc_step (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         starting0,
    input  wire         starting1,
    input  wire         select,
    input  wire [23:0]  curvature0,
    input  wire [107:0] delta0,
    input  wire [107:0] next0,
    input  wire [23:0]  curvature1,
    input  wire [107:0] delta1,
    input  wire [107:0] next1,
    output wire [107:0] new_delta,
    output wire [107:0] new_next
);

    // ------------------------------------------------------------------------
    // Walker select
    // ------------------------------------------------------------------------

    // Walker 1's pending step flop is the select, never the issue decision,
    // so the arc loop holds a single 2:1 multiplexer. With no step pending
    // the select rests on walker 0, whose gated registers keep the
    // multipliers still.

    // Three copies of that flop select the next point, one an axis, because
    // a single flop's buffer tree cost the arc loop about 0.45 ns
    reg  [2:0]   next_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_select <= 3'd0;
        end else begin
            next_select <= {3{starting1}};
        end
    end

    wire [107:0] delta = select ? delta1 : delta0;

    // ------------------------------------------------------------------------
    // Curvature
    // ------------------------------------------------------------------------

    // The curvature is taken when the step is issued. A commit on that edge
    // renews the working copy, and the step still owes the old value.
    reg  [23:0]  curvature;
    wire         curvature_clk;

    mpr_clock_gate u_curvature_gate (
        .clk         (clk),
        .enable      (starting0 | starting1),
        .test_enable (scan_en),
        .gated_clk   (curvature_clk)
    );

    always @(posedge curvature_clk) begin
        curvature <= starting1 ? curvature1 : curvature0;
    end

    // ------------------------------------------------------------------------
    // Multiply-add per axis
    // ------------------------------------------------------------------------

    // The products are written out as radix-4 digit rows and a carry-save
    // tree. Synthesis keeps logic that is written as gates, so the netlist
    // holds the same tree and the register-level proof against the RTL can
    // follow it. A plain multiply is rebuilt in a form of its own, which that
    // proof cannot follow.
    //
    // Each axis sums D * 2^20 - C * N[35:12] + 2^20 - 1 modulo 2^56, whose
    // bits 55:20 are the new delta D - floor(C * N[35:12] / 2^20). The new
    // next point adds N * 2^20 to the two rows that the tree leaves.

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

    // Thirteen digits, their negation bits, the delta and the constant
    localparam DIGITS      = 13;
    localparam SUM_ROWS    = DIGITS + 3;
    localparam TREE_LEVELS = tree_levels(SUM_ROWS);

    // 2^20 - 1, less 2^25 * 4^j for the inverted sign bit of each digit row
    localparam [55:0] CONSTANT_ROW = 56'hFD_5555_560F_FFFF;

    // Radix-4 digits of the curvature. Digit j is -2 * c[2j+1] + c[2j] + c[2j-1],
    // and each row takes its negative.
    wire [26:0]       booth_bits = {2'b00, curvature, 1'b0};
    wire [DIGITS-1:0] digit_one;
    wire [DIGITS-1:0] digit_two;
    wire [DIGITS-1:0] digit_negative;

    genvar c, digit, level, group;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire high   = booth_bits[2*digit + 2];
            wire middle = booth_bits[2*digit + 1];
            wire low    = booth_bits[2*digit];

            assign digit_one[digit]      = middle ^ low;
            assign digit_two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
            assign digit_negative[digit] = ~high;
        end

        for (c = 0; c < 3; c = c + 1) begin : g_axis

            wire [35:0] axis_delta = delta[36*c +: 36];
            wire [35:0] axis_next  = {next_select[c] ? next1[36*c + 12 +: 24] : next0[36*c + 12 +: 24],
                                      select ? next1[36*c +: 12] : next0[36*c +: 12]};
            wire [23:0] factor     = axis_next[35:12];

            // Digit rows
            // A row is the factor times 0, 1 or 2, inverted when negative,
            // with its sign bit inverted once more. The negation bits go in a
            // row of their own, and the constant takes back the sign bits.
            wire [56*SUM_ROWS-1:0] rows;
            wire [24:0]            negative_row;

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
                wire [24:0] chosen  = ({25{digit_one[digit]}} & {factor[23], factor}) |
                                      ({25{digit_two[digit]}} & {factor, 1'b0});
                wire [24:0] flipped = chosen ^ {25{digit_negative[digit]}};

                assign rows[56*digit +: 56]     = {30'd0, ~flipped[24], flipped} << (2*digit);
                assign negative_row[2*digit]     = digit_negative[digit];
                if (digit < DIGITS - 1) begin : g_gap
                    assign negative_row[2*digit + 1] = 1'b0;
                end
            end

            assign rows[56*DIGITS +: 56]       = {31'd0, negative_row};
            assign rows[56*(DIGITS + 1) +: 56] = {axis_delta, 20'd0};
            assign rows[56*(DIGITS + 2) +: 56] = CONSTANT_ROW;

            // Carry-save tree
            for (level = 0; level < TREE_LEVELS; level = level + 1) begin : g_level
                localparam IN_ROWS  = rows_after(SUM_ROWS, level);
                localparam OUT_ROWS = rows_after(SUM_ROWS, level + 1);
                localparam GROUPS   = IN_ROWS / 3;

                wire [56*IN_ROWS-1:0]  in_rows;
                wire [56*OUT_ROWS-1:0] out_rows;

                if (level == 0) begin : g_first
                    assign in_rows = rows;
                end else begin : g_later
                    assign in_rows = g_level[level-1].out_rows;
                end

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [55:0] first_row  = in_rows[56*(3*group)     +: 56];
                    wire [55:0] second_row = in_rows[56*(3*group + 1) +: 56];
                    wire [55:0] third_row  = in_rows[56*(3*group + 2) +: 56];
                    wire [55:0] majority   = (first_row & second_row) | (first_row & third_row) |
                                             (second_row & third_row);

                    assign out_rows[56*(2*group) +: 56]     = first_row ^ second_row ^ third_row;
                    assign out_rows[56*(2*group + 1) +: 56] = {majority[54:0], 1'b0};
                end

                if (IN_ROWS > 3*GROUPS) begin : g_pass
                    assign out_rows[56*OUT_ROWS-1:112*GROUPS] = in_rows[56*IN_ROWS-1:168*GROUPS];
                end
            end

            // New delta
            wire [111:0] last_rows     = g_level[TREE_LEVELS-1].out_rows;
            wire [55:0]  sum_row       = last_rows[55:0];
            wire [55:0]  carry_row     = last_rows[111:56];
            wire [55:0]  new_delta_sum = sum_row + carry_row;

            // New next point, one more compressor level with N * 2^20
            wire [55:0] next_row      = {axis_next, 20'd0};
            wire [55:0] next_majority = (sum_row & carry_row) | (sum_row & next_row) | (carry_row & next_row);
            wire [55:0] new_next_sum  = (sum_row ^ carry_row ^ next_row) + {next_majority[54:0], 1'b0};

            assign new_delta[36*c +: 36] = new_delta_sum[55:20];
            assign new_next[36*c +: 36]  = new_next_sum[55:20];

        end
    endgenerate

endmodule
