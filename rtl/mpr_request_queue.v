// ============================================================================
// mpr_request_queue.v
// Mapped pixel queue with head and next-head registers
// ============================================================================

module mpr_request_queue #(
    parameter QUEUE_ENTRIES = 17,
    parameter PLANE       = 0,
    parameter WIDTH       = 71
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             map_valid,
    input  wire             map_plane,
    input  wire [WIDTH-1:0] map_entry,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_entry
);

    // Head and next head are two of the QUEUE_ENTRIES places, the array holds the rest
    localparam SLOTS = QUEUE_ENTRIES - 2;
    localparam [4:0] FULL       = QUEUE_ENTRIES;

    // The array and the next head hold 12 bits fewer than an entry. For a pixel
    // that reads, a and e are at most 14 and r at most 4094, so need is
    // {(r + 1) >> 1, e + 1, a + 1} with bit 19 clear, and need[10:8] follows from
    // r[3:0]. The arbiter reads need for no other pixel. The field places follow
    // the entry that the top packs.
    localparam STORED = WIDTH - 12;

    function [STORED-1:0] pack;
        input [WIDTH-1:0] entry;
        begin
            pack = {entry[WIDTH-1:56], entry[54:47], entry[35:0]};
        end
    endfunction

    function [WIDTH-1:0] unpack;
        input [STORED-1:0] stored;
        reg   [3:0]        range_next;
        begin
            range_next = stored[11:8] + 4'd1;
            unpack     = {stored[STORED-1:44], 1'b0, stored[43:36], range_next[3:1],
                          stored[7:4] + 4'd1, stored[3:0] + 4'd1, stored[35:0]};
        end
    endfunction

    reg  [4:0]              count;
    reg  [WIDTH-1:0]        head_q;
    reg  [STORED-1:0]       next_q;
    reg  [SLOTS*STORED-1:0] slots;
    wire [32*STORED-1:0]    slots_padded = {{(32-SLOTS)*STORED{1'b0}}, slots};

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    wire       push        = map_valid & (map_plane == PLANE);
    wire [4:0] count_after = count - {4'd0, pop};
    wire       next_valid  = (count > 5'd1);
    wire       array_used  = (count > 5'd2);
    wire       array_write = push & (count_after > 5'd1);

    // The slots shift on every array write, so the entry drives slot 0 alone
    // and needs no write decode. The oldest slot is count - 3.
    wire [4:0] oldest      = count - 5'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 5'd0;
        end else begin
            count <= count_after + {4'd0, push};
        end
    end

    // ------------------------------------------------------------------------
    // Head and next head
    // ------------------------------------------------------------------------

    // Pop only opens the gates, the data selects come from the count, to keep the grant loop short
    wire head_load = pop | (push & (count == 5'd0));
    wire next_load = (pop & next_valid) | (push & (count == 5'd1));
    wire head_clk;
    wire next_clk;

    mpr_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    mpr_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge head_clk) begin
        head_q <= next_valid ? unpack(next_q) : map_entry;
    end

    always @(posedge next_clk) begin
        next_q <= array_used ? slots_padded[oldest*STORED +: STORED] : pack(map_entry);
    end

    // ------------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------------

    wire slot_clk;

    mpr_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (array_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        slots <= {slots[(SLOTS-1)*STORED-1:0], pack(map_entry)};
    end

    assign head_valid = (count != 5'd0);
    assign head_entry = head_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    queue_no_overflow: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(push && !pop && (count == FULL))
    );

    queue_no_underflow: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(pop && (count == 5'd0))
    );

endmodule
