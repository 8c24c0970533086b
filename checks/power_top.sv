// ============================================================================
// power_top.sv
// Activity recording around the top-level testbench
// ============================================================================

`timescale 1ns/1ps

module power_top;

    chaves_mpr_tb tb ();

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // +window=beats: from the first beat taken to the last expected pixel
    // +window=quiet: from the end of the first register access to the next request
    // +stop=open or +stop=close: where the run ends
    string window_kind;
    string stop_at;
    string saif_file;

    initial begin
        if (!$value$plusargs("window=%s", window_kind) ||
            !(window_kind == "beats" || window_kind == "quiet")) begin
            $fatal(1, "power_top: +window=beats or +window=quiet is required");
        end
        if (!$value$plusargs("stop=%s", stop_at) ||
            !(stop_at == "open" || stop_at == "close")) begin
            $fatal(1, "power_top: +stop=open or +stop=close is required");
        end
        if (!$value$plusargs("saif=%s", saif_file)) begin
            $fatal(1, "power_top: +saif=FILE is required");
        end
        $dumpfile(saif_file);
        $dumpvars(0, tb.dut);
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic opened     = 1'b0;
    logic closed     = 1'b0;
    logic ack_before = 1'b0;

    always @(posedge tb.clk) begin
        ack_before <= tb.reg_ack;
        if (!opened) begin
            if (window_kind == "beats") begin
                opened <= tb.beats_sent > 0;
            end else begin
                opened <= tb.rst_n && tb.reg_rst_n && ack_before && !tb.reg_ack;
            end
        end else if (!closed) begin
            if (window_kind == "beats") begin
                closed <= tb.pixel_index[0] >= tb.pixel_total[0] &&
                          tb.pixel_index[1] >= tb.pixel_total[1];
            end else begin
                closed <= tb.reg_req;
            end
        end
    end

    // Each run ends on a falling edge, so the two runs of a load part at the
    // same point of the clock
    always @(negedge tb.clk) begin
        if (opened && stop_at == "open") begin
            $display("POWER WINDOW open %0.3f ns", $realtime);
            $finish;
        end
        if (closed && stop_at == "close") begin
            $display("POWER WINDOW close %0.3f ns errors %0d", $realtime, tb.errors);
            $finish;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// SRAM access counts
// ----------------------------------------------------------------------------

// Counts, for one port of a macro, the clock edges by the port's control state
// and the toggles of every other pin. The counts run from time zero and are
// printed when the run ends, so a load's window is the difference of its two
// runs, as for the SAIF counts. The counters are kept out of the SAIF, where
// they would change on every cycle and swell the trace.

// verilator tracing_off
module power_sram_port #(
    parameter string PORT = "A"
) (
    input        CLK,
    input        MEN,
    input        WEN,
    input        REN,
    input [8:0]  ADDR,
    input [15:0] DIN,
    input        DLY,
    input [15:0] DOUT,
    input [15:0] BM,
    input        BIST_CLK,
    input        BIST_EN,
    input        BIST_MEN,
    input        BIST_WEN,
    input        BIST_REN,
    input [8:0]  BIST_ADDR,
    input [15:0] BIST_DIN,
    input [15:0] BIST_BM
);

    localparam int PINS   = 106;
    localparam int STATES = 64;

    // Control state, most significant first: MEN WEN REN BIST_MEN BIST_WEN BIST_REN
    wire [5:0] state = {MEN, WEN, REN, BIST_MEN, BIST_WEN, BIST_REN};

    wire [PINS-1:0] pins = {BIST_BM, BIST_DIN, BIST_ADDR, BIST_REN, BIST_WEN, BIST_MEN,
                            BIST_EN, BM, DOUT, DLY, DIN, ADDR, REN, WEN, MEN};

    longint unsigned clock_rises      [STATES];
    longint unsigned clock_falls      [STATES];
    longint unsigned bist_clock_rises [STATES];
    longint unsigned bist_clock_falls [STATES];
    longint unsigned pin_rises        [PINS][STATES];
    longint unsigned pin_falls        [PINS][STATES];
    logic [PINS-1:0] pins_before = '0;
    string           instance_path;

    initial instance_path = $sformatf("%m");

    // Clock edges
    always @(posedge CLK)      clock_rises[state]++;
    always @(negedge CLK)      clock_falls[state]++;
    always @(posedge BIST_CLK) bist_clock_rises[state]++;
    always @(negedge BIST_CLK) bist_clock_falls[state]++;

    // Pin toggles, sampled at each rising clock edge
    // A toggle is charged at the state that the next rising edge samples,
    // which is the access the new address and data are set up for.
    always @(posedge CLK) begin
        logic [PINS-1:0] changed;
        changed = pins ^ pins_before;
        if (changed != '0) begin
            for (int pin = 0; pin < PINS; pin++) begin
                if (changed[pin]) begin
                    if (pins[pin]) pin_rises[pin][state]++;
                    else           pin_falls[pin][state]++;
                end
            end
        end
        pins_before = pins;
    end

    // Pin names
    function automatic string pin_name(int pin);
        if (pin == 0)   return $sformatf("%s_MEN", PORT);
        if (pin == 1)   return $sformatf("%s_WEN", PORT);
        if (pin == 2)   return $sformatf("%s_REN", PORT);
        if (pin < 12)   return $sformatf("%s_ADDR[%0d]", PORT, pin - 3);
        if (pin < 28)   return $sformatf("%s_DIN[%0d]", PORT, pin - 12);
        if (pin == 28)  return $sformatf("%s_DLY", PORT);
        if (pin < 45)   return $sformatf("%s_DOUT[%0d]", PORT, pin - 29);
        if (pin < 61)   return $sformatf("%s_BM[%0d]", PORT, pin - 45);
        if (pin == 61)  return $sformatf("%s_BIST_EN", PORT);
        if (pin == 62)  return $sformatf("%s_BIST_MEN", PORT);
        if (pin == 63)  return $sformatf("%s_BIST_WEN", PORT);
        if (pin == 64)  return $sformatf("%s_BIST_REN", PORT);
        if (pin < 74)   return $sformatf("%s_BIST_ADDR[%0d]", PORT, pin - 65);
        if (pin < 90)   return $sformatf("%s_BIST_DIN[%0d]", PORT, pin - 74);
        return $sformatf("%s_BIST_BM[%0d]", PORT, pin - 90);
    endfunction

    // Report
    // Each line: POWER SRAM instance pin edge state count
    function automatic void show(string pin, string edge_name, int code, longint unsigned count);
        if (count != 0) begin
            $display("POWER SRAM %s %s %s %06b %0d", instance_path, pin, edge_name, code[5:0],
                     count);
        end
    endfunction

    final begin
        string clock      = $sformatf("%s_CLK", PORT);
        string bist_clock = $sformatf("%s_BIST_CLK", PORT);
        for (int code = 0; code < STATES; code++) begin
            show(clock, "rise", code, clock_rises[code]);
            show(clock, "fall", code, clock_falls[code]);
            show(bist_clock, "rise", code, bist_clock_rises[code]);
            show(bist_clock, "fall", code, bist_clock_falls[code]);
            for (int pin = 0; pin < PINS; pin++) begin
                show(pin_name(pin), "rise", code, pin_rises[pin][code]);
                show(pin_name(pin), "fall", code, pin_falls[pin][code]);
            end
        end
    end

endmodule

module power_sram_count (
    input        A_CLK,        B_CLK,
    input        A_MEN,        B_MEN,
    input        A_WEN,        B_WEN,
    input        A_REN,        B_REN,
    input [8:0]  A_ADDR,       B_ADDR,
    input [15:0] A_DIN,        B_DIN,
    input        A_DLY,        B_DLY,
    input [15:0] A_DOUT,       B_DOUT,
    input [15:0] A_BM,         B_BM,
    input        A_BIST_CLK,   B_BIST_CLK,
    input        A_BIST_EN,    B_BIST_EN,
    input        A_BIST_MEN,   B_BIST_MEN,
    input        A_BIST_WEN,   B_BIST_WEN,
    input        A_BIST_REN,   B_BIST_REN,
    input [8:0]  A_BIST_ADDR,  B_BIST_ADDR,
    input [15:0] A_BIST_DIN,   B_BIST_DIN,
    input [15:0] A_BIST_BM,    B_BIST_BM
);

    power_sram_port #(.PORT("A")) u_port_a (
        .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN),
        .DLY(A_DLY), .DOUT(A_DOUT), .BM(A_BM), .BIST_CLK(A_BIST_CLK), .BIST_EN(A_BIST_EN),
        .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN), .BIST_REN(A_BIST_REN),
        .BIST_ADDR(A_BIST_ADDR), .BIST_DIN(A_BIST_DIN), .BIST_BM(A_BIST_BM)
    );

    power_sram_port #(.PORT("B")) u_port_b (
        .CLK(B_CLK), .MEN(B_MEN), .WEN(B_WEN), .REN(B_REN), .ADDR(B_ADDR), .DIN(B_DIN),
        .DLY(B_DLY), .DOUT(B_DOUT), .BM(B_BM), .BIST_CLK(B_BIST_CLK), .BIST_EN(B_BIST_EN),
        .BIST_MEN(B_BIST_MEN), .BIST_WEN(B_BIST_WEN), .BIST_REN(B_BIST_REN),
        .BIST_ADDR(B_BIST_ADDR), .BIST_DIN(B_BIST_DIN), .BIST_BM(B_BIST_BM)
    );

endmodule
// verilator tracing_on

bind RM_IHPSG13_2P_512x16_c2_bm_bist power_sram_count u_power_count (.*);
