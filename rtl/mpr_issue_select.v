// ============================================================================
// mpr_issue_select.v
// Round-robin issue of walker pixels with queue credits
// ============================================================================

module mpr_issue_select #(
    parameter QUEUE_ENTRIES = 17
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        request0,
    input  wire [23:0] pixel0_x,
    input  wire [23:0] pixel0_y,
    input  wire [23:0] pixel0_z,
    input  wire        pixel0_line_last,
    input  wire        pixel0_frame_first,
    input  wire        pixel0_frame_last,
    input  wire        request1,
    input  wire [23:0] pixel1_x,
    input  wire [23:0] pixel1_y,
    input  wire [23:0] pixel1_z,
    input  wire        pixel1_line_last,
    input  wire        pixel1_frame_first,
    input  wire        pixel1_frame_last,
    input  wire        pop0,
    input  wire        pop1,
    output wire        issue_grant0,
    output wire        issue_grant1,
    output wire        issue_valid,
    output wire        issue_plane,
    output wire [23:0] issue_x,
    output wire [23:0] issue_y,
    output wire [23:0] issue_z,
    output wire        issue_line_last,
    output wire        issue_frame_first,
    output wire        issue_frame_last
);

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // A credit is a queue slot not yet promised to a pixel in the mapper, so the mapper never stalls
    function integer bits_for;
        input integer value;
        begin
            bits_for = 1;
            while ((1 << bits_for) <= value) begin
                bits_for = bits_for + 1;
            end
        end
    endfunction

    // A count never exceeds the queue's entries, 13 at the lowest depth
    localparam CREDIT_BITS = bits_for(QUEUE_ENTRIES);

    localparam [CREDIT_BITS-1:0] FULL_CREDIT = QUEUE_ENTRIES;

    reg  [CREDIT_BITS-1:0] credit0;
    reg  [CREDIT_BITS-1:0] credit1;
    reg                    last_plane;

    wire eligible0 = request0 & (credit0 != {CREDIT_BITS{1'b0}});
    wire eligible1 = request1 & (credit1 != {CREDIT_BITS{1'b0}});
    wire pick1     = eligible1 & (~eligible0 | ~last_plane);
    wire pick0     = eligible0 & ~pick1;
    wire pick      = pick0 | pick1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit0    <= FULL_CREDIT;
            credit1    <= FULL_CREDIT;
            last_plane <= 1'b0;
        end else begin
            credit0 <= credit0 - {{(CREDIT_BITS-1){1'b0}}, pick0} + {{(CREDIT_BITS-1){1'b0}}, pop0};
            credit1 <= credit1 - {{(CREDIT_BITS-1){1'b0}}, pick1} + {{(CREDIT_BITS-1){1'b0}}, pop1};
            if (pick) begin
                last_plane <= pick1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    reg        valid_q;
    reg        plane_q;
    reg [23:0] x_q;
    reg [23:0] y_q;
    reg [23:0] z_q;
    reg        line_last_q;
    reg        frame_first_q;
    reg        frame_last_q;
    wire       issue_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= pick;
        end
    end

    mpr_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (pick),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        plane_q       <= pick1;
        x_q           <= pick1 ? pixel1_x : pixel0_x;
        y_q           <= pick1 ? pixel1_y : pixel0_y;
        z_q           <= pick1 ? pixel1_z : pixel0_z;
        line_last_q   <= pick1 ? pixel1_line_last : pixel0_line_last;
        frame_first_q <= pick1 ? pixel1_frame_first : pixel0_frame_first;
        frame_last_q  <= pick1 ? pixel1_frame_last : pixel0_frame_last;
    end

    assign issue_grant0      = pick0;
    assign issue_grant1      = pick1;
    assign issue_valid       = valid_q;
    assign issue_plane       = plane_q;
    assign issue_x           = x_q;
    assign issue_y           = y_q;
    assign issue_z           = z_q;
    assign issue_line_last   = line_last_q;
    assign issue_frame_first = frame_first_q;
    assign issue_frame_last  = frame_last_q;

endmodule
