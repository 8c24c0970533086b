# ============================================================================
# eco.tcl
# Setup and hold repair on the routed layout's extracted wires
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_corners
read_db $results_dir/route.odb

set ::MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
open_summary eco

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc checksum {file} {
    lindex [exec sha256sum $file] 0
}

# Worst slack and total negative slack over all path groups
proc slack_totals {corner delay} {
    set worst 1e9
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [$path slack])}]
    }
    set total 0.0
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [$path slack]}]
    }
    list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]
}

proc note_slack {label} {
    lassign [slack_totals slow max] worst total
    note [format "%-7s setup slow  WNS %7.3f ns  TNS %8.3f ns" $label $worst $total]
    lassign [slack_totals fast min] worst total
    note [format "%-7s hold  fast  WNS %7.3f ns  TNS %8.3f ns" $label $worst $total]
}

# Pins, masters and places of each signal net, to find what the repair touched
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set input_def $results_dir/eco_input.def
write_def $input_def
set input_digest [checksum $input_def]
read_extracted $input_def $results_dir/eco_input.spef
file delete $results_dir/eco_input.spef
note_slack before
elapsed extraction

set setup_worst 1e9
set hold_worst  1e9
foreach corner $corners {
    set setup_worst [expr {min($setup_worst, [lindex [slack_totals $corner max] 0])}]
    set hold_worst  [expr {min($hold_worst, [lindex [slack_totals $corner min] 0])}]
}
set repair_setup [expr {$setup_worst < $eco_setup_margin}]
set repair_hold  [expr {$hold_worst < $eco_hold_margin}]
note [format "margins setup %.3f ns, hold %.3f ns; worst setup %.3f ns, hold %.3f ns" \
    $eco_setup_margin $eco_hold_margin $setup_worst $hold_worst]

# ----------------------------------------------------------------------------
# Bank leaves on the extracted wires
# ----------------------------------------------------------------------------
# The tree and routing stages balance the bank leaves on estimated wires,
# which the routed extraction missed by up to 0.075 ns in trial L13. Here
# the macro clock arrivals come from sign-off's extraction. A bank whose
# macro lies more than bank_balance_fine before the latest macro has its
# leaf made one size smaller, or, where the leaf is already the smallest
# size, takes a buffer at the leaf's input, provided that the bank's latest
# register then stays before the latest register of the clk tree.
set balance_plan [bank_balance_plan]
note "bank leaves on extracted wires: [llength $balance_plan] changes planned [join $balance_plan {, }]"

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Logic stays as synthesized and unchanged cells stay where they are, so that
# only sizes and buffers change, and only the nets of those need new wires.
# The first round balances the bank leaves and repairs what the extraction
# of the routed layout shows. A later macro clock takes hold margin from the
# macro's inputs that come from outside its bank, and the timer cannot judge
# that until the changed nets are routed and extracted again, so a second
# round mends what the extraction after the first still shows. Repairing
# hold after the change on the changed nets' estimates took 135 to 193 cells
# in trials L15 and L16, and repair_timing in a second round took 194 cells
# (trial L17) where three ends lay under this stage's 10 ps margin, the worst
# at +0.009 ns. The second round therefore puts a delay cell on the pin of
# each end under the margin.
set added   0
set resized 0
set removed 0
set rerouted 0
for {set round 1} {$round <= 2} {incr round} {
    if {$round > 1} {
        set balance_plan {}
        set setup_worst 1e9
        set hold_worst  1e9
        foreach corner $corners {
            set setup_worst [expr {min($setup_worst, [lindex [slack_totals $corner max] 0])}]
            set hold_worst  [expr {min($hold_worst, [lindex [slack_totals $corner min] 0])}]
        }
        set repair_setup [expr {$setup_worst < $eco_setup_margin}]
        set repair_hold  0
        # Each end still under the hold margin takes a delay cell on its own
        # pin, rather than a repair over the whole design
        set hold_ends {}
        foreach corner $corners {
            foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $eco_hold_margin] {
                set pin [$path pin]
                if {[lsearch -exact $hold_ends $pin] < 0} {
                    lappend hold_ends $pin
                }
            }
        }
        note [format "round %d: worst setup %.3f ns, hold %.3f ns, %d hold ends under %.3f ns" \
            $round $setup_worst $hold_worst [llength $hold_ends] $eco_hold_margin]
    } else {
        set hold_ends {}
    }
    set touched {}
    set round_added 0
    set round_resized 0
    if {$repair_setup || $repair_hold || [llength $balance_plan] > 0 || [llength $hold_ends] > 0} {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        set pins_before [net_pins]

        global_route -start_incremental
        apply_bank_balance $balance_plan eco
        if {$repair_setup} {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_pin_swap \
                -skip_gate_cloning
            elapsed repair_setup
        }
        if {$repair_hold} {
            repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
            elapsed repair_hold
        }
        set index 0
        foreach pin $hold_ends {
            note "round $round: delay cell at [get_full_name $pin]"
            insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] \
                -buffer_name eco_hold_delay_$index -net_name eco_hold_delayed_$index
            incr index
        }

        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters $name]} {
                incr round_added
            } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
                incr round_resized
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set round_removed [expr {[dict size $masters] + $round_added - [llength [$block getInsts]]}]
        incr added $round_added
        incr resized $round_resized
        incr removed $round_removed

        # Unchanged cells are locked, so that legalization moves only the new
        # and resized ones
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
        note_slack placed

        dict for {name items} [net_pins] {
            if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
                lappend touched $name
            }
        }
    }
    note "round $round: cells added $round_added, resized $round_resized; nets touched [llength $touched]"

    # ------------------------------------------------------------------------
    # Nothing to repair
    # ------------------------------------------------------------------------
    if {![llength $touched] && !$round_added && !$round_resized} {
        if {$repair_setup || $repair_hold || [llength $balance_plan] > 0} {
            global_route -end_incremental
        }
        break
    }

    # ------------------------------------------------------------------------
    # Incremental routing
    # ------------------------------------------------------------------------
    # Wires of the touched nets go, so that the detailed router lays them
    # anew from the new guides
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    elapsed global_route

    set_thread_count $route_threads
    detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set_thread_count $threads
    elapsed detailed_route
    incr rerouted [llength $touched]

    # The extraction of this round's result judges the next round
    write_def $results_dir/eco.def
    read_extracted $results_dir/eco.def $results_dir/eco.spef
    file delete $results_dir/eco.spef
    note_slack "round $round"
}
note "cells added $added, resized $resized, removed $removed; nets rerouted $rerouted"

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------
# The routed database is passed on as it was read, byte for byte. The DEF
# written now must match the one written before any step ran.
if {!$added && !$resized && !$removed && !$rerouted} {
    write_def $results_dir/eco.def
    set output_digest [checksum $results_dir/eco.def]
    file delete $input_def
    if {$output_digest ne $input_digest} {
        error "eco: nothing was repaired, yet the DEF changed ($input_digest, $output_digest)"
    }
    # A copy keeps the source's date, which make would read as out of date
    file copy -force $results_dir/route.odb $results_dir/eco.odb
    file mtime $results_dir/eco.odb [clock seconds]
    note "nothing to repair: eco.odb is route.odb unchanged"
    note "DEF sha256 $output_digest before and after"
    note "odb sha256 [checksum $results_dir/route.odb] route.odb, [checksum $results_dir/eco.odb] eco.odb"
    elapsed done
    close $summary
    exit
}

note "antenna nets left: [check_antennas -report_file $results_dir/eco_antennas.rpt]"
detailed_route -check_only -output_drc $results_dir/eco_drc.rpt
set channel [open $results_dir/eco_drc.rpt]
note "router violations [regexp -all {violation type} [read $channel]]"
close $channel

write_db  $results_dir/eco.odb
write_def $results_dir/eco.def
file delete $input_def
note "DEF sha256 $input_digest before, [checksum $results_dir/eco.def] after"
elapsed write

# ----------------------------------------------------------------------------
# Extracted timing after the repair
# ----------------------------------------------------------------------------
read_extracted $results_dir/eco.def $results_dir/eco.spef
file delete $results_dir/eco.spef
note_slack after

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $results_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    >> $results_dir/eco_timing.rpt
elapsed done
close $summary
