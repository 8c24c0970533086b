# ============================================================================
# spare_trial.tcl
# Metal-only trial: a spare clock gate opened by a spare inverter
# ============================================================================

# On a copy of the finished layout, the first spare clock gate of a group
# takes GATE from the output of a spare inverter of the same group, whose
# input stays tied low, in place of its hold flop (Chaves-MPR Block
# Specification, section 13.4). The touched nets are routed again
# incrementally. The trial passes when no cell is added, removed, resized or
# moved, the router reports no violation, and the gate's flops have a clock
# in the timer before and after. The finished layout itself is not changed.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

set group   [setting TRIAL_GROUP pix0]
set out_dir [file normalize [setting TRIAL_OUT $repo_dir/build/checks/spare_trial]]
file mkdir $out_dir

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results_dir/final.odb
set ::MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

set block [ord::get_db_block]
proc trial {text} {
    puts "spare_trial: $text"
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
# The gate of the group's first free inverter, whose output is open
set gate_index [setting TRIAL_GATE 0]
set gate  [$block findInst spare_${group}_gate_$gate_index]
set inv   NULL
for {set index 0} {[$block findInst spare_${group}_inv_$index] ne "NULL"} {incr index} {
    set candidate [$block findInst spare_${group}_inv_$index]
    if {[[$candidate findITerm Y] getNet] eq "NULL"} {
        set inv $candidate
        break
    }
}
if {$gate eq "NULL" || $inv eq "NULL"} {
    error "spare_trial: no spare_${group}_gate_$gate_index or free inverter in group $group"
}
# The gate's flops, through the clock buffer beneath it if there is one
set flops {}
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isSequential]} {
                lappend flops $load
            } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend next [[$load findITerm X] getNet]
            }
        }
    }
    set nets $next
}
proc clock_arrivals {flops} {
    set found {}
    foreach flop $flops {
        set pins [get_pins -quiet "[$flop getName]/CLK"]
        if {[llength $pins] == 1} {
            set arrival [get_property $pins arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend found $arrival
            }
        }
    }
    return $found
}
estimate_parasitics -placement
set before_arrivals [clock_arrivals $flops]

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
set hold_net [[$gate findITerm GATE] getNet]
set inv_out  [$inv findITerm Y]
if {[$inv_out getNet] ne "NULL" && [llength [[$inv_out getNet] getITerms]] > 1} {
    error "spare_trial: [$inv getName]/Y is not open"
}
global_route -start_incremental
foreach inst [list $gate $inv] {
    $inst setDoNotTouch 0
}
[$gate findITerm GATE] disconnect
set enable [$inv_out getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block spare_${group}_enable_$gate_index]
    $inv_out connect $enable
}
[$gate findITerm GATE] connect $enable
foreach inst [list $gate $inv] {
    $inst setDoNotTouch 1
}
set touched [list $hold_net $enable]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_iterations
set_thread_count $threads
detailed_route -check_only -output_drc $out_dir/drc.rpt
set channel [open $out_dir/drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------
set changed 0
set added 0
dict for {name before} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr changed
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} {
        incr changed
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]

estimate_parasitics -placement
set after_arrivals [clock_arrivals $flops]
set length 0.0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {$length + [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    }
}
trial "[$gate getName]/GATE moved from [$hold_net getName] to [$enable getName] ([$inv getName]/Y, input tied low)"
trial [format "%d flops behind the gate, clock arrival %s ns before and %s ns after" [llength $flops] \
    [join [lmap a [lrange $before_arrivals 0 0] {format %.3f $a}]] [join [lmap a [lrange $after_arrivals 0 0] {format %.3f $a}]]]
trial [format "cells added %d, removed, resized or moved %d; nets rerouted %d, %.1f um of wire; router violations %d" \
    $added $changed [llength $touched] $length $violations]
write_db $out_dir/trial.odb
if {$added == 0 && $changed == 0 && $violations == 0 && [llength $after_arrivals] == [llength $flops] &&
    [llength $before_arrivals] == [llength $flops]} {
    trial "pass"
} else {
    trial "FAIL"
    exit 1
}
