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

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_axis

            wire        [35:0] axis_delta = delta[36*c +: 36];
            wire        [35:0] axis_next  = {next_select[c] ? next1[36*c + 12 +: 24] : next0[36*c + 12 +: 24],
                                             select ? next1[36*c +: 12] : next0[36*c +: 12]};
            wire signed [47:0] bend       = $signed({1'b0, curvature}) * $signed(axis_next[35:12]);
            wire        [35:0] bend_cut   = {{8{bend[47]}}, bend[47:20]};

            // N + D is formed beside the multiplier, so that only one
            // subtraction follows it on the way back to the next point
            wire        [35:0] straight   = axis_next + axis_delta;

            assign new_delta[36*c +: 36] = axis_delta - bend_cut;
            assign new_next[36*c +: 36]  = straight - bend_cut;

        end
    endgenerate

endmodule
