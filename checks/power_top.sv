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
