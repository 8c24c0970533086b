# ============================================================================
# layout_hooks.tcl
# Layout tool commands outside OpenROAD's set
# ============================================================================

# Tracks snapped to the cells' pin grid
proc align_routing_tracks {} {
    align_tracks
}

# Trial global route of a copy; true when it ends without overflow
proc placed_routability {report} {
    return [check_routability -report_file $report]
}

# Setup and hold repair on extracted wires, rerouting and extracting each round
proc repair_extracted_timing {setup_margin hold_margin rules iterations} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_end_iter $iterations]
}
