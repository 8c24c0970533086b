// ============================================================================
// mpr_range_sqrt.v
// Pipelined sum of squares and integer square root
// ============================================================================

module mpr_range_sqrt (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [7:0]  stage_enable,
    input  wire [23:0] magnitude_x,
    input  wire [23:0] magnitude_y,
    input  wire [22:0] magnitude_z,
    output wire [11:0] range_index,
    output wire [7:0]  range_weight
);

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    // A magnitude is at most 2^23, so its square fits 47 bits. Bit 1 of any
    // square is zero and is not stored.
    wire [46:0] product_x;
    wire [46:0] product_y;
    wire [45:0] product_z;
    wire        square_clk;
    reg  [46:2] square_x_high;
    reg  [46:2] square_y_high;
    reg  [45:2] square_z_high;
    reg         square_x_low;
    reg         square_y_low;
    reg         square_z_low;

    assign product_x = magnitude_x * magnitude_x;
    assign product_y = magnitude_y * magnitude_y;
    assign product_z = magnitude_z * magnitude_z;

    mpr_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (stage_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always @(posedge square_clk) begin
        square_x_high <= product_x[46:2];
        square_y_high <= product_y[46:2];
        square_z_high <= product_z[45:2];
        square_x_low  <= product_x[0];
        square_y_low  <= product_y[0];
        square_z_low  <= product_z[0];
    end

    // ------------------------------------------------------------------------
    // Sum of squares
    // ------------------------------------------------------------------------

    // One coordinate unit is two range samples, so the radicand is the sum
    // over 2^6. The sum stays below 3 * 2^46, and a radicand of 2^40 or more
    // (range 4096 and beyond) saturates to a root of all ones, which is
    // always outside.
    wire        sum_clk;
    wire [47:0] sum_of_squares;
    reg  [39:0] radicand;

    mpr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (stage_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    assign sum_of_squares = {1'b0, square_x_high, 1'b0, square_x_low} +
                            {1'b0, square_y_high, 1'b0, square_y_low} +
                            {2'b00, square_z_high, 1'b0, square_z_low};

    always @(posedge sum_clk) begin
        radicand <= (|sum_of_squares[47:46]) ? {40{1'b1}} : sum_of_squares[45:6];
    end

    // ------------------------------------------------------------------------
    // Root steps
    // ------------------------------------------------------------------------

    // One restoring step per root bit. The remainder never exceeds twice the
    // root, so it is one bit wider than the root found so far.
    function [41:0] root_steps;
        input [21:0] remainder_in;
        input [19:0] root_in;
        input [7:0]  feed;
        input integer steps;
        reg   [21:0] remainder;
        reg   [19:0] partial_root;
        reg   [23:0] shifted;
        reg   [23:0] trial;
        reg   [24:0] difference;
        integer      step;
        begin
            remainder    = remainder_in;
            partial_root = root_in;
            for (step = 0; step < 4; step = step + 1) begin
                if (step < steps) begin
                    shifted    = {remainder, feed[7 - 2 * step], feed[6 - 2 * step]};
                    trial      = {2'b00, partial_root, 2'b01};
                    difference = {1'b0, shifted} - {1'b0, trial};
                    if (difference[24]) begin
                        remainder    = shifted[21:0];
                        partial_root = {partial_root[18:0], 1'b0};
                    end else begin
                        remainder    = difference[21:0];
                        partial_root = {partial_root[18:0], 1'b1};
                    end
                end
            end
            root_steps = {remainder, partial_root};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Root stages
    // ------------------------------------------------------------------------

    // Bits per stage: 4, 4, 3, 3, 3, 3. The last stage keeps only the weight.
    genvar stage;
    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : stage_block
            localparam STEPS       = (stage < 2) ? 4 : 3;
            localparam DONE_BEFORE = (stage < 2) ? 4 * stage : 8 + 3 * (stage - 2);
            localparam DONE_AFTER  = DONE_BEFORE + STEPS;
            localparam LEFT_BEFORE = 40 - 2 * DONE_BEFORE;
            localparam LEFT_AFTER  = 40 - 2 * DONE_AFTER;
            localparam KEPT        = (stage == 5) ? 8 : DONE_AFTER;

            wire                   stage_clk;
            wire [21:0]            remainder_in;
            wire [19:0]            root_in;
            wire [LEFT_BEFORE-1:0] radicand_in;
            wire [7:0]             feed;
            wire [41:0]            result;
            reg  [KEPT-1:0]        root_q;

            mpr_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[stage + 2]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            // Stage inputs
            if (stage == 0) begin : first
                assign remainder_in = 22'd0;
                assign root_in      = 20'd0;
                assign radicand_in  = radicand;
            end else begin : later
                assign remainder_in = {{(21 - DONE_BEFORE){1'b0}}, stage_block[stage-1].carry.remainder_q};
                assign root_in      = {{(20 - DONE_BEFORE){1'b0}}, stage_block[stage-1].root_q};
                assign radicand_in  = stage_block[stage-1].carry.radicand_q;
            end

            if (STEPS == 4) begin : feed_four
                assign feed = radicand_in[LEFT_BEFORE-1 -: 8];
            end else begin : feed_three
                assign feed = {radicand_in[LEFT_BEFORE-1 -: 6], 2'b00};
            end

            assign result = root_steps(remainder_in, root_in, feed, STEPS);

            always @(posedge stage_clk) begin
                root_q <= result[KEPT-1:0];
            end

            // Remainder and unused radicand bits go on to the next stage only
            if (stage < 5) begin : carry
                reg [DONE_AFTER:0]   remainder_q;
                reg [LEFT_AFTER-1:0] radicand_q;

                always @(posedge stage_clk) begin
                    remainder_q <= result[20 + DONE_AFTER:20];
                    radicand_q  <= radicand_in[LEFT_AFTER-1:0];
                end
            end
        end
    endgenerate

    // The index is taken from the fifth stage, which holds it anyway for the
    // last trial, and so comes one edge after the fourth stage finds it
    assign range_index  = stage_block[4].root_q[16:5];
    assign range_weight = stage_block[5].root_q;

endmodule
