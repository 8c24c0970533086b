// ============================================================================
// chaves_mpr_resets_tb.sv
// Directed tests of frame start and register port resets
// ============================================================================

`timescale 1ns/1ps

module chaves_mpr_resets_tb;

    // ------------------------------------------------------------------------
    // Register map and test values
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDR_CONTROL    = 12'h001;
    localparam logic [11:0] ADDR_AZ_CENTRE  = 12'h004;
    localparam logic [11:0] ADDR_EL_CENTRE  = 12'h005;
    localparam logic [11:0] ADDR_AZ_SCALE   = 12'h006;
    localparam logic [11:0] PLANE0_BASE     = 12'h100;
    localparam logic [11:0] PLANE1_BASE     = 12'h200;
    localparam logic [11:0] FRAME_COUNT     = 12'h00C;

    localparam int          VOLUME_BEATS    = 2048;
    localparam int          VOLUME_BOUND    = 4096;
    localparam int          FRAME_PIXELS    = 72;
    localparam int          LINE_PIXELS     = 12;

    localparam logic [31:0] WRITE_VALUE     = 32'h0000_1234;
    localparam logic [31:0] PRELOAD_VALUE   = 32'h0000_5A5A;

    localparam int          REG_TIMEOUT     = 64;
    localparam int          MAX_MESSAGES    = 40;

    // Plane 1 sector at R = 16, lines across elevation 4 to 9 samples deep:
    // range and grid, geometry, then CONTROL with the commit armed
    localparam int          SECTOR_WRITES   = 21;
    localparam logic [43:0] SECTOR [SECTOR_WRITES] = '{
        {12'h003, 32'h0000_0010},
        {12'h004, 32'h0000_0780},
        {12'h005, 32'h0000_0780},
        {12'h006, 32'h0000_0E00},
        {12'h007, 32'h0000_0E00},
        {12'h200, 32'h0000_0000},
        {12'h201, 32'h00FF_F667},
        {12'h202, 32'h0000_2000},
        {12'h203, 32'h0000_0000},
        {12'h204, 32'h0000_01BE},
        {12'h205, 32'h0000_0000},
        {12'h206, 32'h0000_0000},
        {12'h207, 32'h0000_0000},
        {12'h208, 32'h0000_0800},
        {12'h209, 32'h0000_000C},
        {12'h20A, 32'h0000_0006},
        {12'h20D, 32'h0000_0000},
        {12'h20E, 32'h0000_0000},
        {12'h20F, 32'h0000_0000},
        {12'h210, 32'h0000_0000},
        {12'h001, 32'h0000_0202}
    };

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Each clock starts with a rising edge when its run flag is set and
    // stops low after the cycle in which the flag is cleared. Clock edges
    // are kept at 3 ps (clk) and 0 ps (reg_clk) past a 10 ps step, and every
    // pin that the bench moves on its own lands on another residue, so no
    // input ever changes in the same step as a clock edge.
    real  clk_period_ns     = 8.51;
    real  reg_clk_period_ns = 20.0;
    logic clk               = 1'b0;
    logic reg_clk           = 1'b0;
    logic clk_run           = 1'b0;
    logic reg_clk_run       = 1'b0;
    real  last_clk_edge     = 0.0;

    initial begin
        forever begin
            wait (clk_run);
            clk = 1'b1;
            #(clk_period_ns / 2.0);
            clk = 1'b0;
            #(clk_period_ns / 2.0);
        end
    end

    initial begin
        forever begin
            wait (reg_clk_run);
            reg_clk = 1'b1;
            #(reg_clk_period_ns / 2.0);
            reg_clk = 1'b0;
            #(reg_clk_period_ns / 2.0);
        end
    end

    always @(posedge clk) begin
        last_clk_edge = $realtime;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        rst_n       = 1'b0;
    logic        reg_rst_n   = 1'b0;
    logic        beam_valid  = 1'b0;
    wire         beam_ready;
    logic [31:0] beam_data   = 32'd0;
    logic        beam_first  = 1'b0;
    wire         pix0_tvalid;
    wire         pix1_tvalid;
    logic        pix0_tready = 1'b1;
    logic        pix1_tready = 1'b1;
    wire  [15:0] pix0_tdata;
    wire  [15:0] pix1_tdata;
    wire         pix0_tlast;
    wire         pix1_tlast;
    wire         pix0_tuser;
    wire         pix1_tuser;
    logic        reg_req     = 1'b0;
    logic        reg_write   = 1'b0;
    logic [11:0] reg_addr    = 12'd0;
    logic [31:0] reg_wdata   = 32'd0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    logic        scan_en     = 1'b0;
    logic        test_mode   = 1'b0;
    logic [7:0]  scan_in     = 8'd0;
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
    // Reporting
    // ------------------------------------------------------------------------

    string test_name = "none";
    string part_name = "all";
    int    errors    = 0;
    int    messages  = 0;
    int    points    = 0;
    int    failed    = 0;
    bit    point_bad = 1'b0;

    task automatic fail(input string message);
        errors++;
        point_bad = 1'b1;
        if (messages < MAX_MESSAGES) begin
            $display("BENCH FAIL %s: %0.3f ns: %s", test_name, $realtime, message);
        end
        messages++;
    endtask

    // A sweep point passes or fails as a whole
    task automatic point_begin();
        point_bad = 1'b0;
    endtask

    task automatic point_end(input string label);
        points++;
        if (point_bad) begin
            failed++;
        end
        $display("point %0d %s: %s", points, point_bad ? "FAIL" : "pass", label);
    endtask

    // ------------------------------------------------------------------------
    // Time helpers
    // ------------------------------------------------------------------------

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // First time at or after a given one that lies on a residue of 10 ps
    function automatic longint on_residue(input longint time_ps, input int residue);
        longint step;
        step = ((time_ps % 10) + 10) % 10;
        return time_ps + (residue - step + 10) % 10;
    endfunction

    task automatic wait_until(input longint time_ps);
        longint now;
        now = now_ps();
        if (time_ps > now) begin
            #((time_ps - now) / 1000.0);
        end
    endtask

    function automatic real uniform(input real low, input real high);
        return low + (high - low) * ($urandom % 1000001) / 1000000.0;
    endfunction

    // Clock restart with its first rising edge at a random phase
    task automatic start_clk(input real period_ns);
        clk_run = 1'b0;
        wait (!clk);
        #(clk_period_ns / 2.0 + 0.1);
        clk_period_ns = period_ns;
        wait_until(on_residue(now_ps() + longint'(uniform(0.0, period_ns) * 1000.0), 3));
        clk_run = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Output monitors
    // ------------------------------------------------------------------------

    // X or Z on a control output counts as a failure once the domain has
    // left reset, so a four-state start cannot pass by staying unknown
    bit   x_watch       = 1'b0;
    int   x_seen        = 0;
    int   valid_edges   [2] = '{0, 0};
    int   transfers     [2] = '{0, 0};
    bit   frame_check   = 1'b0;

    always @(negedge clk) begin
        if (x_watch && rst_n === 1'b1) begin
            if ($isunknown({beam_ready, pix0_tvalid, pix1_tvalid})) begin
                x_seen++;
                fail($sformatf("unknown output: beam_ready %b pix0_tvalid %b pix1_tvalid %b",
                               beam_ready, pix0_tvalid, pix1_tvalid));
            end
        end
    end

    always @(negedge reg_clk) begin
        if (x_watch && reg_rst_n === 1'b1 && $isunknown(reg_ack)) begin
            x_seen++;
            fail("unknown reg_ack");
        end
    end

    always @(posedge clk) begin
        if (pix0_tvalid !== 1'b0) begin
            valid_edges[0]++;
        end
        if (pix1_tvalid !== 1'b0) begin
            valid_edges[1]++;
        end
        if (pix0_tvalid === 1'b1 && pix0_tready) begin
            transfers[0]++;
        end
        if (pix1_tvalid === 1'b1 && pix1_tready) begin
            if (frame_check) begin
                if (pix1_tuser !== (transfers[1] == 0)) begin
                    fail($sformatf("pix1 pixel %0d: tuser %b", transfers[1], pix1_tuser));
                end
                if (pix1_tlast !== (transfers[1] % LINE_PIXELS == LINE_PIXELS - 1)) begin
                    fail($sformatf("pix1 pixel %0d: tlast %b", transfers[1], pix1_tlast));
                end
            end
            transfers[1]++;
        end
    end

    task automatic clear_streams();
        valid_edges[0] = 0;
        valid_edges[1] = 0;
        transfers[0]   = 0;
        transfers[1]   = 0;
    endtask

    // ------------------------------------------------------------------------
    // Register port monitor
    // ------------------------------------------------------------------------

    real         ack_rise_time  = -1.0;
    real         ack_fall_time  = -1.0;

    always @(posedge reg_ack) begin
        ack_rise_time = $realtime;
        if (rst_n === 1'b0) begin
            fail("reg_ack rose while rst_n is low");
        end
        if (reg_rst_n === 1'b0) begin
            fail("reg_ack rose while reg_rst_n is low");
        end
    end

    always @(negedge reg_ack) begin
        ack_fall_time = $realtime;
        if (reg_req === 1'b1 && reg_rst_n === 1'b1) begin
            fail("reg_ack fell while reg_req is high");
        end
    end

    // ------------------------------------------------------------------------
    // Beam input driver
    // ------------------------------------------------------------------------

    int beats_offered = 0;
    int beats_taken   = 0;

    function automatic logic [31:0] pattern_beat(input int index);
        logic [31:0] word;
        word = index * 32'h9E3779B1 + 32'h85EBCA77;
        word = word ^ (word >> 16);
        word = word * 32'h7FEB352D;
        return word ^ (word >> 15);
    endfunction

    // An unknown beam_ready takes no beat
    always @(posedge clk) begin
        int next;
        next = beats_taken;
        if (beam_valid && beam_ready === 1'b1) begin
            next = beats_taken + 1;
        end
        beats_taken <= next;
        if (next < beats_offered) begin
            beam_valid <= 1'b1;
            beam_first <= (next % VOLUME_BEATS == 0);
            beam_data  <= pattern_beat(next);
        end else begin
            beam_valid <= 1'b0;
            beam_first <= 1'b0;
        end
    end

    task automatic send_volume(input string what);
        int waited;
        beats_offered = beats_offered + VOLUME_BEATS;
        waited = 0;
        while (beats_taken < beats_offered && waited < VOLUME_BOUND) begin
            @(posedge clk);
            waited++;
        end
        if (beats_taken < beats_offered) begin
            fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what,
                           VOLUME_BEATS - (beats_offered - beats_taken), VOLUME_BEATS,
                           VOLUME_BOUND));
            beats_offered = beats_taken;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // Samples reg_ack 1 ns after each reg_clk edge, so the requester answers
    // within the cycle in which the acknowledge changed
    task automatic wait_ack(input logic level, input string what, output int edges);
        edges = 0;
        do begin
            @(posedge reg_clk);
            #1;
            edges++;
        end while (reg_ack !== level && edges < REG_TIMEOUT);
        if (reg_ack !== level) begin
            fail($sformatf("%s: reg_ack not %b after %0d reg_clk edges", what, level, edges));
        end
    endtask

    task automatic register_access(input logic write, input logic [11:0] address,
                                   input logic [31:0] data, output logic [31:0] read_data);
        int edges;
        @(posedge reg_clk);
        #1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        wait_ack(1'b1, $sformatf("access %03h", address), edges);
        read_data = reg_rdata;
        reg_req   = 1'b0;
        wait_ack(1'b0, $sformatf("release %03h", address), edges);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        register_access(1'b1, address, data, unused);
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                  input string what);
        logic [31:0] value;
        register_access(1'b0, address, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, value,
                           expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both resets, as at power-up
    task automatic power_up();
        x_watch   = 1'b0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (4) @(posedge clk);
        repeat (3) @(posedge reg_clk);
        wait_until(on_residue(now_ps() + 1000, 7));
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        repeat (4) @(posedge clk);
        x_watch   = 1'b1;
    endtask

    task automatic core_reset_pulse(input int cycles);
        int waited;
        @(posedge clk);
        wait_until(on_residue(now_ps() + 1000, 7));
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        wait_until(on_residue(now_ps() + 1000, 7));
        rst_n = 1'b1;
        waited = 0;
        while (beam_ready !== 1'b1 && waited < 16) begin
            @(posedge clk);
            waited++;
        end
        if (beam_ready !== 1'b1) begin
            fail("beam_ready not high after the core reset");
        end
        repeat (3) @(posedge reg_clk);
    endtask

    // ------------------------------------------------------------------------
    // Test: enable_no_commit
    // ------------------------------------------------------------------------

    task automatic frame_count_check(input logic [31:0] plane0, input logic [31:0] plane1,
                                     input string what);
        check_register(PLANE0_BASE + FRAME_COUNT, plane0, {what, ", plane 0 FRAME_COUNT"});
        check_register(PLANE1_BASE + FRAME_COUNT, plane1, {what, ", plane 1 FRAME_COUNT"});
    endtask

    task automatic no_commit_power_up();
        $display("part power_up: CONTROL 0x003 after power-up, no commit");
        power_up();
        clear_streams();
        write_register(ADDR_CONTROL, 32'h0000_0003);
        send_volume("power_up volume 1");
        send_volume("power_up volume 2");
        repeat (200) @(posedge clk);
        for (int plane = 0; plane < 2; plane++) begin
            if (valid_edges[plane] != 0) begin
                fail($sformatf("power_up: pix%0d_tvalid not low at %0d clk edges, %0d transfers",
                               plane, valid_edges[plane], transfers[plane]));
            end
        end
        frame_count_check(32'd0, 32'd0, "power_up");
        $display("part power_up: beats %0d, tvalid edges %0d and %0d, unknown samples %0d",
                 beats_taken, valid_edges[0], valid_edges[1], x_seen);
    endtask

    task automatic no_commit_core_reset();
        int waited;
        $display("part core_reset: plane 1 frame, core reset, CONTROL 0x002");
        power_up();
        clear_streams();
        for (int index = 0; index < SECTOR_WRITES; index++) begin
            write_register(SECTOR[index][43:32], SECTOR[index][31:0]);
        end
        frame_check = 1'b1;
        send_volume("core_reset volume 1");
        waited = 0;
        while (transfers[1] < FRAME_PIXELS && waited < VOLUME_BOUND) begin
            @(posedge clk);
            waited++;
        end
        repeat (100) @(posedge clk);
        frame_check = 1'b0;
        if (transfers[1] != FRAME_PIXELS || valid_edges[0] != 0) begin
            fail($sformatf("core_reset: first frame gave %0d pix1 pixels (expected %0d) and %0d pix0 tvalid edges",
                           transfers[1], FRAME_PIXELS, valid_edges[0]));
        end
        frame_count_check(32'd0, 32'd1, "core_reset before the reset");

        core_reset_pulse(4);
        clear_streams();
        write_register(ADDR_CONTROL, 32'h0000_0002);
        send_volume("core_reset volume 2");
        repeat (200) @(posedge clk);
        if (valid_edges[1] != 0 || valid_edges[0] != 0) begin
            fail($sformatf("core_reset: after the reset pix1_tvalid not low at %0d clk edges (%0d transfers), pix0 at %0d",
                           valid_edges[1], transfers[1], valid_edges[0]));
        end
        frame_count_check(32'd0, 32'd0, "core_reset after the reset");
        $display("part core_reset: beats %0d, pix1 transfers after the reset %0d, unknown samples %0d",
                 beats_taken, transfers[1], x_seen);
    endtask

    // ------------------------------------------------------------------------
    // Test: core_reset_access
    // ------------------------------------------------------------------------

    // Deltas of the sweep, in 0.7 ns steps from 0.3 ns. The points past 35 ns
    // put the reset after reg_ack has risen, on both sides of the edge that
    // first samples the dropped reg_req.
    localparam int SWEEP_POINTS    = 50;
    localparam int EXTENDED_POINTS = 100;

    task automatic access_point(input logic write, input real delta, input real length,
                                input bit extended);
        real         f0_time;
        real         access_time;
        real         fall_time;
        real         rise_time;
        real         drop_time;
        real         low_time;
        real         first_rise;
        real         released_edge;
        real         core_out_time;
        logic [31:0] seen_data;
        logic [31:0] expected_data;
        logic [31:0] expected_value;
        logic [31:0] value;
        bit          ack_before;
        bit          repeated;
        int          edges;
        string       label;

        point_begin();
        write_register(ADDR_AZ_SCALE, PRELOAD_VALUE);

        // Request, then the reset timed from the access edge
        @(posedge reg_clk);
        #1;
        reg_write = write;
        reg_addr  = ADDR_AZ_SCALE;
        reg_wdata = write ? WRITE_VALUE : 32'd0;
        reg_req   = 1'b1;
        ack_rise_time = -1.0;
        ack_fall_time = -1.0;
        @(posedge reg_clk);
        f0_time = $realtime;
        repeat (3) @(posedge clk);
        access_time = $realtime;
        drop_time = -1.0;
        low_time  = -1.0;

        fork
            begin
                wait_ack(1'b1, "swept access", edges);
                first_rise = ack_rise_time;
                seen_data  = reg_rdata;
                reg_req    = 1'b0;
                drop_time  = $realtime;
                wait_ack(1'b0, "swept release", edges);
                low_time   = ack_fall_time;
            end
            begin
                #(delta);
                rst_n     = 1'b0;
                fall_time = $realtime;
                #(length);
                rst_n     = 1'b1;
                rise_time = $realtime;
                repeat (2) @(posedge clk);
                core_out_time = $realtime;
            end
        join

        // Outcome from the order of events: the edge that first samples the
        // dropped reg_req comes 19 ns after the drop
        released_edge  = drop_time + reg_clk_period_ns - 1.0;
        ack_before     = (first_rise >= 0.0 && first_rise < fall_time);
        repeated       = !ack_before || fall_time < released_edge;
        expected_data  = ack_before ? PRELOAD_VALUE : 32'd0;
        expected_value = (write && repeated) ? WRITE_VALUE : 32'd0;
        label = $sformatf("%s delta %0.1f L %0.2f%s: F0 %0.3f access %0.3f reset %0.3f-%0.3f ack %0.3f drop %0.3f low %0.3f, %s",
                          write ? "write" : "read", delta, length, extended ? " extended" : "",
                          f0_time, access_time, fall_time, rise_time, first_rise, drop_time,
                          low_time,
                          !ack_before ? "pending at reset"
                                      : (repeated ? "acknowledged, reg_req still seen high"
                                                  : "acknowledged, reg_req seen low"));

        // The synchronizer lets the core go at the second clk edge after rst_n rises
        if (!ack_before && first_rise >= 0.0 && first_rise <= core_out_time) begin
            fail($sformatf("%s: reg_ack rose before the core left reset at %0.3f", label,
                           core_out_time));
        end
        if (!write && seen_data !== expected_data) begin
            fail($sformatf("%s: read gave %08h, expected %08h", label, seen_data, expected_data));
        end

        // reg_ack may fall during the reset only for a write that is not repeated
        if (ack_fall_time >= 0.0 && ack_fall_time < rise_time) begin
            if (repeated) begin
                fail($sformatf("%s: reg_ack fell while rst_n was low", label));
            end
            wait (rst_n === 1'b1);
            repeat (3) @(posedge reg_clk);
            #1;
        end

        // A read raised as soon as reg_ack is low must take no extra wait
        reg_write = 1'b0;
        reg_addr  = ADDR_AZ_SCALE;
        reg_wdata = 32'd0;
        reg_req   = 1'b1;
        wait_ack(1'b1, "read after the sweep", edges);
        value   = reg_rdata;
        reg_req = 1'b0;
        if (edges - 1 < 3 || edges - 1 > 4) begin
            fail($sformatf("%s: next read acknowledged at F%0d", label, edges - 1));
        end
        if (value !== expected_value) begin
            fail($sformatf("%s: AZ_SCALE reads %08h afterwards, expected %08h", label, value,
                           expected_value));
        end
        wait_ack(1'b0, "release after the sweep", edges);
        point_end(label);
    endtask

    task automatic core_reset_access();
        power_up();
        for (int op = 0; op < 2; op++) begin
            for (int step = 0; step < SWEEP_POINTS + EXTENDED_POINTS; step++) begin
                real delta;
                real length;
                delta  = 0.3 + 0.7 * step;
                length = on_residue(longint'(uniform(0.3, 50.0) * 1000.0), 4) / 1000.0;
                access_point(op == 0, delta, length, step >= SWEEP_POINTS);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: port_reset_ack
    // ------------------------------------------------------------------------

    localparam int PERIODS           = 6;
    int            points_per_period = 64;

    task automatic port_point(input real period_ns, input bit in_flight, input int index);
        logic [11:0] address_x;
        logic [11:0] address_y;
        logic [31:0] value_x;
        logic [31:0] value_y;
        real         f0_time;
        real         phase;
        real         rise_time;
        longint      edge_ps;
        longint      fall_ps;
        longint      release_ps;
        int          edges;
        string       label;

        point_begin();
        start_clk(period_ns);

        // Registers X and Y swap roles from point to point
        address_x = index[0] ? ADDR_EL_CENTRE : ADDR_AZ_CENTRE;
        address_y = index[0] ? ADDR_AZ_CENTRE : ADDR_EL_CENTRE;
        value_x   = {16'd0, 4'hA, index[11:0]};
        value_y   = {16'd0, 4'h5, index[11:0]};
        write_register(address_x, value_x);
        write_register(address_y, value_y);

        @(posedge reg_clk);
        #1;
        reg_write = 1'b0;
        reg_addr  = address_x;
        reg_wdata = 32'd0;
        reg_req   = 1'b1;
        @(posedge reg_clk);
        f0_time = $realtime;
        phase   = f0_time - last_clk_edge;

        if (in_flight) begin
            // Between F0 and the access edge, the third clk edge after F0
            real access_time;
            access_time = last_clk_edge + 3.0 * period_ns;
            rise_time   = -1.0;
            do begin
                fall_ps = on_residue(longint'(uniform(f0_time + 0.3, access_time - 0.3) * 1000.0), 6);
                edge_ps = longint'(f0_time * 1000.0);
                while (edge_ps <= fall_ps) begin
                    edge_ps = edge_ps + longint'(reg_clk_period_ns * 1000.0);
                end
            end while (edge_ps - fall_ps < 600);
        end else begin
            // Acknowledged and still requested, with E0 one or two reg_clk
            // edges after the rise
            wait_ack(1'b1, "request X", edges);
            rise_time = ack_rise_time;
            edge_ps   = longint'((rise_time + reg_clk_period_ns * (1 + $urandom % 2)) * 1000.0);
            fall_ps   = on_residue(edge_ps - longint'(uniform(0.6, 18.5) * 1000.0), 6);
        end

        // The pulse ends before E0
        release_ps = on_residue(fall_ps + longint'(uniform(300.0, edge_ps - fall_ps - 200.0)), 9);
        if (release_ps >= edge_ps) begin
            release_ps = release_ps - 10;
        end

        wait_until(fall_ps);
        reg_rst_n = 1'b0;
        #0.1;
        reg_addr  = address_y;
        wait_until(release_ps);
        reg_rst_n = 1'b1;

        label = $sformatf("%s clk %0.2f ns phase %0.3f: F0 %0.3f ack %0.3f reset %0.3f-%0.3f E0 %0.3f",
                          in_flight ? "in flight" : "acknowledged", period_ns, phase, f0_time,
                          rise_time, fall_ps / 1000.0, release_ps / 1000.0, edge_ps / 1000.0);

        // The next acknowledge answers the read of Y
        wait_ack(1'b1, {label, ": read Y"}, edges);
        if (reg_ack === 1'b1 && reg_rdata !== value_y) begin
            fail($sformatf("%s: reg_rdata %08h at reg_ack, expected Y %08h (X %08h)", label,
                           reg_rdata, value_y, value_x));
        end
        reg_req = 1'b0;
        wait_ack(1'b0, {label, ": release Y"}, edges);
        point_end(label);
    endtask

    function automatic real clk_period_of(input int index);
        case (index)
            0:       return 8.51;
            1:       return 10.0;
            2:       return 12.0;
            3:       return 14.0;
            4:       return 16.0;
            default: return 18.0;
        endcase
    endfunction

    task automatic port_reset_ack();
        int index;
        power_up();
        index = 0;
        for (int period = 0; period < PERIODS; period++) begin
            for (int point = 0; point < points_per_period; point++) begin
                port_point(clk_period_of(period), point % 2 == 1, index);
                index++;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    real watchdog_ns = 2.0e6;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
        end
        void'($value$plusargs("part=%s", part_name));
        void'($value$plusargs("points=%d", points_per_period));
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        $display("test %s part %s", test_name, part_name);

        // Phases of the two clocks
        wait_until(on_residue(longint'(uniform(0.0, 20.0) * 1000.0), 0));
        reg_clk_run = 1'b1;
        start_clk(8.51);

        case (test_name)
            "enable_no_commit": begin
                if (part_name == "all" || part_name == "power_up") begin
                    no_commit_power_up();
                end
                if (part_name == "all" || part_name == "core_reset") begin
                    no_commit_core_reset();
                end
            end
            "core_reset_access": core_reset_access();
            "port_reset_ack":    port_reset_ack();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (points > 0) begin
            $display("points %0d, failed %0d", points, failed);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else if (points > 0) begin
            $display("BENCH FAIL %s: %0d of %0d points failed, %0d errors", test_name, failed,
                     points, errors);
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end
        $finish;
    end

    initial begin
        #1;
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, $realtime);
        $finish;
    end

endmodule
