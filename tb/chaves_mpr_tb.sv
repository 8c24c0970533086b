// ============================================================================
// chaves_mpr_tb.sv
// Self-checking top-level testbench against model cases
// ============================================================================

`timescale 1ns/1ps

module chaves_mpr_tb;

    // ------------------------------------------------------------------------
    // Case file limits and command codes
    // ------------------------------------------------------------------------

    localparam int MAX_COMMANDS = 16384;
    localparam int MAX_BEATS    = 1048576;
    localparam int MAX_PIXELS   = 65536;
    localparam int MAX_ERRORS   = 20;

    localparam int OP_END          = 'h00;
    localparam int OP_WRITE        = 'h01;
    localparam int OP_READ         = 'h02;
    localparam int OP_SEND         = 'h03;
    localparam int OP_SEND_ASYNC   = 'h04;
    localparam int OP_WAIT_PIXELS  = 'h05;
    localparam int OP_WAIT         = 'h06;
    localparam int OP_TREADY       = 'h07;
    localparam int OP_PACE         = 'h08;
    localparam int OP_CORE_RESET   = 'h09;
    localparam int OP_PORT_RESET   = 'h0A;
    localparam int OP_RESET_READ   = 'h0B;
    localparam int OP_LONE_RATE    = 'h0C;
    localparam int OP_LATENCY      = 'h0D;
    localparam int OP_WORKLOAD     = 'h0E;
    localparam int OP_HEADER       = 'h0F;
    localparam int OP_WATCHDOG     = 'h10;
    localparam int OP_CHECK_COUNT  = 'h11;
    localparam int OP_CHECK_VALID  = 'h12;
    localparam int OP_PATTERN      = 'h13;
    localparam int OP_UNEQUAL      = 'h14;
    localparam int OP_CHECK_BEATS  = 'h15;
    localparam int OP_TEST_MODE    = 'h16;
    localparam int OP_RESET_PULSE  = 'h17;
    localparam int OP_CHECK_LINES  = 'h18;

    localparam int READY_ALWAYS    = 0;
    localparam int READY_ALTERNATE = 1;
    localparam int READY_RANDOM    = 2;
    localparam int READY_HOLD      = 3;
    localparam int READY_UNTIL     = 4;

    // Landing entries let a lone plane take a grant every cycle
    localparam int LONE_RATE_MIN_X1000 = 995;

    // Cycles from the beat that completes a pixel's residency to its tvalid
    localparam int RESIDENCY_LATENCY_MAX = 20;

    // Register map
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [31:0] IDENTITY        = 32'h4D50_5202;
    localparam logic [11:0] PLANE_BASE      = 12'h100;
    localparam logic [11:0] LINES_OUT       = 12'h011;
    localparam logic [31:0] LINES_OUT_MASK  = 32'h0001_0FFF;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real clk_period_ns     = 8.51;
    real reg_clk_period_ns = 20.0;

    logic clk     = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // The register clock starts out of phase to keep the two domains apart
    initial begin
        #3.3;
        forever #(reg_clk_period_ns / 2.0) reg_clk = ~reg_clk;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        rst_n      = 1'b1;
    logic        reg_rst_n  = 1'b1;
    logic        beam_valid = 1'b0;
    wire         beam_ready;
    logic [31:0] beam_data  = 32'd0;
    logic        beam_first = 1'b0;
    wire         pix0_tvalid;
    logic        pix0_tready = 1'b0;
    wire  [15:0] pix0_tdata;
    wire         pix0_tlast;
    wire         pix0_tuser;
    wire         pix1_tvalid;
    logic        pix1_tready = 1'b0;
    wire  [15:0] pix1_tdata;
    wire         pix1_tlast;
    wire         pix1_tuser;
    logic        reg_req    = 1'b0;
    logic        reg_write  = 1'b0;
    logic [11:0] reg_addr   = 12'd0;
    logic [31:0] reg_wdata  = 32'd0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [7:0]  scan_in    = 8'd0;
    wire  [7:0]  scan_out;

    chaves_mpr dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .beam_valid  (beam_valid),
        .beam_ready  (beam_ready),
        .beam_data   (beam_data),
        .beam_first  (beam_first),
        .pix0_tvalid (pix0_tvalid),
        .pix1_tvalid (pix1_tvalid),
        .pix0_tready (pix0_tready),
        .pix1_tready (pix1_tready),
        .pix0_tdata  (pix0_tdata),
        .pix1_tdata  (pix1_tdata),
        .pix0_tlast  (pix0_tlast),
        .pix1_tlast  (pix1_tlast),
        .pix0_tuser  (pix0_tuser),
        .pix1_tuser  (pix1_tuser),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    logic [31:0] commands  [0:MAX_COMMANDS-1];
    logic [32:0] beats     [0:MAX_BEATS-1];
    logic [18:0] expected0 [0:MAX_PIXELS-1];
    logic [18:0] expected1 [0:MAX_PIXELS-1];

    string test_name;
    string case_dir;
    int    beat_total;
    int    pixel_total [2];
    int    errors      = 0;
    longint cycle      = 0;
    longint watchdog   = 1000000;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL %s: too many errors", test_name);
            $finish;
        end
    endtask

    function automatic logic [18:0] expected_word(input int plane, input int index);
        return (plane == 0) ? expected0[index] : expected1[index];
    endfunction

    // Same function as pattern_word in the case generator
    function automatic logic [32:0] pattern_beat(input logic [31:0] seed, input int index);
        logic [31:0] word;
        word = index * 32'h9E3779B1 + seed * 32'h85EBCA77;
        word = word ^ (word >> 16);
        word = word * 32'h7FEB352D;
        word = word ^ (word >> 15);
        return {index == 0, word};
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog) begin
            $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Beam input driver
    // ------------------------------------------------------------------------

    int beat_target  = 0;
    int beats_sent   = 0;
    int beam_percent = 100;
    longint last_beat_cycle = 0;

    always @(posedge clk) begin
        int next_index;
        next_index = beats_sent;
        if (beam_valid && beam_ready) begin
            next_index = beats_sent + 1;
            beats_sent <= next_index;
            last_beat_cycle <= cycle;
        end
        if (beam_valid && !beam_ready) begin
            beam_valid <= 1'b1;
        end else if (next_index < beat_target &&
                     (beam_percent >= 100 || $urandom_range(99) < beam_percent)) begin
            beam_valid <= 1'b1;
            beam_first <= beats[next_index][32];
            beam_data  <= beats[next_index][31:0];
        end else begin
            beam_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel stream checkers
    // ------------------------------------------------------------------------

    logic [1:0]  stream_valid;
    logic [1:0]  stream_last;
    logic [1:0]  stream_user;
    logic [15:0] stream_data [2];

    assign stream_valid   = {pix1_tvalid, pix0_tvalid};
    assign stream_last    = {pix1_tlast, pix0_tlast};
    assign stream_user    = {pix1_tuser, pix0_tuser};
    assign stream_data[0] = pix0_tdata;
    assign stream_data[1] = pix1_tdata;

    int          ready_mode    [2] = '{READY_ALWAYS, READY_ALWAYS};
    int          ready_percent [2] = '{100, 100};
    int          ready_until   [2] = '{0, 0};
    int          pixel_index   [2] = '{0, 0};
    logic        held          [2] = '{1'b0, 1'b0};
    logic [17:0] held_word     [2];
    int          reset_edges   = 0;

    // Cycles in which both planes are inside a frame, for the workload and
    // for the unequal planes
    logic        measure_workload = 1'b0;
    logic        measure_unequal  = 1'b0;
    logic        in_frame   [2]   = '{1'b0, 1'b0};
    longint      both_cycles      = 0;
    longint      both_pixels      = 0;
    longint      unequal_cycles   = 0;
    longint      unequal_pixels   = 0;

    always @(posedge clk) begin
        logic [1:0] handshake;
        logic       framed [2];
        logic [1:0] ready_now;
        ready_now = {pix1_tready, pix0_tready};

        if (!rst_n) begin
            reset_edges <= reset_edges + 1;
        end else begin
            reset_edges <= 0;
        end

        for (int p = 0; p < 2; p++) begin
            handshake[p] = stream_valid[p] && ready_now[p];
            framed[p]    = in_frame[p];

            // Core reset holds every stream and the beam input off
            if (!rst_n && reset_edges >= 2) begin
                if (stream_valid[p]) begin
                    fail($sformatf("plane %0d tvalid high during core reset", p));
                end
                held[p] = 1'b0;
                in_frame[p] = 1'b0;
            end

            // Held transfer keeps valid and payload
            if (rst_n && held[p]) begin
                if (!stream_valid[p]) begin
                    fail($sformatf("plane %0d tvalid dropped before tready", p));
                end else if ({stream_user[p], stream_last[p], stream_data[p]} != held_word[p]) begin
                    fail($sformatf("plane %0d payload changed before tready: %05h then %05h",
                                   p, held_word[p], {stream_user[p], stream_last[p], stream_data[p]}));
                end
            end
            held[p]      = rst_n && stream_valid[p] && !ready_now[p];
            held_word[p] = {stream_user[p], stream_last[p], stream_data[p]};

            // Compare with the model
            if (rst_n && handshake[p]) begin
                if (pixel_index[p] >= pixel_total[p]) begin
                    fail($sformatf("plane %0d pixel %0d beyond the %0d expected", p,
                                   pixel_index[p], pixel_total[p]));
                end else begin
                    logic [18:0] want;
                    want = expected_word(p, pixel_index[p]);
                    if (stream_last[p] !== want[16] || stream_user[p] !== want[17] ||
                        stream_data[p] !== want[15:0]) begin
                        fail($sformatf("plane %0d pixel %0d: expected data %04h last %0d user %0d, seen data %04h last %0d user %0d",
                                       p, pixel_index[p], want[15:0], want[16], want[17],
                                       stream_data[p], stream_last[p], stream_user[p]));
                    end
                    if (want[17]) begin
                        framed[p] = 1'b1;
                        in_frame[p] = 1'b1;
                    end
                    if (want[18]) begin
                        in_frame[p] = 1'b0;
                    end
                end
                pixel_index[p] = pixel_index[p] + 1;
            end
        end

        if (measure_workload && framed[0] && framed[1]) begin
            both_cycles = both_cycles + 1;
            both_pixels = both_pixels + handshake[0] + handshake[1];
        end
        if (measure_unequal && framed[0] && framed[1]) begin
            unequal_cycles = unequal_cycles + 1;
            unequal_pixels = unequal_pixels + handshake[0] + handshake[1];
        end

        if (!rst_n && reset_edges >= 2 && beam_ready) begin
            fail("beam_ready high during core reset");
        end

        // Ready patterns for the next cycle
        for (int p = 0; p < 2; p++) begin
            logic ready_next;
            case (ready_mode[p])
                READY_ALWAYS:    ready_next = 1'b1;
                READY_ALTERNATE: ready_next = !ready_now[p];
                READY_RANDOM:    ready_next = ($urandom_range(99) < ready_percent[p]);
                READY_UNTIL:     ready_next = (pixel_index[p] < ready_until[p]);
                default:         ready_next = 1'b0;
            endcase
            if (p == 0) begin
                pix0_tready <= ready_next;
            end else begin
                pix1_tready <= ready_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lines out monitor
    // ------------------------------------------------------------------------

    // Own count of each plane's lines, kept as LINES_OUT keeps it: the tuser
    // transfer starts the count and clears the waiting flag, every other
    // tlast transfer adds one. A core reset clears both at once, also a
    // pulse that no clk edge sees. The waiting flag is set from the case,
    // which knows where a frame has started; the monitor only clears it.
    logic [11:0] lines_seen    [2] = '{12'd0, 12'd0};
    logic        lines_waiting [2] = '{1'b0, 1'b0};

    // Values that a read may return, collected while the read is in flight
    int          lines_plane   = -1;
    logic [12:0] lines_window  [$];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 2; p++) begin
                lines_seen[p]    = 12'd0;
                lines_waiting[p] = 1'b0;
            end
            if (lines_plane >= 0 && lines_window[$] != 13'd0) begin
                lines_window.push_back(13'd0);
            end
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (stream_valid[p] && ((p == 0) ? pix0_tready : pix1_tready)) begin
                    if (stream_user[p]) begin
                        lines_seen[p]    = {11'd0, stream_last[p]};
                        lines_waiting[p] = 1'b0;
                    end else if (stream_last[p]) begin
                        lines_seen[p] = lines_seen[p] + 12'd1;
                    end
                    if (p == lines_plane && lines_window[$] != {lines_waiting[p], lines_seen[p]}) begin
                        lines_window.push_back({lines_waiting[p], lines_seen[p]});
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core reset release
    // ------------------------------------------------------------------------

    // The synchronizer lets the core go two clk edges after rst_n rises and
    // beam_ready rises at the edge after. Test mode takes rst_n straight to
    // the flops, so beam_ready rises at the first edge.
    localparam int CORE_RESET_STAGES = 2;
    localparam int RELEASE_WATCH     = 8;

    int core_release_edges = RELEASE_WATCH;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_release_edges <= 0;
        end else if (core_release_edges < RELEASE_WATCH) begin
            core_release_edges <= core_release_edges + 1;
        end
    end

    // Sampled between edges, after the edge's own updates
    always @(negedge clk) begin
        int ready_edge;
        ready_edge = test_mode ? 1 : CORE_RESET_STAGES + 1;
        if (rst_n && core_release_edges < ready_edge && beam_ready) begin
            fail($sformatf("beam_ready high at clk edge %0d after rst_n rose, before edge %0d (test_mode %0d)",
                           core_release_edges, ready_edge, test_mode));
        end
        if (rst_n && core_release_edges == ready_edge && !beam_ready) begin
            fail($sformatf("beam_ready still low at clk edge %0d after rst_n rose (test_mode %0d)",
                           ready_edge, test_mode));
        end
    end

    // ------------------------------------------------------------------------
    // Register port monitor
    // ------------------------------------------------------------------------

    // After reg_rst_n rises the synchronizer holds the fabric side for two
    // edges, the next edge takes a held request, and reg_ack rises three edges
    // after the take at the earliest
    localparam int PORT_RESET_STAGES  = 2;
    localparam int ACK_EDGES_MIN      = 3;
    localparam int ACK_EARLIEST_EDGE  = PORT_RESET_STAGES + 1 + ACK_EDGES_MIN;

    logic ack_before         = 1'b0;
    int   port_reset_edges   = 0;
    int   port_release_edges = 0;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            port_reset_edges   <= port_reset_edges + 1;
            port_release_edges <= 0;
            if (port_reset_edges >= 2 && reg_ack) begin
                fail("reg_ack high during register-port reset");
            end
        end else begin
            port_reset_edges <= 0;
            if (port_release_edges < ACK_EARLIEST_EDGE) begin
                port_release_edges <= port_release_edges + 1;
            end
            if (reg_ack && port_release_edges < ACK_EARLIEST_EDGE) begin
                fail($sformatf("reg_ack high after reg_clk edge %0d from the reg_rst_n release, before edge %0d",
                               port_release_edges, ACK_EARLIEST_EDGE));
            end
            if (reg_ack && !ack_before && !reg_req) begin
                fail("reg_ack rose without a request");
            end
        end
        ack_before <= reg_ack;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    localparam int REG_TIMEOUT = 400;

    // Set when a request must rise together with a register-port reset release
    logic access_at_release = 1'b0;

    task automatic register_access(input logic write, input logic [11:0] address,
                                   input logic [31:0] data, output logic [31:0] read_data);
        int waited;
        if (!access_at_release) begin
            @(posedge reg_clk);
            #1;
        end
        access_at_release = 1'b0;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;

        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (waited > REG_TIMEOUT) begin
                fail($sformatf("no reg_ack for address %03h", address));
                break;
            end
        end while (!reg_ack);
        read_data = reg_rdata;
        #1;
        reg_req = 1'b0;

        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
            if (waited > REG_TIMEOUT) begin
                fail($sformatf("reg_ack stuck high for address %03h", address));
                break;
            end
        end while (reg_ack);
    endtask

    // A read while the stream moves may return any count that the plane held
    // between the request and the acknowledge. With the stream held off, or
    // idle, that is exactly one value.
    task automatic check_lines(input int plane, input logic waiting);
        logic [11:0] address;
        logic [31:0] word;
        logic [12:0] seen;
        logic        found;
        string       allowed;

        address = PLANE_BASE * (plane + 1) + LINES_OUT;
        lines_waiting[plane] = waiting;
        lines_window.delete();
        lines_window.push_back({waiting, lines_seen[plane]});
        lines_plane = plane;
        register_access(1'b0, address, 32'd0, word);
        lines_plane = -1;

        seen    = {word[16], word[11:0]};
        found   = 1'b0;
        allowed = "";
        foreach (lines_window[index]) begin
            logic [12:0] held;
            held    = lines_window[index];
            found   = found | (held == seen);
            allowed = {allowed, $sformatf(" %05h", {3'd0, held[12], 4'd0, held[11:0]})};
        end
        if ((word & ~LINES_OUT_MASK) != 32'd0) begin
            fail($sformatf("read %03h: LINES_OUT %08h sets bits outside %08h", address, word,
                           LINES_OUT_MASK));
        end else if (!found) begin
            fail($sformatf("read %03h: LINES_OUT of plane %0d is %05h, the stream gave%s",
                           address, plane, word[19:0], allowed));
        end
    endtask

    // ------------------------------------------------------------------------
    // Waits
    // ------------------------------------------------------------------------

    task automatic wait_beats(input int count, input int timeout, input string what);
        int waited;
        waited = 0;
        while (beats_sent < count) begin
            @(posedge clk);
            waited++;
            if (waited > timeout) begin
                fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what,
                               beats_sent, count, timeout));
                break;
            end
        end
    endtask

    task automatic wait_pixels(input int count0, input int count1, input int timeout);
        int waited;
        waited = 0;
        while (pixel_index[0] < count0 || pixel_index[1] < count1) begin
            @(posedge clk);
            waited++;
            if (waited > timeout) begin
                fail($sformatf("pixels %0d/%0d and %0d/%0d after %0d cycles (beats taken %0d)",
                               pixel_index[0], count0, pixel_index[1], count1, timeout,
                               beats_sent));
                break;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Command sequence
    // ------------------------------------------------------------------------

    initial begin
        int          pc;
        int          op;
        int          a;
        int          b;
        int          c;
        logic [31:0] word;
        logic        done;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases";
        end
        $readmemh($sformatf("%s/%s.cmd", case_dir, test_name), commands);
        $readmemh($sformatf("%s/%s.beats", case_dir, test_name), beats);
        $readmemh($sformatf("%s/%s.pix0", case_dir, test_name), expected0);
        $readmemh($sformatf("%s/%s.pix1", case_dir, test_name), expected1);
        if (commands[0] !== OP_HEADER) begin
            $display("BENCH FAIL %s: no case file in %s", test_name, case_dir);
            $finish;
        end

        // Both resets fall after time zero so that their edges are seen
        #1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        repeat (8) @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        pc = 0;
        done = 1'b0;
        while (!done) begin
            op = commands[pc];
            a  = commands[pc + 1];
            b  = commands[pc + 2];
            c  = commands[pc + 3];
            pc += 4;
            case (op)
                OP_HEADER: begin
                    beat_total     = a;
                    pixel_total[0] = b;
                    pixel_total[1] = c;
                end

                OP_WATCHDOG: watchdog = a;

                OP_WRITE: register_access(1'b1, a[11:0], b, word);

                OP_READ: begin
                    register_access(1'b0, a[11:0], 32'd0, word);
                    if ((word & c) !== b) begin
                        fail($sformatf("read %03h: expected %08h under mask %08h, seen %08h",
                                       a[11:0], b, c, word));
                    end
                end

                OP_SEND: begin
                    beat_target = a;
                    wait_beats(a, b, "send");
                end

                OP_SEND_ASYNC: begin
                    beat_target = a;
                    wait_beats(b, c, "send");
                end

                OP_WAIT_PIXELS: wait_pixels(a, b, c);

                OP_WAIT: repeat (a) @(posedge clk);

                // The third word is a percent, or for READY_UNTIL the number of
                // pixels let through before the plane is held
                OP_TREADY: begin
                    ready_mode[a]    = b;
                    ready_percent[a] = c;
                    ready_until[a]   = c;
                end

                OP_PACE: beam_percent = a;

                OP_CHECK_COUNT: begin
                    if (pixel_index[0] != a || pixel_index[1] != b) begin
                        fail($sformatf("expected %0d and %0d pixels so far, seen %0d and %0d",
                                       a, b, pixel_index[0], pixel_index[1]));
                    end
                end

                OP_CORE_RESET: begin
                    @(posedge clk);
                    #1;
                    rst_n = 1'b0;
                    $display("core reset after %0d beats, pixels %0d and %0d of frames ending at %0d and %0d",
                             beats_sent, pixel_index[0], pixel_index[1], b, c);
                    pixel_index[0] = b;
                    pixel_index[1] = c;
                    repeat (a) @(posedge clk);
                    #1;
                    rst_n = 1'b1;
                end

                // rst_n low for 1 ns inside a clk high phase, so that no edge
                // sees it. In test mode the pulse bypasses the synchronizer,
                // so no edge sees it inside the core either, and the RTL's
                // assertions must still hold across it. The stream hold check
                // sees no reset here, so both streams must be ready.
                OP_RESET_PULSE: begin
                    @(posedge clk);
                    #1;
                    rst_n = 1'b0;
                    $display("core reset pulse in test_mode %0d after %0d beats, pixels %0d and %0d of frames ending at %0d and %0d",
                             test_mode, beats_sent, pixel_index[0], pixel_index[1], a, b);
                    pixel_index[0] = a;
                    pixel_index[1] = b;
                    #1;
                    rst_n = 1'b1;
                end

                OP_RESET_READ: begin
                    // A request raised during a core reset must wait for the core
                    int waited;
                    @(posedge clk);
                    #1;
                    rst_n = 1'b0;
                    repeat (4) @(posedge clk);
                    @(posedge reg_clk);
                    #1;
                    reg_write = 1'b0;
                    reg_addr  = b[11:0];
                    reg_req   = 1'b1;
                    repeat (a) begin
                        @(posedge clk);
                        if (reg_ack) begin
                            fail("register request answered during core reset");
                        end
                    end
                    #1;
                    rst_n = 1'b1;

                    waited = 0;
                    do begin
                        @(posedge reg_clk);
                        waited++;
                        if (waited > REG_TIMEOUT) begin
                            fail("no reg_ack after core reset");
                            break;
                        end
                    end while (!reg_ack);
                    if (reg_rdata != c) begin
                        fail($sformatf("read %03h across core reset: expected %08h, seen %08h",
                                       b[11:0], c, reg_rdata));
                    end
                    #1;
                    reg_req = 1'b0;
                    do @(posedge reg_clk); while (reg_ack);
                end

                OP_PORT_RESET: begin
                    @(posedge reg_clk);
                    #1;
                    reg_write = 1'b0;
                    reg_addr  = a[11:0];
                    reg_req   = 1'b1;
                    repeat (b) @(posedge reg_clk);
                    #1;
                    reg_rst_n = 1'b0;
                    reg_req   = 1'b0;
                    repeat (c) @(posedge reg_clk);
                    #1;
                    reg_rst_n = 1'b1;
                    access_at_release = 1'b1;
                end

                OP_LONE_RATE: begin
                    longint start_cycle;
                    int     start_index;
                    int     rate;
                    wait_pixels(pixel_index[0] + a, 0, c);
                    start_cycle = cycle;
                    start_index = pixel_index[0];
                    wait_pixels(b, 0, c);
                    rate = int'(longint'(pixel_index[0] - start_index) * 1000 /
                                (cycle - start_cycle));
                    $display("FIGURE lone_plane_pixels_per_cycle_x1000 %0d", rate);
                    if (rate < LONE_RATE_MIN_X1000) begin
                        fail($sformatf("lone plane rate %0d/1000 below %0d/1000", rate,
                                       LONE_RATE_MIN_X1000));
                    end
                end

                OP_LATENCY: begin
                    longint latency;
                    int     waited;
                    beat_target = a;
                    wait_beats(a, b, "latency");
                    waited = 0;
                    while (!pix0_tvalid) begin
                        @(posedge clk);
                        waited++;
                        if (waited > b) begin
                            break;
                        end
                    end
                    latency = cycle - last_beat_cycle;
                    $display("FIGURE residency_to_pixel_cycles %0d", latency);
                    if (!pix0_tvalid || latency > RESIDENCY_LATENCY_MAX) begin
                        fail($sformatf("pixel %0d cycles after the beat that completed its residency",
                                       latency));
                    end
                end

                // A held-off stream with pixels pending must present one without tready
                OP_CHECK_VALID: begin
                    logic ready_seen;
                    #1;
                    ready_seen = (a == 0) ? pix0_tready : pix1_tready;
                    if (ready_seen) begin
                        fail($sformatf("plane %0d tready high where the case holds it low", a));
                    end else if (!stream_valid[a]) begin
                        fail($sformatf("plane %0d tvalid low while held off with pixels pending (%0d of %0d sent)",
                                       a, pixel_index[a], pixel_total[a]));
                    end
                end

                OP_WORKLOAD: measure_workload = (a != 0);

                OP_PATTERN: begin
                    for (int index = 0; index < b; index++) begin
                        beats[a + index] = pattern_beat(c, index);
                    end
                end

                OP_UNEQUAL: begin
                    if (a != 0) begin
                        unequal_cycles  = 0;
                        unequal_pixels  = 0;
                        measure_unequal = 1'b1;
                    end else begin
                        int rate;
                        measure_unequal = 1'b0;
                        rate = (unequal_cycles == 0) ? 0 :
                               int'(unequal_pixels * 1000 / unequal_cycles);
                        $display("unequal planes: %0d pixels in %0d cycles", unequal_pixels,
                                 unequal_cycles);
                        $display("FIGURE unequal_pixels_per_kilocycle %0d", rate);
                        if (rate < b) begin
                            fail($sformatf("unequal planes %0d pixels per kilocycle over %0d cycles, below %0d",
                                           rate, unequal_cycles, b));
                        end
                    end
                end

                OP_CHECK_BEATS: begin
                    if (beats_sent < a || beats_sent > b) begin
                        fail($sformatf("expected %0d to %0d beats taken, seen %0d (pixels out %0d and %0d)",
                                       a, b, beats_sent, pixel_index[0], pixel_index[1]));
                    end
                end

                OP_CHECK_LINES: check_lines(a, b[0]);

                OP_TEST_MODE: begin
                    @(posedge clk);
                    #1;
                    test_mode = a[0];
                end

                OP_END: done = 1'b1;

                default: begin
                    fail($sformatf("unknown command %0h at %0d", op, pc - 4));
                    done = 1'b1;
                end
            endcase
        end

        // Closing checks
        repeat (20) @(posedge clk);
        if (beats_sent != beat_total) begin
            fail($sformatf("%0d of %0d beats taken", beats_sent, beat_total));
        end
        for (int p = 0; p < 2; p++) begin
            if (pixel_index[p] != pixel_total[p]) begin
                fail($sformatf("plane %0d ended with %0d of %0d pixels", p, pixel_index[p],
                               pixel_total[p]));
            end
        end

        // Every frame has left, so each count is the last frame's lines.
        // These reads come last, so that the cases keep their phases of clk
        // against reg_clk.
        for (int p = 0; p < 2; p++) begin
            check_lines(p, 1'b0);
        end
        register_access(1'b0, ADDR_ID, 32'd0, word);
        if (word !== IDENTITY) begin
            fail($sformatf("read %03h: ID %08h, expected %08h", ADDR_ID, word, IDENTITY));
        end

        if (measure_workload) begin
            if (both_cycles == 0) begin
                fail("the two planes were never inside a frame together");
            end else begin
                $display("FIGURE pixels_per_kilocycle %0d", both_pixels * 1000 / both_cycles);
            end
        end
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end
        $finish;
    end

endmodule
