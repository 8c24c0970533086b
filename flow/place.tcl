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

# ----------------------------------------------------------------------------
# Shared ties on macro pins
# ----------------------------------------------------------------------------
# repair_design later shares tie cells between neighbouring register pins, but
# leaves one on every macro pin, about 140 for each SRAM. Tied pins of a macro
# that lie within tie_span of each other share one tie cell here, up to the
# fanout limit.
set tie_span   [expr {int(40.0 * $dbu)}]
set tie_fanout 8
set ties_before 0
set ties_after  0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    foreach tie_master {sg13g2_tielo sg13g2_tiehi} {
        set tied {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_master} {
                    lassign [$iterm getAvgXY] found x y
                    lappend tied [list $x $iterm [$other getInst] $net]
                }
            }
        }
        incr ties_before [llength $tied]

        set group_x  ""
        set group_net ""
        set members 0
        foreach entry [lsort -integer -index 0 $tied] {
            lassign $entry x iterm tie net
            if {$group_net ne "" && $members < $tie_fanout && $x - $group_x <= $tie_span} {
                $iterm disconnect
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                $iterm connect $group_net
                incr members
                continue
            }
            set group_x   $x
            set group_net $net
            set members   1
            incr ties_after
        }
    }
}

# repair_design would put a buffer behind every shared macro tie again
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    $net setDoNotTouch 1
                }
            }
        }
    }
}
note "macro pin ties: $ties_before tie cells shared as $ties_after"

global_placement -timing_driven -density $place_density
elapsed global_placement

# ----------------------------------------------------------------------------
# Bank registers on the pin side
# ----------------------------------------------------------------------------
# Every pin of an SRAM lies on the edge that faces the channel. Global
# placement put some registers that drive those pins, and a bank's write clock
# gate with them, in the rows beyond the far edge of the macro, so the gate
# hung 250 um from its leaf and its branch became the latest of the clk tree
# (Chaves-MPR Block Specification, section 9.1). Each register that drives a
# macro input straight, and each bank clock gate, that lies beyond its
# macro's far edge is taken to the channel rows beside the macro's pins, at
# the same x within the macro's span; the gates go to the mean place of the
# registers that they clock. Legalization finds each a free site later. The
# annealing of improve_placement drew such registers back beyond the macro
# along their scan chain, so all of these registers and gates are held in
# place while it runs.
set moved_registers 0
set moved_gates 0
set pin_side_cells {}
foreach macro $macros {
    set box [$macro getBBox]
    set facing_up [expr {[$macro getOrient] eq "MX"}]
    set pin_side_y [expr {$facing_up ? [$box yMax] + int(2 * $macro_halo * $dbu) : [$box yMin] - int(2 * $macro_halo * $dbu)}]
    set prefix [string range [$macro getName] 0 [expr {[string first .u_sram [$macro getName]] - 1}]]
    set beyond [expr {$facing_up ? "\$y < [$box yMin]" : "\$y > [$box yMax]"}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
            continue
        }
        set register [$driver getInst]
        lappend pin_side_cells $register
        lassign [$register getLocation] x y
        if {[expr $beyond]} {
            set x [expr {max([$box xMin], min($x, [$box xMax] - [[$register getMaster] getWidth]))}]
            $register setLocation $x $pin_side_y
            incr moved_registers
        }
    }
    foreach gate_name {u_capture_gate.u_gate u_read_gate.u_gate u_write_gate.u_gate} {
        set inst [$block findInst $prefix.$gate_name]
        if {$inst eq "NULL"} {
            error "place: no $prefix.$gate_name"
        }
        lappend pin_side_cells $inst
        lassign [$inst getLocation] x y
        if {![expr $beyond]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
                incr count
            }
        }
        if {$count > 0} {
            set x [expr {$sum_x / $count}]
        }
        $inst setLocation [expr {max([$box xMin], min($x, [$box xMax]))}] $pin_side_y
        incr moved_gates
    }
}
note "bank registers: $moved_registers registers and $moved_gates clock gates taken to the macro pin side"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Created at their places and fixed once the logic has its global places
# (Chaves-MPR Block Specification, section 13), before the chains and trees
# are built, so that the spare flops join the chains and the trees
source $flow_dir/spares.tcl
create_spares
elapsed spares

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched before repair and detailed placement, so that both see the chains
source $flow_dir/scan_stitch.tcl
foreach line $chain_summary {
    note $line
}
elapsed scan_stitch

# ----------------------------------------------------------------------------
# Scan enable and reset trees
# ----------------------------------------------------------------------------
# The timed placement buffers scan_en and the two resets like functional
# nets, in chains up to 27 buffers deep. Their buffers go again, on scan_en
# with the inverters, after a check that every pin sits behind an even number
# of them, and each net gets a tree by place: the pins are split into groups
# of at most 8, level by level, each group under a buffer at its centre. That
# gives the fewest levels and buffers that the fanout limit allows. scan_en
# has the 40 ns shift clock's tester budget, and its tree is kept from later
# repairs, which would split it into chains again. The resets have a
# functional period over a few pins spread across the die, so their buffers
# are stronger.
set tree_fanout 8

proc split_by_place {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set low_groups [expr {$groups / 2}]
    set count [llength $sorted]
    set low_count [expr {($count * $low_groups + $groups / 2) / $groups}]
    set low_count [expr {min($low_count, $::tree_fanout * $low_groups)}]
    set low_count [expr {max($low_count, $count - $::tree_fanout * ($groups - $low_groups))}]
    concat [split_by_place [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
           [split_by_place [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]
}

proc is_buffer {inst} {
    set cell [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]}
}

proc build_tree {root name with_inverters masters} {
    set block [ord::get_db_block]

    # Buffers and inverters below the root go
    set stripped {}
    set nets [list [list $root 0]]
    set pins {}
    while {[llength $nets] > 0} {
        set next_nets {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $cell] || ($with_inverters && [string match sg13g2_inv_* $cell])} {
                    set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
                    lappend next_nets [list [[$inst getFirstOutput] getNet] [expr {$inversions ^ $inverting}]]
                    lappend stripped $inst
                } elseif {$inversions} {
                    error "place: [$inst getName] sits behind an odd number of inverters on $name"
                } else {
                    lappend pins $iterm
                }
            }
        }
        set nets $next_nets
    }
    foreach iterm $pins {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach inst $stripped {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # Groups of at most tree_fanout by place, level by level
    set items {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend items [list [expr {int($x)}] [expr {int($y)}] $iterm]
    }
    set level 0
    set buffers 0
    set built {}
    while {[llength $items] > $::tree_fanout} {
        incr level
        set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters]) - 1}]]]
        set groups [expr {([llength $items] + $::tree_fanout - 1) / $::tree_fanout}]
        set next_items {}
        set index 0
        foreach group [split_by_place $items $groups] {
            set buffer [odb::dbInst_create $block $master ${name}_tree_buffer_${level}_$index]
            set net    [odb::dbNet_create $block ${name}_tree_net_${level}_$index]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend built $buffer $net
            lappend next_items [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set items $next_items
    }
    foreach item $items {
        [lindex $item 2] connect $root
    }
    foreach object $built {
        $object setDoNotTouch 1
    }
    note "$name tree: [llength $stripped] buffers and inverters taken out, $buffers buffers in $level levels\
          for [llength $pins] pins"
    return [lmap object $built {expr {[string match *dbNet* $object] ? $object : [continue]}}]
}

# Reset roots: the nets that reach register reset pins through buffers alone,
# tie cells aside
set reset_roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        dict set reset_roots [$net getName] $net
    }
}

build_tree [[$block findBTerm scan_en] getNet] scan_en 1 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Long reset wires beside switching ones could pick up glitches. Repair
# buffers the nets where it finds that risk, so the reset trees are left open
# to it.
set index 0
foreach root [dict values $reset_roots] {
    foreach net [build_tree $root reset_$index 0 {sg13g2_buf_4 sg13g2_buf_16}] {
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 0
            }
        }
    }
    incr index
}

# ----------------------------------------------------------------------------
# Reset ties
# ----------------------------------------------------------------------------
# Every register has a reset pin, so the 6,584 registers without a reset have
# theirs tied high. repair_design shares a tie cell only among close
# neighbours, which left about 1,040 tie cells for them. The pins are grouped
# by place into eights like the trees' leaves, each under one tie cell.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tied {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_tiehi"} {
        lassign [$pin getAvgXY] found x y
        lappend tied [list [expr {int($x)}] [expr {int($y)}] $pin]
    }
}
set old_ties {}
foreach item $tied {
    set pin [lindex $item 2]
    set net [$pin getNet]
    $pin disconnect
    dict set old_ties [$net getName] $net
}
set removed 0
foreach net [dict values $old_ties] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
        incr removed
    }
}
set index 0
foreach group [split_by_place $tied [expr {([llength $tied] + $tree_fanout - 1) / $tree_fanout}]] {
    set tie [odb::dbInst_create $block $tie_master reset_tie_cell_$index]
    set net [odb::dbNet_create $block reset_tie_net_$index]
    [$tie findITerm L_HI] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
        lassign $item x y pin
        $pin connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr index
}
note "reset ties: [llength $tied] pins on $removed tie cells regrouped under $index"

# The spare clock gates and flops now have their chain, scan_en, reset and
# clock nets, and repair keeps off them
hold_spares 1

estimate_parasitics -placement
repair_design
elapsed repair_design

detailed_placement
set pin_side_cells [lsort -unique $pin_side_cells]
foreach inst $pin_side_cells {
    $inst setPlacementStatus FIRM
}
improve_placement
foreach inst $pin_side_cells {
    $inst setPlacementStatus PLACED
}
note "bank registers: [llength $pin_side_cells] registers and gates on the macro pin side held through improve_placement"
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

# Every endpoint timed and every register clocked, but for the spare flops.
# A spare flop's clock gate has its GATE tied low, so in func its clock and
# the scan data pins that it and the flop after it read are untimed by
# design (Chaves-MPR Block Specification, section 13.4). Each such item is
# named; any other untimed item stops the stage.
proc spare_scan_pin {pin_name} {
    if {[string match spare_*_flop_*/CLK $pin_name] || [string match spare_*_flop_*/SCD $pin_name]} {
        return 1
    }
    if {![string match */SCD $pin_name]} {
        return 0
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        if {[string match spare_*_flop_*/Q [get_full_name $driver]]} {
            return 1
        }
    }
    return 0
}
set setup_report $results_dir/placed_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set spare_items 0
set other_items {}
set finding ""
set report [open $setup_report]
foreach line [split [read $report] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[string match "Warning: *" $line]} {
        set finding $line
        continue
    }
    set label [string trim $line]
    if {[string match "  *" $line] && $finding ne "" && [spare_scan_pin $label]} {
        incr spare_items
    } else {
        lappend other_items "$finding $label"
    }
}
close $report
note "untimed in func by design: $spare_items spare flop clock and scan data pins"
if {[llength $other_items] > 0} {
    puts [join $other_items \n]
    error "place: the constraints leave [llength $other_items] endpoints or registers untimed"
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
