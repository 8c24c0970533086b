// ============================================================================
// mpr_window_writer.v
// Beat counters, bank writes and volume framing
// ============================================================================

module mpr_window_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        beat_valid,
    input  wire [31:0] beat_data,
    input  wire        beat_first,
    output wire        beat_take,
    input  wire [12:0] range_samples,
    input  wire [1:0]  frame_active,
    input  wire [10:0] anchor0,
    input  wire [10:0] anchor1,
    output wire [7:0]  write_valid,
    output wire [8:0]  write_word,
    output wire [31:0] write_data,
    output wire [19:0] beats_written,
    output wire        volume_closed,
    output wire [12:0] volume_range,
    output wire        volume_start,
    output wire        framing_error
);

    localparam BETWEEN = 2'd0;
    localparam FILLING = 2'd1;
    localparam DRAINING = 2'd2;

    reg  [1:0]  state;
    reg  [19:0] beats_accepted;
    reg  [19:0] beats_written_q;
    reg  [19:0] last_beat;
    reg  [12:0] volume_range_q;
    reg         write_pending;
    reg         expect_first;
    reg         volume_start_q;
    reg         framing_error_q;
    reg         closed_q;

    // ------------------------------------------------------------------------
    // Window limit
    // ------------------------------------------------------------------------

    // A beat of pair p is taken only while p <= anchor + 2 for every plane with a frame in progress
    wire [11:0] pair         = {1'b0, beats_accepted[18:8]};
    wire        window_open0 = ~frame_active[0] | (pair <= {1'b0, anchor0} + 12'd2);
    wire        window_open1 = ~frame_active[1] | (pair <= {1'b0, anchor1} + 12'd2);

    // ------------------------------------------------------------------------
    // Beat decisions
    // ------------------------------------------------------------------------

    wire filling         = (state == FILLING);
    wire between         = (state == BETWEEN);
    wire take_volume     = filling & beat_valid & ~beat_first & window_open0 & window_open1;
    wire misplaced_first = filling & beat_valid & beat_first;
    wire take_between    = between & beat_valid;
    wire start           = take_between & beat_first;
    wire missing_first   = take_between & ~beat_first & expect_first;
    wire last_taken      = take_volume & (beats_accepted == last_beat);
    wire drain_done      = (state == DRAINING) & (frame_active == 2'b00);
    wire write_beat      = take_volume | start;

    assign beat_take = take_volume | take_between;

    // ------------------------------------------------------------------------
    // Volume state
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= BETWEEN;
            write_pending   <= 1'b0;
            expect_first    <= 1'b0;
            volume_start_q  <= 1'b0;
            framing_error_q <= 1'b0;
            closed_q        <= 1'b0;
        end else begin
            write_pending   <= write_beat;
            volume_start_q  <= start;
            framing_error_q <= misplaced_first | missing_first;
            if (start) begin
                state <= FILLING;
            end else if (misplaced_first | last_taken) begin
                state <= DRAINING;
            end else if (drain_done) begin
                state <= BETWEEN;
            end
            // The close takes effect with the last write, which lands on the same edge
            if (misplaced_first) begin
                closed_q <= 1'b1;
            end else if (drain_done) begin
                closed_q <= 1'b0;
            end
            if (drain_done) begin
                expect_first <= 1'b1;
            end else if (take_between) begin
                expect_first <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat counters
    // ------------------------------------------------------------------------

    wire accepted_clk;
    wire written_clk;
    wire volume_clk;

    // Gates of registers with a reset value stay open in reset, so that a reset that arrives
    // without an edge (a synchronizer already low) still loads them in simulation
    mpr_clock_gate u_accepted_gate (
        .clk         (clk),
        .enable      (write_beat | drain_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (accepted_clk)
    );

    // The counter is zero between volumes, so beat 0 is addressed without a select
    always @(posedge accepted_clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_accepted <= 20'd0;
        end else if (drain_done) begin
            beats_accepted <= 20'd0;
        end else begin
            beats_accepted <= beats_accepted + 20'd1;
        end
    end

    mpr_clock_gate u_written_gate (
        .clk         (clk),
        .enable      (write_pending | drain_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (written_clk)
    );

    always @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_written_q <= 20'd0;
        end else if (drain_done) begin
            beats_written_q <= 20'd0;
        end else begin
            beats_written_q <= beats_written_q + 20'd1;
        end
    end

    mpr_clock_gate u_volume_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (volume_clk)
    );

    always @(posedge volume_clk or negedge rst_n) begin
        if (!rst_n) begin
            volume_range_q <= 13'd16;
            last_beat      <= 20'd2047;
        end else begin
            volume_range_q <= range_samples;
            last_beat      <= {range_samples, 7'd0} - 20'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------------

    // Beat n = 256k + 16e + a goes to banks {e0, a0, s0} at word {e[3:1], a[3:1], k mod 8}
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_select
            localparam [2:0] INDEX = bank;
            assign write_valid[bank] = write_beat
                                     & (beats_accepted[4] == INDEX[2])
                                     & (beats_accepted[0] == INDEX[1]);
        end
    endgenerate

    assign write_word    = {beats_accepted[7:5], beats_accepted[3:1], beats_accepted[10:8]};
    assign write_data    = beat_data;
    assign beats_written = beats_written_q;
    assign volume_closed = closed_q;
    assign volume_range  = volume_range_q;
    assign volume_start  = volume_start_q;
    assign framing_error = framing_error_q;

endmodule
