// ============================================================================
// mpr_beam_in.v
// Beam input skid register
// ============================================================================

module mpr_beam_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        beam_valid,
    output wire        beam_ready,
    input  wire [31:0] beam_data,
    input  wire        beam_first,
    output wire        beat_valid,
    output wire [31:0] beat_data,
    output wire        beat_first,
    input  wire        beat_take
);

    // ------------------------------------------------------------------------
    // Two-slot control
    // ------------------------------------------------------------------------

    reg        ready_q;
    reg  [1:0] count;
    reg        write_slot;
    reg        read_slot;

    wire       push       = beam_valid & ready_q;
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, beat_take};

    // Ready is a flop, so it must already allow for a beat taken in this cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q    <= 1'b0;
            count      <= 2'd0;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
        end else begin
            ready_q <= (count_next != 2'd2);
            count   <= count_next;
            if (push) begin
                write_slot <= ~write_slot;
            end
            if (beat_take) begin
                read_slot <= ~read_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slots, loaded straight from the pins
    // ------------------------------------------------------------------------

    reg  [32:0] slot0;
    reg  [32:0] slot1;
    wire        slot0_clk;
    wire        slot1_clk;

    mpr_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (push & ~write_slot),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    mpr_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (push & write_slot),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= {beam_first, beam_data};
    end

    always @(posedge slot1_clk) begin
        slot1 <= {beam_first, beam_data};
    end

    assign beam_ready              = ready_q;
    assign beat_valid              = (count != 2'd0);
    assign {beat_first, beat_data} = read_slot ? slot1 : slot0;

endmodule
