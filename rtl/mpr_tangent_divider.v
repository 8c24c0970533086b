// ============================================================================
// mpr_tangent_divider.v
// Pipelined restoring divider for both beam tangents
// ============================================================================

module mpr_tangent_divider (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [5:0]  stage_enable,
    input  wire [23:0] numerator_x,
    input  wire [23:0] numerator_y,
    input  wire [22:0] divisor,
    output wire [14:0] quotient_x,
    output wire [14:0] quotient_y
);

    // ------------------------------------------------------------------------
    // Restoring steps
    // ------------------------------------------------------------------------

    // The quotient of numerator * 4096 / divisor needs only 15 bits, because the
    // mapper takes any pixel with numerator >= 8 * divisor as outside. The
    // remainder then starts as numerator >> 3 and stays below the divisor.
    function [37:0] divide_steps;
        input [22:0] remainder_in;
        input [14:0] quotient_in;
        input [2:0]  feed;
        input [22:0] divisor_value;
        input integer steps;
        reg   [22:0] remainder;
        reg   [14:0] quotient;
        reg   [23:0] shifted;
        reg   [24:0] difference;
        integer      step;
        begin
            remainder = remainder_in;
            quotient  = quotient_in;
            for (step = 0; step < 3; step = step + 1) begin
                if (step < steps) begin
                    shifted    = {remainder, feed[2 - step]};
                    difference = {1'b0, shifted} - {2'b00, divisor_value};
                    if (difference[24]) begin
                        remainder = shifted[22:0];
                        quotient  = {quotient[13:0], 1'b0};
                    end else begin
                        remainder = difference[22:0];
                        quotient  = {quotient[13:0], 1'b1};
                    end
                end
            end
            divide_steps = {remainder, quotient};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------

    // Bits per stage: 3, 3, 3, 2, 2, 2
    genvar stage;
    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : stage_block
            localparam STEPS       = (stage < 3) ? 3 : 2;
            localparam DONE_BEFORE = (stage < 3) ? 3 * stage : 9 + 2 * (stage - 3);
            localparam DONE_AFTER  = DONE_BEFORE + STEPS;

            wire        stage_clk;
            wire [22:0] divisor_in;
            wire [22:0] remainder_x_in;
            wire [22:0] remainder_y_in;
            wire [14:0] quotient_x_in;
            wire [14:0] quotient_y_in;
            wire [2:0]  feed_x;
            wire [2:0]  feed_y;
            wire [37:0] result_x;
            wire [37:0] result_y;

            reg  [DONE_AFTER-1:0] quotient_x_q;
            reg  [DONE_AFTER-1:0] quotient_y_q;

            mpr_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            // Stage inputs
            if (stage == 0) begin : first
                assign divisor_in     = divisor;
                assign remainder_x_in = {2'b00, numerator_x[23:3]};
                assign remainder_y_in = {2'b00, numerator_y[23:3]};
                assign quotient_x_in  = 15'd0;
                assign quotient_y_in  = 15'd0;
                assign feed_x         = numerator_x[2:0];
                assign feed_y         = numerator_y[2:0];
            end else begin : later
                assign divisor_in     = stage_block[stage-1].carry.divisor_q;
                assign remainder_x_in = stage_block[stage-1].carry.remainder_x_q;
                assign remainder_y_in = stage_block[stage-1].carry.remainder_y_q;
                assign quotient_x_in  = {{(15 - DONE_BEFORE){1'b0}}, stage_block[stage-1].quotient_x_q};
                assign quotient_y_in  = {{(15 - DONE_BEFORE){1'b0}}, stage_block[stage-1].quotient_y_q};
                assign feed_x         = 3'b000;
                assign feed_y         = 3'b000;
            end

            assign result_x = divide_steps(remainder_x_in, quotient_x_in, feed_x, divisor_in, STEPS);
            assign result_y = divide_steps(remainder_y_in, quotient_y_in, feed_y, divisor_in, STEPS);

            always @(posedge stage_clk) begin
                quotient_x_q <= result_x[DONE_AFTER-1:0];
                quotient_y_q <= result_y[DONE_AFTER-1:0];
            end

            // Remainder and divisor go on to the next stage only
            if (stage < 5) begin : carry
                reg [22:0] divisor_q;
                reg [22:0] remainder_x_q;
                reg [22:0] remainder_y_q;

                always @(posedge stage_clk) begin
                    divisor_q     <= divisor_in;
                    remainder_x_q <= result_x[37:15];
                    remainder_y_q <= result_y[37:15];
                end
            end
        end
    endgenerate

    assign quotient_x = stage_block[5].quotient_x_q;
    assign quotient_y = stage_block[5].quotient_y_q;

endmodule
