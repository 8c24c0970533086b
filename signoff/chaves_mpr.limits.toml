# chaves_mpr sign-off limits, from the Chaves-MPR statement of work

kind = "block"
kit  = "ihp-sg13g2"

# About 31,000 placed cells are planned. This setting is twice that, since
# synthesis settings alone move the count by half, and the size check holds
# the synthesized count to 1.5 times the setting.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: core 117.5 MHz, register port on the 50 MHz fabric clock,
# scan shift at 25 MHz. Setup uncertainty 3% of each period, hold 50 ps.

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets. The detector abuts the beam input, the compositor abuts the
# pixel outputs, and the controller sits across the die from the register port.

[[timing.port]]
name      = ["beam_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["pix0_*", "pix1_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Tester budget during scan shift, 40% of the 40 ns shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15

# One pixel per cycle across both planes, from the workload run's
# FIGURE pixels_per_kilocycle line
[[goal]]
figure = "bench_pixels_per_kilocycle"
min    = 995

# Unequal planes hold the same rate, from the unequal-plane run's
# FIGURE unequal_pixels_per_kilocycle line
[[goal]]
figure = "bench_unequal_pixels_per_kilocycle"
min    = 995

# Outline derived again at 52% starting utilization from the cell area of
# release 1.1: 4:1, a die of 3,522.72 x 880.74 um (release 1.0 had
# 3,565.92 x 892.08 um). Later changes keep this outline.
[[goal]]
figure = "die_area_um2"
max    = 3102700
