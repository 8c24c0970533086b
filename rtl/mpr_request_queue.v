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
    localparam [4:0] LAST_SLOT  = SLOTS - 1;

    reg  [4:0]       count;
    reg  [4:0]       write_slot;
    reg  [4:0]       read_slot;
    reg  [WIDTH-1:0] head_q;
    reg  [WIDTH-1:0] next_q;
    wire [SLOTS*WIDTH-1:0] slots;
    wire [32*WIDTH-1:0]    slots_padded = {{(32-SLOTS)*WIDTH{1'b0}}, slots};

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    wire       push        = map_valid & (map_plane == PLANE);
    wire [4:0] count_after = count - {4'd0, pop};
    wire       next_valid  = (count > 5'd1);
    wire       array_used  = (count > 5'd2);
    wire       array_write = push & (count_after > 5'd1);
    wire       array_read  = pop & array_used;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 5'd0;
            write_slot <= 5'd0;
            read_slot  <= 5'd0;
        end else begin
            count <= count_after + {4'd0, push};
            if (array_write) begin
                write_slot <= (write_slot == LAST_SLOT) ? 5'd0 : write_slot + 5'd1;
            end
            if (array_read) begin
                read_slot <= (read_slot == LAST_SLOT) ? 5'd0 : read_slot + 5'd1;
            end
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
        head_q <= next_valid ? next_q : map_entry;
    end

    always @(posedge next_clk) begin
        next_q <= array_used ? slots_padded[read_slot*WIDTH +: WIDTH] : map_entry;
    end

    // ------------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
            reg  [WIDTH-1:0] data;
            wire             slot_clk;

            mpr_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (array_write & (write_slot == index)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= map_entry;
            end

            assign slots[index*WIDTH +: WIDTH] = data;
        end
    endgenerate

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
