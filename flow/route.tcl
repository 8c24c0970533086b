# ============================================================================
# route.tcl
# Global routing, antenna repair and detailed routing
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_corners
read_db $results_dir/cts.odb

set ::MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
open_summary route

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $results_dir/grt_congestion.rpt -verbose
elapsed global_route

estimate_parasitics -global_routing
note_timing global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
# The tree stage balanced the bank leaves on placement estimates, which the
# routed arrivals missed by up to 0.07 ns in trial L12; global routes come
# nearer (Chaves-MPR Block Specification, section 9.1)
balance_bank_leaves global -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental
elapsed repair_global

estimate_parasitics -global_routing
note_timing repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
note "antenna nets left on global routes: [check_antennas]"
elapsed repair_antennas

write_db $results_dir/grt.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $results_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -verbose 1
elapsed detailed_route

note "antenna nets left after detailed routing: [check_antennas]"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Extraction times the clock tree differently from the estimates, by a few
# tenths of a nanosecond at the macro pins, so setup and hold are closed
# again here. Each round is routed and extracted again. This repair runs on
# the layout tool's own extractor, which takes neither the corners'
# capacitance scales nor sign-off's engine, so the ECO stage checks it again.
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
repair_extracted_timing $routed_margin $hold_margin $extraction_rules $route_iterations
elapsed repair_routed

note "antenna nets left after repair: [check_antennas -report_file $results_dir/route_antennas.rpt]"
detailed_route -check_only -output_drc $results_dir/route_drc.rpt
write_db $results_dir/route.odb
elapsed write

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
write_def $results_dir/route.def
read_extracted $results_dir/route.def $results_dir/route.spef
file delete $results_dir/route.def $results_dir/route.spef
note_timing routed
elapsed done
close $summary
