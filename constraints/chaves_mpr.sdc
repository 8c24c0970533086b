# ============================================================================
# chaves_mpr.sdc
# Timing constraints for functional and scan shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# MODE is func (the default), shift, or flow. The layout flow reads the flow
# mode: func timing with scan_en and test_mode left free, so that placement
# and repair build the scan enable and reset trees and see the shift paths.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "chaves_mpr.sdc: unknown MODE '$mode'"
}

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------

set shift_period          40.0
set shift_setup_margin    1.2

if {$mode eq "shift"} {
    set clk_period        $shift_period
    set reg_clk_period    $shift_period
    set clk_setup_margin  $shift_setup_margin
    set reg_setup_margin  $shift_setup_margin
} else {
    set clk_period        8.51
    set reg_clk_period    20.0
    set clk_setup_margin  0.256
    set reg_setup_margin  0.6
}
set hold_margin           0.05

# Outside budgets in ns (every -min delay is 0)
set beam_budget           3.8
set pixel_budget          3.4
set reg_port_budget       11.0
set shift_budget          16.0

# Outside shift the scan ports take the same share of their clock period as
# the tester budget in shift (16 of 40 ns), so that no endpoint is left open
set scan_share            0.4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -setup $reg_setup_margin [get_clocks reg_clk]
set_clock_uncertainty -hold  $hold_margin      [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode: scan multiplexers and clock gate test enables closed
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: resets come through both reset synchronizers
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: scan_en is timed on the tester budget below, since a scan
    # test switches it between shift and capture
    # Shift mode: the reset pins drive the flops directly, bypassing the synchronizers
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

set beam_inputs   [get_ports {beam_valid beam_first beam_data*}]
set beam_outputs  [get_ports beam_ready]
set pixel_inputs  [get_ports {pix0_tready pix1_tready}]
set pixel_outputs [get_ports {pix0_tvalid pix0_tdata* pix0_tlast pix0_tuser
                              pix1_tvalid pix1_tdata* pix1_tlast pix1_tuser}]
set reg_inputs    [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs   [get_ports {reg_ack reg_rdata*}]

# Seven chains shift on clk, the eighth (bit 7) on reg_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6]}]
set port_scan_inputs  [get_ports {scan_in[7]}]
set port_scan_outputs [get_ports {scan_out[7]}]

if {$mode eq "shift"} {
    set beam_budget       $shift_budget
    set pixel_budget      $shift_budget
    set reg_port_budget   $shift_budget
    set core_scan_budget  $shift_budget
    set port_scan_budget  $shift_budget
} else {
    set core_scan_budget  [expr {$scan_share * $clk_period}]
    set port_scan_budget  [expr {$scan_share * $reg_clk_period}]
}

# Beam input, from the detector
set_input_delay  {*}$core_outside -max $beam_budget $beam_inputs
set_input_delay  {*}$core_outside -min 0.0          $beam_inputs
set_output_delay {*}$core_outside -max $beam_budget $beam_outputs
set_output_delay {*}$core_outside -min 0.0          $beam_outputs

# Pixel streams, to the compositor
set_input_delay  {*}$core_outside -max $pixel_budget $pixel_inputs
set_input_delay  {*}$core_outside -min 0.0           $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$core_outside -min 0.0           $pixel_outputs

# Register port, from the controller across the die
set_input_delay  {*}$port_outside -max $reg_port_budget $reg_inputs
set_input_delay  {*}$port_outside -min 0.0              $reg_inputs
set_output_delay {*}$port_outside -max $reg_port_budget $reg_outputs
set_output_delay {*}$port_outside -min 0.0              $reg_outputs

# Scan chains
set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0               $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0               $core_scan_outputs
set_input_delay  {*}$port_outside -max $port_scan_budget $port_scan_inputs
set_input_delay  {*}$port_outside -min 0.0               $port_scan_inputs
set_output_delay {*}$port_outside -max $port_scan_budget $port_scan_outputs
set_output_delay {*}$port_outside -min 0.0               $port_scan_outputs

# Scan enable, on the tester budget of the shift clock at both clocks. The
# flow builds its tree for the fanout limit alone and times it from the clock
# edge in a functional period (8.25 of the 22.8 ns that shift mode gives), so
# repair never buffers it for speed.
set scan_enable [get_ports scan_en]
if {$mode eq "shift"} {
    set scan_enable_budget $shift_budget
} elseif {$mode eq "flow"} {
    set scan_enable_budget 0.0
}
if {$mode ne "func"} {
    set_input_delay {*}$core_outside -max $scan_enable_budget $scan_enable
    set_input_delay {*}$core_outside -min 0.0                 $scan_enable
    set_input_delay {*}$port_outside -max $scan_enable_budget $scan_enable -add_delay
    set_input_delay {*}$port_outside -min 0.0                 $scan_enable -add_delay
}

# Test mode is static in every test. Only the flow times it, from the clock
# edge, so that the reset trees behind its multiplexers are not rebuilt for a
# path that never switches in use.
if {$mode eq "flow"} {
    set test_control [get_ports test_mode]
    set_input_delay {*}$core_outside -max 0.0 $test_control
    set_input_delay {*}$core_outside -min 0.0 $test_control
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and reg_clk are asynchronous. Every crossing lands on a two-flop
# synchronizer or on held data that a synchronized level qualifies. The
# bound of the faster period keeps held data ahead of its qualifier.
set crossing_bound [expr {min($clk_period, $reg_clk_period)}]

# Request level and held address, direction and data reach the core only
# through the request synchronizer, so their delay is bounded, not timed
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Acknowledge level and read data reach the register port only through the
# acknowledge synchronizer, so their delay is bounded, not timed
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Outside shift each reset pin is asynchronous to its clock. It asserts at
# once and releases through two-flop reset synchronizers, so it is bounded by
# one period of its clock, and in func it has no hold relation to it.
if {$mode ne "shift"} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
}
if {$mode eq "func"} {
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# The flow times removal as shift does, so that hold repair sees the pins'
# short paths into the reset synchronizers, which shift times directly
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
    set_input_delay {*}$port_outside -min 0.0 [get_ports reg_rst_n]
}

# In shift test_mode passes each pin straight to its domain's flops, as in the
# capture cycles of a scan test, so the tester drives it on its own clock with
# the budget of the other shift inputs, and recovery and removal are timed
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max $shift_budget [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0.0           [get_ports rst_n]
    set_input_delay {*}$port_outside -max $shift_budget [get_ports reg_rst_n]
    set_input_delay {*}$port_outside -min 0.0           [get_ports reg_rst_n]
}
