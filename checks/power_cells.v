// ============================================================================
// power_cells.v
// Clock gate model for netlist simulation
// ============================================================================

// Models made from Liberty leave out cells described by a state table, so the
// integrated clock gate is written here. Its enable latch is open while CLK is
// low and holds while CLK is high.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
