# ============================================================================
# eco_patch.tcl
# Release 2.1 metal-only patch with spare cells
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_corners
read_db [setting ECO_BASE $results_dir/base/final.odb]

set ::MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
open_summary patch

# ----------------------------------------------------------------------------
# Registers that the change alters
# ----------------------------------------------------------------------------
# The patch below makes exactly the change that the register comparison of
# the two netlists finds, and stops on any other list.
set expected {}
foreach plane {0 1} {
    foreach bit {0 1 2 3 4} {
        lappend expected "added u_pixel_out$plane.frames_q\[$bit\]\$_DFF_PP0_"
    }
    lappend expected "added_gate u_pixel_out$plane.u_frames_gate.u_gate"
    lappend expected "removed u_pixel_out$plane.start_q\$_DFF_PP0_"
    lappend expected "removed u_pixel_out$plane.waiting_q\$_DFF_PP0_"
}
lappend expected "changed u_regs.read_data_q\[0\]\$_DFF_P_" "changed u_regs.read_data_q\[16\]\$_DFF_P_"

set found {}
set channel [open [setting ECO_REGISTERS $repo_dir/build/eco/changed_registers.txt]]
foreach line [split [read $channel] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend found $line
    }
}
close $channel
if {[lsort $found] ne [lsort $expected]} {
    error "eco_patch: the register comparison found\n[join [lsort $found] \n]\nwhere the patch makes\n[join [lsort $expected] \n]"
}
note "registers: [llength $found] as the patch expects"

# The incremental global route follows every net that the edits touch
global_route -start_incremental

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_patch: $name/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco_patch: [$net getName] has no driving cell"
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# Back through buffers from a pin to the first cell that is not a buffer
proc source_cell {net} {
    set iterm [driver_of $net]
    while {[string match sg13g2_buf_* [master_of $iterm]]} {
        set iterm [driver_of [[[$iterm getInst] findITerm A] getNet]]
    }
    return [$iterm getInst]
}

# Nets that the patch connects, in the order that they are touched
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A spare pin leaves its tie or its hold net and joins the patch net
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    touch $net
}

# The output net of a spare cell, created on first use
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco_patch: [$inst getName]/$pin is not open"
    }
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
    touch $net
    return $net
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares are taken from a group in the order of their index, and the list of
# used ones is written for the floorplan check.
set used {}
set next_spare [dict create]
proc take {group kind} {
    set index 0
    if {[dict exists $::next_spare $group $kind]} {
        set index [dict get $::next_spare $group $kind]
    }
    set inst [$::block findInst spare_${group}_${kind}_$index]
    if {$inst eq "NULL"} {
        error "eco_patch: group $group has no spare $kind left (index $index)"
    }
    dict set ::next_spare $group $kind [expr {$index + 1}]
    $inst setDoNotTouch 0
    lappend ::used [list [$inst getName] $group $kind]
    return $inst
}

proc gate {group kind inputs output} {
    set inst [take $group $kind]
    dict for {pin net} $inputs {
        join_pin $inst $pin $net
    }
    set out [lindex [dict keys $output] 0]
    return [output_net $inst $out [dict get $output $out]]
}

# The grid buffer nearest to a point, for a net that crosses the block
proc nearest_grid_buffer {x y} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_((grid|edge)_\d+_\d+)_buf_(\d+)$} $name -> group]} {
            continue
        }
        if {[lsearch -exact -index 0 $::used $name] >= 0} {
            continue
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $inst $group]
        }
    }
    if {$best eq ""} {
        error "eco_patch: no grid buffer left"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Frame count of each plane
# ----------------------------------------------------------------------------
# The 2.0 start flop takes the FRAME_COUNT enable, the NAND of the inverted
# frame start and the core reset. The frame start alone is the input of the
# inverter on that NAND's other pin, so the count never takes the reset term.
proc frame_start_net {plane} {
    set nand [source_cell [pin_net "u_pixel_out$plane.start_q\$_DFF_PP0_" D]]
    if {[[$nand getMaster] getName] ne "sg13g2_nand2_1"} {
        error "eco_patch: plane $plane start flop is not fed by a NAND"
    }
    foreach pin {A B} {
        set net [[$nand findITerm $pin] getNet]
        set inverter [[driver_of $net] getInst]
        if {[string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
            return [[$inverter findITerm A] getNet]
        }
    }
    error "eco_patch: plane $plane frame start not found"
}

# The 2.0 waiting flag's inverse: the o21ai whose B1 is the flag, with the
# flag's D gate and the read path as its loads
proc waiting_net {plane} {
    set flag [pin_net "u_pixel_out$plane.waiting_q\$_DFF_PP0_" Q]
    foreach iterm [$flag getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_o21ai_1" && [[$iterm getMTerm] getName] eq "B1"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "eco_patch: plane $plane waiting flag's gate not found"
}

foreach plane {0 1} {
    set group     pix$plane
    set unit      u_pixel_out$plane
    set transfer  [pin_net "$unit.transfer_q\$_DFF_PP0_" Q]
    set sent      [pin_net "$unit.sent_q\[1\]\$_DFF_PP0_" Q]
    set start     [frame_start_net $plane]
    set waiting_n [waiting_net $plane]

    # The frame start crosses the block from the walker on a grid buffer
    lassign [[[driver_of $start] getInst] getLocation] sx sy
    lassign [nearest_grid_buffer $sx $sy] buffer grid
    $buffer setDoNotTouch 0
    lappend used [list [$buffer getName] $grid buf]
    join_pin $buffer A $start
    set start_far [output_net $buffer X eco_${group}_frame_start]

    # Count flops: the first spare gate's flops after its hold flop
    set clock_gate [instance spare_${group}_gate_0]
    $clock_gate setDoNotTouch 0
    lappend used [list [$clock_gate getName] $group gate]
    dict set next_spare $group gate 1
    set flops {}
    foreach index {1 2 3 4 5} {
        set flop [instance spare_${group}_flop_$index]
        $flop setDoNotTouch 0
        lappend used [list [$flop getName] $group flop]
        lappend flops $flop
    }
    dict set next_spare $group flop 6
    set q {}
    foreach flop $flops {
        lappend q [[$flop findITerm Q] getNet]
    }
    lassign $q q0 q1 q2 q3 q4
    foreach net $q {
        touch $net
    }

    # Recorded tuser transfer, and the enable: a start or that transfer alone
    set first_n [gate $group nand2 [dict create A $transfer B $sent] [dict create Y eco_${group}_first_n]]
    set first   [gate $group inv   [dict create A $first_n]          [dict create Y eco_${group}_first]]
    set enable  [gate $group xor2  [dict create A $start_far B $first] [dict create X eco_${group}_enable]]
    join_pin $clock_gate GATE $enable

    # Up while starting, down on the transfer: bit i toggles when every bit
    # below it equals the direction
    set differs {}
    foreach bit {0 1 2 3} {
        lappend differs [gate $group xor2 [dict create A [lindex $q $bit] B $start_far] \
            [dict create X eco_${group}_differs_$bit]]
    }
    lassign $differs d0 d1 d2 d3
    set toggle1 [gate $group inv  [dict create A $d0]          [dict create Y eco_${group}_toggle_1]]
    set toggle2 [gate $group nor2 [dict create A $d0 B $d1]    [dict create Y eco_${group}_toggle_2]]
    set hold2   [gate $group inv  [dict create A $toggle2]     [dict create Y eco_${group}_toggle_2_n]]
    set toggle3 [gate $group nor2 [dict create A $hold2 B $d2] [dict create Y eco_${group}_toggle_3]]
    set hold3   [gate $group inv  [dict create A $toggle3]     [dict create Y eco_${group}_toggle_3_n]]
    set toggle4 [gate $group nor2 [dict create A $hold3 B $d3] [dict create Y eco_${group}_toggle_4]]

    set next0 [gate $group inv [dict create A $q0] [dict create Y eco_${group}_next_0]]
    join_pin [lindex $flops 0] D $next0
    foreach bit {1 2 3 4} toggle [list $toggle1 $toggle2 $toggle3 $toggle4] {
        set bit_net [lindex $q $bit]
        set inverse [gate $group inv [dict create A $bit_net] [dict create Y eco_${group}_inverse_$bit]]
        set next [gate $group mux2 [dict create A0 $bit_net A1 $inverse S $toggle] \
            [dict create X eco_${group}_next_$bit]]
        join_pin [lindex $flops $bit] D $next
    }

    # Bit 16 inverted, as the read path takes it: the count is not the
    # recorded tuser transfer
    set low      [gate $group xor2 [dict create A $q0 B $first]     [dict create X eco_${group}_low]]
    set none12   [gate $group nor2 [dict create A $q1 B $q2]        [dict create Y eco_${group}_none_12]]
    set none34   [gate $group nor2 [dict create A $q3 B $q4]        [dict create Y eco_${group}_none_34]]
    set any      [gate $group nand2 [dict create A $none12 B $none34] [dict create Y eco_${group}_any]]
    set bit16_n  [gate $group nor2 [dict create A $any B $low]      [dict create Y eco_${group}_waiting_n]]

    # The read path leaves the 2.0 flag's gate, whose flag keeps its own
    # D gate as its only load
    set flag_gate [[driver_of [pin_net "$unit.waiting_q\$_DFF_PP0_" D]] getInst]
    set moved 0
    foreach iterm [$waiting_n getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $flag_gate} {
            continue
        }
        set load [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        join_pin $load $pin $bit16_n
        incr moved
    }
    if {$moved == 0} {
        error "eco_patch: plane $plane has no read path on the waiting flag"
    }
    note [format "plane %d: frame start %s, read path pins moved %d" $plane [$start getName] $moved]
}

# ----------------------------------------------------------------------------
# ID revision 3
# ----------------------------------------------------------------------------
# Bit 30 of the read value is set by the ID read alone, so bit 0 takes its
# data OR that of bit 30. The read data register spreads over 800 um and the
# regs group stands at its centre, so bit 0 takes the group nearest to its
# flop, the regs group or a grid group.
proc nearest_group {x y groups} {
    set best ""
    set best_distance 1e30
    foreach group $groups {
        set inst [$::block findInst spare_${group}_nor2_[expr {[dict exists $::next_spare $group nor2] ? [dict get $::next_spare $group nor2] : 0}]]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $group
        }
    }
    return $best
}

set id_flop  u_regs.read_data_q\[0\]\$_DFF_P_
set id_read  [pin_net u_regs.read_data_q\[30\]\$_DFF_P_ D]
set bit0_old [pin_net $id_flop D]
set groups   {regs}
foreach inst [$block getInsts] {
    if {[regexp {^spare_((grid|edge)_\d+_\d+)_nor2_0$} [$inst getName] -> group]} {
        lappend groups $group
    }
}
lassign [[instance $id_flop] getLocation] fx fy
set id_group [nearest_group $fx $fy $groups]
set bit0_n   [gate $id_group nor2 [dict create A $bit0_old B $id_read] [dict create Y eco_id_bit0_n]]
set bit0     [gate $id_group inv  [dict create A $bit0_n]               [dict create Y eco_id_bit0]]
join_pin [instance $id_flop] D $bit0
note "ID bit 0: group $id_group"

foreach entry $used {
    [instance [lindex $entry 0]] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------
set channel [open $results_dir/spares_used.txt w]
puts $channel "# generated by flow/eco_patch.tcl: spare group kind"
foreach entry [lsort -index 0 $used] {
    puts $channel [join $entry " "]
}
close $channel
set kinds [dict create]
foreach entry $used {
    dict incr kinds "[lindex $entry 1] [lindex $entry 2]"
}
dict for {kind count} $kinds {
    note [format "spares used  %-18s %3d" $kind $count]
}
note "spares used  [llength $used]"

# ----------------------------------------------------------------------------
# Routing of the patch nets
# ----------------------------------------------------------------------------
# Every other net, the clock nets included, is held as it is in 2.0 while the
# patch nets are routed: each is set special for the router, so that its
# wires stand as fixed shapes, and set back afterwards.
set patch_nets [dict values $touched]
set channel [open $results_dir/patch_nets.txt w]
puts $channel "# generated by flow/eco_patch.tcl: nets that the patch connects"
foreach net $patch_nets {
    puts $channel [$net getName]
}
close $channel
note "patch nets   [llength $patch_nets]"

# The patch nets stay on Metal2 to Metal4 (Metal1 for pin access), so that
# Via4 and Metal5 keep their 2.0 masks as the grid's layers do
set patch_top [setting ECO_TOP_LAYER Metal4]
foreach net $patch_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_net_routing -layers $min_route_layer-$patch_top [lmap net $patch_nets {get_nets -quiet [$net getName]}]
global_route -end_incremental
elapsed global_route

set held {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    $net setSpecial
    lappend held $net
}
note "held nets    [llength $held]"

set_thread_count $route_threads
detailed_route -output_drc $results_dir/patch_drc.rpt -droute_end_iter $route_iterations
set_thread_count $threads
foreach net $held {
    $net clearSpecial
}
elapsed detailed_route

detailed_route -check_only -output_drc $results_dir/patch_drc.rpt
set channel [open $results_dir/patch_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
note "router violations $violations"
check_antennas -report_file $results_dir/patch_antennas.rpt
set unrouted 0
foreach net $patch_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unrouted
        note "unrouted [$net getName]"
    }
}

# ----------------------------------------------------------------------------
# Cells against 2.0
# ----------------------------------------------------------------------------
set changed 0
dict for {name before} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} {
        incr changed
        note "cell changed $name"
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
note "cells added $added, removed, resized or moved $changed"
if {$added != 0 || $changed != 0 || $violations != 0 || $unrouted != 0} {
    error "eco_patch: cells added $added, changed $changed, router violations $violations, unrouted $unrouted"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
global_connect
write_db  $results_dir/final.odb
write_def $results_dir/final.def
elapsed write

read_extracted $results_dir/final.def $results_dir/final.spef
note_timing extracted
note_clocks extracted
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $results_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    >> $results_dir/final_timing.rpt
set patch_pins {}
foreach entry $used {
    lappend patch_pins {*}[get_pins -quiet "[lindex $entry 0]/*"]
}
report_checks -through $patch_pins -path_delay max -group_path_count 20 -digits 3 \
    > $results_dir/patch_timing.rpt
report_checks -through $patch_pins -path_delay min -group_path_count 20 -digits 3 \
    >> $results_dir/patch_timing.rpt
elapsed extraction

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
set python [setting PYTHON_EXE python3]
exec $python $flow_dir/stream_gds.py --def $results_dir/final.def --top $design \
    --tech $klayout_tech --map $layer_map \
    --lef $tech_lef --lef $cell_lef --lef $sram_lef \
    --gds $cell_gds --gds $sram_gds \
    --out $results_dir/final.gds >@ stdout 2>@ stderr
elapsed stream

set image_script $results_dir/final_image.tcl
set image [open $image_script w]
puts $image "read_lef $tech_lef"
puts $image "read_lef $cell_lef"
puts $image "read_lef $sram_lef"
puts $image "read_def $results_dir/final.def"
puts $image "save_image -width 2400 $results_dir/final.png"
close $image
set env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -no_splash -exit $image_script 2>@1} message]} {
    note "picture failed: $message"
}
elapsed done
close $summary
