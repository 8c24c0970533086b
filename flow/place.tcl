# ============================================================================
# place.tcl
# Global and detailed placement with placed timing reports
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results_dir/floorplan.odb

# Flow mode leaves scan_en and test_mode free, so that repair sees their trees
set ::MODE flow
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set started [clock seconds]

set summary [open $results_dir/placed_summary.txt w]
proc note {text} {
    puts "place: $text"
    puts $::summary $text
}
proc elapsed {step} {
    note [format "%-24s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every tie load gets a tie cell of its own
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement -timing_driven -density $place_density
elapsed global_placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched before repair and detailed placement, so that both see the chains
source $flow_dir/scan_stitch.tcl
foreach line $chain_summary {
    note $line
}
elapsed scan_stitch

estimate_parasitics -placement
repair_design
elapsed repair_design

detailed_placement
improve_placement
check_placement
elapsed detailed_placement

estimate_parasitics -placement
write_db  $results_dir/placed.odb
write_def $results_dir/placed.def

# ----------------------------------------------------------------------------
# Timing in functional mode
# ----------------------------------------------------------------------------
set ::MODE func
read_sdc $sdc_file
estimate_parasitics -placement

# Every endpoint timed and every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "place: the constraints leave endpoints or registers untimed"
}

set timing_report $results_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $timing_report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $timing_report

foreach clock_name {clk reg_clk} {
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock_name -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [$path slack]}]
        incr count
    }
    set worst [[find_timing_paths -path_group $clock_name -path_delay max -group_path_count 1] slack]
    note [format "%-8s worst setup slack %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
        $clock_name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
}

# ----------------------------------------------------------------------------
# SRAM read paths
# ----------------------------------------------------------------------------
# B_DOUT to the read capture register of each bank
set read_report $results_dir/placed_sram_read.rpt
file delete $read_report
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set path [find_timing_paths -through [get_pins $name/B_DOUT*] -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        note "read $name has no timed path"
        continue
    }
    note [format "read %-36s slack %7.3f ns  to %s" [string map {\\ ""} $name] [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]]]
    report_checks -through [get_pins $name/B_DOUT*] -path_delay max -digits 3 >> $read_report
}

# ----------------------------------------------------------------------------
# Gap density and congestion
# ----------------------------------------------------------------------------
foreach region [$block getRegions] {
    set cell_area 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    foreach box [$region getBoundaries] {
        set box_area [expr {double([$box getDX]) * [$box getDY]}]
        note [format "fence %-10s %4d cells  %8.0f um2 of %8.0f um2  density %5.2f%%" \
            [$region getName] [llength [$region getRegionInsts]] [expr {$cell_area / $dbu / $dbu}] \
            [expr {$box_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $box_area}]]
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Fanout of every net from the scan_en port through buffers and inverters
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set enables   0
set buffers   0
set inverters 0
set levels    0
set widest    0
while {[llength $tree_nets] > 0} {
    incr levels
    set next_nets {}
    foreach net $tree_nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                incr buffers
            } elseif {[string match sg13g2_inv_* $cell]} {
                incr inverters
            } else {
                incr enables
                continue
            }
            lappend next_nets [[[$iterm getInst] getFirstOutput] getNet]
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set tree_nets $next_nets
}
note "scan_en tree: $enables pins, $buffers buffers, $inverters inverters, $levels levels, widest fanout $widest"

set core [$block getCoreArea]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
note [format "utilisation %5.2f%% of the core after placement and repair" \
    [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]]

set hold_slack 1.0
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set hold_slack [expr {min($hold_slack, [$path slack])}]
}
note [format "worst hold slack %.3f ns with ideal clocks" [sta::time_sta_ui $hold_slack]]

if {[placed_routability $results_dir/placed_congestion.rpt]} {
    note "congestion: global routing of a copy ends without overflow"
} else {
    note "congestion: overflow left, see placed_congestion.rpt"
}
elapsed reports

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The layout tool draws no pictures, so OpenROAD renders the placed DEF
set image_script $results_dir/placed_image.tcl
set image [open $image_script w]
puts $image "read_lef $tech_lef"
puts $image "read_lef $cell_lef"
puts $image "read_lef $sram_lef"
puts $image "read_def $results_dir/placed.def"
puts $image "save_image -width 2400 $results_dir/placed.png"
close $image
set env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -no_splash -exit $image_script 2>@1} message]} {
    note "picture failed: $message"
}
elapsed picture
close $summary
