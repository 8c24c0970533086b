# ============================================================================
# synth.tcl
# gatesyn synthesis of chaves_mpr at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top          chaves_mpr
set threads      [setting SYNTH_THREADS 4]
set out_dir      [setting SYNTH_DIR build/synth]
set sdc_file     [setting SDC_FILE constraints/chaves_mpr.sdc]
set rtl_files    [setting RTL_FILES [lsort [glob rtl/*.v]]]
set pdk          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set cell_lib     $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram         RM_IHPSG13_2P_512x16_c2_bm_bist
set sram_lib     $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell library comes first because it sets the units
read_liberty $cell_lib
read_liberty $sram_lib

# Scan flops are swapped in after the floorplan, and every clock gate is
# instantiated in the RTL, so neither kind is free for mapping. The
# drive-2 reset flop is barred as in the kit's own flow.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Without the technology LEF the wires come from the library's wire load
# model, which about doubles a block of this size
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and stored polarity, and constant or equal
# registers stay, so that the register-by-register checks against the RTL
# can pair every flop
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

read_rtl -top $top {*}$rtl_files

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# An instantiated clock gate with a constant enable would otherwise be
# folded away
set clock_gates [get_cells -hierarchical *u_gate -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Paths between registers are built 5% longer than the constraints make
# them, as room for what placement and repair lose beyond the derates
set_layout_estimate -figures {derate 0.05}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_estimate               > $out_dir/estimate.txt
report_check_types -violators > $out_dir/electrical.txt
write_register_record -flat     $out_dir/registers.tsv
write_netlist                   $out_dir/$top.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Logic cells leave out buffers and tie cells, which layout rebuilds
array set count {all 0 macros 0 registers 0 clock_gates 0 buffers 0 ties 0}
array set area  {all 0.0 macros 0.0}
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] "\n"] {
    lassign $line number cell_area cell
    if {[llength $line] != 3 || ![string match {sg13g2_*} $cell] && ![string match {RM_*} $cell]} {
        continue
    }
    set group ""
    switch -glob -- $cell {
        RM_*           { set group macros }
        sg13g2_df*     { set group registers }
        sg13g2_slgcp*  { set group clock_gates }
        sg13g2_buf*    { set group buffers }
        sg13g2_tie*    { set group ties }
    }
    if {$group ne ""} {
        incr count($group) $number
    }
    if {$group eq "macros"} {
        set area(macros) [expr {$area(macros) + $cell_area}]
    }
    incr count(all) $number
    set area(all) [expr {$area(all) + $cell_area}]
}
close $usage

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %12d" "cells"                $count(all)]
puts $summary [format "%-24s %12d" "logic cells"          [expr {$count(all) - $count(buffers) - $count(ties)}]]
puts $summary [format "%-24s %12d" "registers"            $count(registers)]
puts $summary [format "%-24s %12d" "clock gates"          $count(clock_gates)]
puts $summary [format "%-24s %12d" "buffers"              $count(buffers)]
puts $summary [format "%-24s %12d" "tie cells"            $count(ties)]
puts $summary [format "%-24s %12d" "macros"               $count(macros)]
puts $summary [format "%-24s %12.1f" "standard cell area"   [expr {$area(all) - $area(macros)}]]
puts $summary [format "%-24s %12.1f" "macro area"           $area(macros)]
puts $summary [format "%-24s %12.3f" "worst slack, ideal"   [worst_slack -max]]
close $summary
