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

    wire [107:0] chosen_next = {next_select[2] ? next1[107:84] : next0[107:84],
                                select         ? next1[83:72]  : next0[83:72],
                                next_select[1] ? next1[71:48]  : next0[71:48],
                                select         ? next1[47:36]  : next0[47:36],
                                next_select[0] ? next1[35:12]  : next0[35:12],
                                select         ? next1[11:0]   : next0[11:0]};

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
    // next point adds N to bits 55:20 of the two rows that the tree leaves.

    localparam DIGITS  = 13;
    localparam COLUMNS = 56;

    // 2^20 - 1, less 2^25 * 4^j for the inverted sign bit of each digit row,
    // plus the negation bit of the top digit, which is always set
    localparam [55:0] CONSTANT_ROW = 56'hFD_5555_570F_FFFF;

    // Matrix sources
    // A column holds, in this order, the digit rows that reach it, the
    // negation bit of digit j at column 2j (j below 12), the delta from
    // column 20 up, and a one where the constant has one.
    function integer rows_reaching;
        input integer column;
        input integer digits;
        integer       lowest;
        integer       highest;
        begin
            lowest        = (column > 25) ? (column - 24) / 2 : 0;
            highest       = (column / 2 < digits - 1) ? column / 2 : digits - 1;
            rows_reaching = (highest >= lowest) ? highest - lowest + 1 : 0;
        end
    endfunction

    function integer has_negation;
        input integer column;
        begin
            has_negation = ((column % 2 == 0) && (column < 2*DIGITS - 2)) ? 1 : 0;
        end
    endfunction

    function integer has_delta;
        input integer column;
        begin
            has_delta = (column >= 20) ? 1 : 0;
        end
    endfunction

    function integer initial_height;
        input integer column;
        begin
            initial_height = rows_reaching(column, DIGITS) + has_negation(column) +
                             has_delta(column) + CONSTANT_ROW[column];
        end
    endfunction

    // Dadda stages
    // Stage s brings every column down to a target height with full and
    // half adders, least significant column first, so that each column
    // takes in the carries of the one below. The targets run 2, 3, 4, 6,
    // 9, 13 from the last stage back.
    function integer stage_count;
        input integer columns;
        integer       column;
        integer       tallest;
        integer       limit;
        begin
            tallest = 0;
            for (column = 0; column < columns; column = column + 1) begin
                if (initial_height(column) > tallest) begin
                    tallest = initial_height(column);
                end
            end
            stage_count = 0;
            for (limit = 2; limit < tallest; limit = limit * 3 / 2) begin
                stage_count = stage_count + 1;
            end
        end
    endfunction

    localparam STAGES      = stage_count(COLUMNS);
    localparam TABLE_WIDTH = 4 * COLUMNS * (STAGES + 1);

    function integer target;
        input integer stage;
        integer       count;
        begin
            target = 2;
            for (count = 0; count < STAGES - 1 - stage; count = count + 1) begin
                target = target * 3 / 2;
            end
        end
    endfunction

    // Column heights before each stage (kind 0), and the full (kind 1) and
    // half adders (kind 2) of each stage, four bits an entry. The tables are
    // worked out once, so that elaboration stays quick.
    function [TABLE_WIDTH-1:0] tree_table;
        input integer kind;
        integer       stage;
        integer       column;
        integer       height;
        integer       carries;
        integer       excess;
        integer       fulls;
        integer       halves;
        reg [TABLE_WIDTH-1:0] heights;
        reg [TABLE_WIDTH-1:0] full_adders;
        reg [TABLE_WIDTH-1:0] half_adders;
        begin
            heights     = {TABLE_WIDTH{1'b0}};
            full_adders = {TABLE_WIDTH{1'b0}};
            half_adders = {TABLE_WIDTH{1'b0}};
            for (column = 0; column < COLUMNS; column = column + 1) begin
                heights[4*column +: 4] = initial_height(column);
            end
            for (stage = 0; stage < STAGES; stage = stage + 1) begin
                carries = 0;
                for (column = 0; column < COLUMNS; column = column + 1) begin
                    height  = heights[4*(COLUMNS*stage + column) +: 4];
                    excess  = height + carries - target(stage);
                    fulls   = (excess > 0) ? excess / 2 : 0;
                    halves  = (excess > 0) ? excess % 2 : 0;
                    heights[4*(COLUMNS*(stage + 1) + column) +: 4] = height - 2*fulls - halves + carries;
                    full_adders[4*(COLUMNS*stage + column) +: 4]   = fulls;
                    half_adders[4*(COLUMNS*stage + column) +: 4]   = halves;
                    carries = fulls + halves;
                end
            end
            tree_table = (kind == 0) ? heights : (kind == 1) ? full_adders : half_adders;
        end
    endfunction

    localparam [TABLE_WIDTH-1:0] HEIGHTS     = tree_table(0);
    localparam [TABLE_WIDTH-1:0] FULL_ADDERS = tree_table(1);
    localparam [TABLE_WIDTH-1:0] HALF_ADDERS = tree_table(2);

    // Every stage is kept in one vector, column after column, and this
    // table gives where each column starts, twelve bits an entry
    function [3*TABLE_WIDTH+11:0] offset_table;
        input integer entries;
        integer       entry;
        integer       offset;
        begin
            offset_table = {(3*TABLE_WIDTH+12){1'b0}};
            offset       = 0;
            for (entry = 0; entry < entries; entry = entry + 1) begin
                offset_table[12*entry +: 12] = offset;
                offset = offset + HEIGHTS[4*entry +: 4];
            end
            offset_table[12*entries +: 12] = offset;
        end
    endfunction

    localparam [3*TABLE_WIDTH+11:0] OFFSETS     = offset_table(COLUMNS * (STAGES + 1));
    localparam                      MATRIX_BITS = OFFSETS[12*COLUMNS*(STAGES + 1) +: 12];

    // Radix-4 digits of the curvature. Digit j is -2 * c[2j+1] + c[2j] + c[2j-1],
    // and each row takes its negative.
    wire [26:0]       booth_bits = {2'b00, curvature, 1'b0};
    wire [DIGITS-1:0] digit_one;
    wire [DIGITS-1:0] digit_two;
    wire [DIGITS-1:0] digit_negative;

    // The three axes share one matrix, three bits a place with the axis
    // lowest, so that each column of each stage takes a few vector
    // operations. A generate block for each bit or adder took Yosys minutes
    // to expand.
    wire [3*26*DIGITS-1:0]   row_bits;
    wire [3*MATRIX_BITS-1:0] matrix;
    wire [3*COLUMNS-1:0]     sum_rows;
    wire [3*COLUMNS-1:0]     carry_rows;

    genvar c, digit, bit_index, entry;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire high   = booth_bits[2*digit + 2];
            wire middle = booth_bits[2*digit + 1];
            wire low    = booth_bits[2*digit];

            assign digit_one[digit]      = middle ^ low;
            assign digit_two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
            assign digit_negative[digit] = ~high;
        end

        // Digit rows
        // A row is the factor times 0, 1 or 2, inverted when negative, with
        // its sign bit inverted once more above it. The constant takes back
        // the sign bits.
        for (c = 0; c < 3; c = c + 1) begin : g_axis_rows
            wire [23:0] factor = chosen_next[36*c + 12 +: 24];

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
                wire [24:0] chosen  = ({25{digit_one[digit]}} & {factor[23], factor}) |
                                      ({25{digit_two[digit]}} & {factor, 1'b0});
                wire [24:0] flipped = chosen ^ {25{digit_negative[digit]}};

                assign row_bits[26*(DIGITS*c + digit) +: 26] = {~flipped[24], flipped};
            end
        end

        // Matrix sources
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_source_row
            for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin : g_bit
                localparam COLUMN = 2*digit + bit_index;
                localparam BASE   = OFFSETS[12*COLUMN +: 12];

                assign matrix[3*(BASE + rows_reaching(COLUMN, digit)) +: 3] =
                    {row_bits[26*(2*DIGITS + digit) + bit_index], row_bits[26*(DIGITS + digit) + bit_index],
                     row_bits[26*digit + bit_index]};
            end
        end

        for (entry = 0; entry < COLUMNS; entry = entry + 1) begin : g_source
            localparam BASE   = OFFSETS[12*entry +: 12];
            localparam HEIGHT = HEIGHTS[4*entry +: 4];
            localparam ROWS   = rows_reaching(entry, DIGITS);

            if (has_negation(entry)) begin : g_negation
                assign matrix[3*(BASE + ROWS) +: 3] = {3{digit_negative[entry / 2]}};
            end
            if (has_delta(entry)) begin : g_delta
                assign matrix[3*(BASE + ROWS + has_negation(entry)) +: 3] =
                    {delta[72 + entry - 20], delta[36 + entry - 20], delta[entry - 20]};
            end
            if (CONSTANT_ROW[entry]) begin : g_constant
                assign matrix[3*(BASE + HEIGHT - 1) +: 3] = 3'b111;
            end
        end

        // Carry-save tree
        // Full adder a of a column takes places a, F + a and 2F + a, a half
        // adder the next two, and the rest pass. A column then holds the
        // sums, the passed bits and the carries of the column below.
        for (entry = COLUMNS; entry < COLUMNS*(STAGES + 1); entry = entry + 1) begin : g_compress
            localparam COLUMN     = entry % COLUMNS;
            localparam BASE       = OFFSETS[12*entry +: 12];
            localparam IN_ENTRY   = entry - COLUMNS;
            localparam IN_BASE    = OFFSETS[12*IN_ENTRY +: 12];
            localparam IN_HEIGHT  = HEIGHTS[4*IN_ENTRY +: 4];
            localparam FULLS      = FULL_ADDERS[4*IN_ENTRY +: 4];
            localparam HALVES     = HALF_ADDERS[4*IN_ENTRY +: 4];
            localparam PASSED     = IN_HEIGHT - 3*FULLS - 2*HALVES;
            localparam CARRY_BASE = BASE + FULLS + HALVES + PASSED;
            localparam LOW_BASE   = (COLUMN > 0) ? OFFSETS[12*(IN_ENTRY - 1) +: 12] : 0;
            localparam LOW_FULLS  = (COLUMN > 0) ? FULL_ADDERS[4*(IN_ENTRY - 1) +: 4] : 0;
            localparam LOW_HALVES = (COLUMN > 0) ? HALF_ADDERS[4*(IN_ENTRY - 1) +: 4] : 0;

            if (FULLS > 0) begin : g_full
                wire [3*FULLS-1:0] first  = matrix[3*IN_BASE +: 3*FULLS];
                wire [3*FULLS-1:0] second = matrix[3*(IN_BASE + FULLS) +: 3*FULLS];
                wire [3*FULLS-1:0] third  = matrix[3*(IN_BASE + 2*FULLS) +: 3*FULLS];

                assign matrix[3*BASE +: 3*FULLS] = first ^ second ^ third;
            end
            if (HALVES > 0) begin : g_half
                assign matrix[3*(BASE + FULLS) +: 3] = matrix[3*(IN_BASE + 3*FULLS) +: 3] ^
                                                       matrix[3*(IN_BASE + 3*FULLS + 1) +: 3];
            end
            if (PASSED > 0) begin : g_pass
                assign matrix[3*(BASE + FULLS + HALVES) +: 3*PASSED] =
                    matrix[3*(IN_BASE + IN_HEIGHT - PASSED) +: 3*PASSED];
            end
            if (LOW_FULLS > 0) begin : g_full_carry
                wire [3*LOW_FULLS-1:0] first  = matrix[3*LOW_BASE +: 3*LOW_FULLS];
                wire [3*LOW_FULLS-1:0] second = matrix[3*(LOW_BASE + LOW_FULLS) +: 3*LOW_FULLS];
                wire [3*LOW_FULLS-1:0] third  = matrix[3*(LOW_BASE + 2*LOW_FULLS) +: 3*LOW_FULLS];

                assign matrix[3*CARRY_BASE +: 3*LOW_FULLS] = (first & second) | (first & third) |
                                                              (second & third);
            end
            if (LOW_HALVES > 0) begin : g_half_carry
                assign matrix[3*(CARRY_BASE + LOW_FULLS) +: 3] = matrix[3*(LOW_BASE + 3*LOW_FULLS) +: 3] &
                                                                 matrix[3*(LOW_BASE + 3*LOW_FULLS + 1) +: 3];
            end
        end

        // Two rows left
        for (entry = 0; entry < COLUMNS; entry = entry + 1) begin : g_final
            localparam BASE   = OFFSETS[12*(COLUMNS*STAGES + entry) +: 12];
            localparam HEIGHT = HEIGHTS[4*(COLUMNS*STAGES + entry) +: 4];

            assign {sum_rows[2*COLUMNS + entry], sum_rows[COLUMNS + entry], sum_rows[entry]} =
                matrix[3*BASE +: 3];
            if (HEIGHT > 1) begin : g_two
                assign {carry_rows[2*COLUMNS + entry], carry_rows[COLUMNS + entry], carry_rows[entry]} =
                    matrix[3*(BASE + 1) +: 3];
            end else begin : g_one
                assign {carry_rows[2*COLUMNS + entry], carry_rows[COLUMNS + entry], carry_rows[entry]} = 3'b000;
            end
        end

        // New delta and next point
        // The bits below 20 only carry into bit 20, and both sums share that
        // carry.
        for (c = 0; c < 3; c = c + 1) begin : g_axis
            wire [55:0] sum_row    = sum_rows[COLUMNS*c +: COLUMNS];
            wire [55:0] carry_row  = carry_rows[COLUMNS*c +: COLUMNS];
            wire [35:0] next_point = chosen_next[36*c +: 36];
            wire [20:0] low_sum    = {1'b0, sum_row[19:0]} + {1'b0, carry_row[19:0]};
            wire        low_carry  = low_sum[20];
            wire [35:0] sum_high   = sum_row[55:20];
            wire [35:0] carry_high = carry_row[55:20];

            wire [35:0] next_majority = (sum_high & carry_high) | (sum_high & next_point) |
                                        (carry_high & next_point);

            assign new_delta[36*c +: 36] = sum_high + carry_high + {35'd0, low_carry};
            assign new_next[36*c +: 36]  = (sum_high ^ carry_high ^ next_point) +
                                           {next_majority[34:0], 1'b0} + {35'd0, low_carry};
        end
    endgenerate

endmodule
