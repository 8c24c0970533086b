// ============================================================================
// mpr_arbiter.v
// Plane grant, residency compare and bank addresses
// ============================================================================

module mpr_arbiter #(
    parameter WIDTH = 71
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             head0_valid,
    input  wire [WIDTH-1:0] head0_entry,
    input  wire             head1_valid,
    input  wire [WIDTH-1:0] head1_entry,
    input  wire [19:0]      beats_written,
    input  wire             volume_closed,
    input  wire             credit_return0,
    input  wire             credit_return1,
    input  wire [1:0]       frame_starting,
    input  wire             map_valid,
    input  wire             map_plane,
    input  wire [10:0]      map_h,
    output wire             pop0,
    output wire             pop1,
    output wire             read_valid,
    output wire [71:0]      read_word,
    output wire             grant_valid,
    output wire             pipe_valid,
    output wire             pipe_zero,
    output wire             pipe_e0,
    output wire             pipe_a0,
    output wire             pipe_r0,
    output wire [26:0]      pipe_sideband,
    output wire [10:0]      anchor0,
    output wire [10:0]      anchor1,
    output wire [1:0]       frame_active
);

    // ------------------------------------------------------------------------
    // Head fields
    // ------------------------------------------------------------------------

    wire [3:0]  head0_a           = head0_entry[3:0];
    wire [3:0]  head0_e           = head0_entry[7:4];
    wire [3:0]  head0_r           = head0_entry[11:8];
    wire [23:0] head0_weights     = head0_entry[35:12];
    wire [19:0] head0_need        = head0_entry[55:36];
    wire [10:0] head0_h           = head0_entry[66:56];
    wire        head0_no_read     = head0_entry[67];
    wire        head0_line_last   = head0_entry[68];
    wire        head0_frame_first = head0_entry[69];
    wire        head0_frame_last  = head0_entry[70];

    wire [3:0]  head1_a           = head1_entry[3:0];
    wire [3:0]  head1_e           = head1_entry[7:4];
    wire [3:0]  head1_r           = head1_entry[11:8];
    wire [23:0] head1_weights     = head1_entry[35:12];
    wire [19:0] head1_need        = head1_entry[55:36];
    wire [10:0] head1_h           = head1_entry[66:56];
    wire        head1_no_read     = head1_entry[67];
    wire        head1_line_last   = head1_entry[68];
    wire        head1_frame_first = head1_entry[69];
    wire        head1_frame_last  = head1_entry[70];

    // ------------------------------------------------------------------------
    // Output FIFO credits
    // ------------------------------------------------------------------------

    reg  [4:0] out_credit0;
    reg  [4:0] out_credit1;
    reg        last_plane;

    // ------------------------------------------------------------------------
    // Grant decision
    // ------------------------------------------------------------------------

    // After an early close, a pixel whose beats never came is granted at once and leaves as 0
    wire written0  = head0_need < beats_written;
    wire written1  = head1_need < beats_written;
    wire zero0     = head0_no_read | ~written0;
    wire zero1     = head1_no_read | ~written1;
    wire ready0    = head0_valid & (head0_no_read | written0 | volume_closed) & (out_credit0 != 5'd0);
    wire ready1    = head1_valid & (head1_no_read | written1 | volume_closed) & (out_credit1 != 5'd0);
    wire pick1     = ready1 & (~ready0 | ~last_plane);
    wire pick0     = ready0 & ~pick1;
    wire grant     = pick0 | pick1;

    wire        grant_zero        = pick1 ? zero1 : zero0;
    wire        grant_a0          = pick1 ? head1_a[0] : head0_a[0];
    wire        grant_e0          = pick1 ? head1_e[0] : head0_e[0];
    wire        grant_r0          = pick1 ? head1_r[0] : head0_r[0];
    wire [23:0] grant_weights     = pick1 ? head1_weights : head0_weights;
    wire [10:0] grant_h           = pick1 ? head1_h : head0_h;
    wire        grant_line_last   = pick1 ? head1_line_last : head0_line_last;
    wire        grant_frame_first = pick1 ? head1_frame_first : head0_frame_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_credit0 <= 5'd16;
            out_credit1 <= 5'd16;
            last_plane  <= 1'b0;
        end else begin
            out_credit0 <= out_credit0 - {4'd0, pick0} + {4'd0, credit_return0};
            out_credit1 <= out_credit1 - {4'd0, pick1} + {4'd0, credit_return1};
            if (grant) begin
                last_plane <= pick1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank words
    // ------------------------------------------------------------------------

    // Bank {pe, pa, pr} reads beam e + (e0 != pe), a + (a0 != pa) and sample r + (r0 != pr)
    function [8:0] bank_word;
        input [3:0]  a;
        input [3:0]  e;
        input [3:0]  r;
        input [2:0]  bank;
        reg   [2:0]  e_word;
        reg   [2:0]  a_word;
        reg   [2:0]  r_word;
        begin
            e_word    = e[3:1] + {2'b00, e[0] & ~bank[2]};
            a_word    = a[3:1] + {2'b00, a[0] & ~bank[1]};
            r_word    = r[3:1] + {2'b00, r[0] & ~bank[0]};
            bank_word = {e_word, a_word, r_word};
        end
    endfunction

    // Both heads' words are formed ahead of the pick, which then only selects
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_word
            localparam [2:0] INDEX = bank;
            wire [8:0] word0 = bank_word(head0_a, head0_e, head0_r, INDEX);
            wire [8:0] word1 = bank_word(head1_a, head1_e, head1_r, INDEX);
            assign read_word[9*bank +: 9] = pick1 ? word1 : word0;
        end
    endgenerate

    assign read_valid = grant & ~grant_zero;
    assign pop0       = pick0;
    assign pop1       = pick1;

    // ------------------------------------------------------------------------
    // Sideband stages (edges 1 to 3)
    // ------------------------------------------------------------------------

    reg         stage1_valid;
    reg         stage2_valid;
    reg         stage3_valid;
    reg  [10:0] stage1_h;
    reg  [30:0] stage1_side;
    reg  [30:0] stage2_side;
    reg  [30:0] stage3_side;
    wire        stage1_clk;
    wire        stage2_clk;
    wire        stage3_clk;

    // Side word: weights, plane, line_last, frame_first, zero, e0, a0, r0
    wire [30:0] grant_side = {grant_r0, grant_a0, grant_e0, grant_zero,
                              grant_frame_first, grant_line_last, pick1, grant_weights};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= grant;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    mpr_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (grant),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    mpr_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    mpr_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_side <= grant_side;
        stage1_h    <= grant_h;
    end

    always @(posedge stage2_clk) begin
        stage2_side <= stage1_side;
    end

    always @(posedge stage3_clk) begin
        stage3_side <= stage2_side;
    end

    assign grant_valid   = stage1_valid;
    assign pipe_valid    = stage3_valid;
    assign pipe_sideband = stage3_side[26:0];
    assign pipe_zero     = stage3_side[27];
    assign pipe_e0       = stage3_side[28];
    assign pipe_a0       = stage3_side[29];
    assign pipe_r0       = stage3_side[30];

    // ------------------------------------------------------------------------
    // Frames in progress
    // ------------------------------------------------------------------------

    reg [1:0] frame_active_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active_q <= 2'b00;
        end else begin
            if (frame_starting[0]) begin
                frame_active_q[0] <= 1'b1;
            end else if (pick0 & head0_frame_last) begin
                frame_active_q[0] <= 1'b0;
            end
            if (frame_starting[1]) begin
                frame_active_q[1] <= 1'b1;
            end else if (pick1 & head1_frame_last) begin
                frame_active_q[1] <= 1'b0;
            end
        end
    end

    assign frame_active = frame_active_q;

    // ------------------------------------------------------------------------
    // Anchors
    // ------------------------------------------------------------------------

    // The H of the latest mapped pixel restarts at 0 with each frame, so that a new frame never
    // inherits the last frame's high anchor before its first pixel is mapped
    reg  [10:0] mapped_h0;
    reg  [10:0] mapped_h1;
    reg  [10:0] anchor0_q;
    reg  [10:0] anchor1_q;

    wire stage1_plane = stage1_side[24];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mapped_h0 <= 11'd0;
            mapped_h1 <= 11'd0;
            anchor0_q <= 11'd0;
            anchor1_q <= 11'd0;
        end else begin
            if (frame_starting[0]) begin
                mapped_h0 <= 11'd0;
            end else if (map_valid & ~map_plane) begin
                mapped_h0 <= map_h;
            end
            if (frame_starting[1]) begin
                mapped_h1 <= 11'd0;
            end else if (map_valid & map_plane) begin
                mapped_h1 <= map_h;
            end

            // Oldest unread pixel first: one granted but not yet read, then the queue head
            if (stage1_valid & ~stage1_plane) begin
                anchor0_q <= stage1_h;
            end else if (head0_valid) begin
                anchor0_q <= head0_h;
            end else begin
                anchor0_q <= mapped_h0;
            end
            if (stage1_valid & stage1_plane) begin
                anchor1_q <= stage1_h;
            end else if (head1_valid) begin
                anchor1_q <= head1_h;
            end else begin
                anchor1_q <= mapped_h1;
            end
        end
    end

    assign anchor0 = anchor0_q;
    assign anchor1 = anchor1_q;

endmodule
