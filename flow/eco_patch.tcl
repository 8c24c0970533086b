# ============================================================================
# eco_patch.tcl
# Release 1.2 register patch on the 1.1 routed layout
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set base_db       [file normalize [setting ECO_BASE $repo_dir/build/pnr/route.odb]]
set base_chains   [file normalize [setting ECO_BASE_CHAINS $repo_dir/build/pnr/scan_order.txt]]
set changed_file  [file normalize [setting ECO_REGISTERS $repo_dir/build/eco/changed_registers.txt]]

read_corners
read_db $base_db

set ::MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
open_summary patch
note "base $base_db"

# Names in the database escape their brackets
set lb {\[}
set rb {\]}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name in the base layout"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_cell $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: $name/$pin is open in the base layout"
    }
    return $net
}

proc cell_xy {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc centroid {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [cell_xy $inst] x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every start cell with its master and place, and every signal net with its
# pins, to count what the patch changes and to find the nets to reroute
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            lappend items [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}
set pins_before [net_pins]

# Start cells stay locked through every legalization and repair below
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cell creation
# ----------------------------------------------------------------------------
# Each new cell is created unplaced and gets an anchor, the place near which
# it is legalized: the stream registers of its plane or the read data register
set new_cells {}
set anchors   [dict create]
set serial    0

proc new_net {{name ""}} {
    if {$name eq ""} {
        set name eco_net_[incr ::serial]
    }
    odb::dbNet_create $::block $name
}

proc add_cell {master anchor connections {name ""}} {
    if {$name eq ""} {
        set name eco_cell_[incr ::serial]
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "patch: cannot create $name ($master)"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    dict set ::anchors $name $anchor
    return $inst
}

# A gate with a new output net
proc gate {master anchor inputs output_pin} {
    set net [new_net]
    add_cell $master $anchor [concat $inputs [list $output_pin $net]]
    return $net
}

# The new logic reads a start net through a buffer beside its driver, so
# that the start cells see one small load, and the port timing of the
# stream and register port stays as in release 1.1. A buffer joins its
# driver's fence, so that it can sit beside it.
proc tap {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "patch: [$net getName] has no driving cell to tap"
    }
    set output [gate sg13g2_buf_1 [cell_xy $driver] [list A $net] X]
    lassign [cell_xy $driver] x y
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst [lindex $::new_cells end]
            }
        }
    }
    return $output
}

# ----------------------------------------------------------------------------
# LINES_OUT counters beside each stream register
# ----------------------------------------------------------------------------
# Both planes' count bits, indexed by plane and bit (bit 12 is bit 16 of the
# register, the waiting flag)
set count_nets [dict create]
set new_flops  {}

foreach plane {0 1} {
    set unit     u_pixel_out$plane
    set tvalid   [tap [pin_net $unit.tvalid_q\$_DFF_PP0_ Q]]
    set tlast    [tap [pin_net $unit.stream_q${lb}16$rb\$_DFF_PP0_ Q]]
    set tuser    [tap [pin_net $unit.stream_q${lb}17$rb\$_DFF_PP0_ Q]]
    set frame_start [tap [pin_net u_regs.g_plane${lb}$plane$rb.u_frames_gate.u_gate GATE]]

    # The port's input buffer feeds the stream logic
    set tready ""
    foreach iterm [[$block findNet pix${plane}_tready] getITerms] {
        set tready [[[$iterm getInst] getFirstOutput] getNet]
    }
    if {$tready eq ""} {
        error "patch: pix${plane}_tready has no input buffer"
    }
    set tready [tap $tready]

    set anchor [centroid [list [find_cell $unit.tvalid_q\$_DFF_PP0_] \
        [find_cell $unit.stream_q${lb}16$rb\$_DFF_PP0_] [find_cell $unit.stream_q${lb}17$rb\$_DFF_PP0_]]]

    # Count flops first, so that the logic can name their outputs
    set count {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend count [new_net $unit.lines_q$lb$bit$rb]
    }
    set waiting [new_net $unit.waiting_q]

    # Transfers
    set transfer [gate sg13g2_and2_1 $anchor [list A $tvalid B $tready] X]
    set first    [gate sg13g2_and2_1 $anchor [list A $transfer B $tuser] X]
    set last     [gate sg13g2_and2_1 $anchor [list A $transfer B $tlast] X]

    # Increment by last, with the carry prefix built from the flops alone, so
    # that tready passes three gates to the flops
    set prefix [lindex $count 0]
    set next {}
    for {set bit 0} {$bit < 12} {incr bit} {
        if {$bit == 0} {
            set carry $last
        } else {
            if {$bit > 1} {
                set prefix [gate sg13g2_and2_1 $anchor [list A $prefix B [lindex $count [expr {$bit - 1}]]] X]
            }
            set carry [gate sg13g2_and2_1 $anchor [list A $last B $prefix] X]
        }
        set sum [gate sg13g2_xor2_1 $anchor [list A [lindex $count $bit] B $carry] X]

        # The tuser transfer loads 1 with tlast, else 0
        if {$bit == 0} {
            lappend next [gate sg13g2_mux2_1 $anchor [list A0 $sum A1 $tlast S $first] X]
        } else {
            lappend next [gate sg13g2_nor2b_1 $anchor [list A $first B_N $sum] Y]
        }
    }

    # Waiting flag: the frame start sets it, the tuser transfer clears it
    set kept      [gate sg13g2_nor2b_1 $anchor [list A $first B_N $waiting] Y]
    set next_flag [gate sg13g2_or2_1 $anchor [list A $frame_start B $kept] X]

    # Scan flops on the count; clock, reset and scan pins are joined below
    for {set bit 0} {$bit < 12} {incr bit} {
        set flop [add_cell sg13g2_sdfrbpq_1 $anchor [list D [lindex $next $bit] Q [lindex $count $bit]] \
            $unit.lines_q$lb$bit$rb\$_DFFE_PP0P_]
        lappend new_flops [list $plane $flop]
        dict set count_nets $plane $bit [lindex $count $bit]
    }
    set flop [add_cell sg13g2_sdfrbpq_1 $anchor [list D $next_flag Q $waiting] $unit.waiting_q\$_DFF_PP0_]
    lappend new_flops [list $plane $flop]
    dict set count_nets $plane 12 $waiting
}

# ----------------------------------------------------------------------------
# Read terms in front of the read data register
# ----------------------------------------------------------------------------
# The old read multiplexer stays. Offset 0x11 of a plane block reads 0 there,
# so each LINES_OUT bit is an OR term in front of its register bit, and ID's
# two low bits are corrected at global offset 0x00.
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [tap [pin_net u_reg_port.addr_q$lb$bit$rb\$_DFF_P_ Q]]
}
lassign [lreverse $address] a11 a10 a9 a8 a7 a6 a5 a4 a3 a2 a1 a0

set read_flops {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 16} {
    lappend read_flops [find_cell u_regs.read_data_q$lb$bit$rb\$_DFF_P_]
}
set decode_anchor [centroid $read_flops]

# Plane block 0x100 or 0x200 at offset 0x11, and global offset 0x00
set high_zero  [gate sg13g2_nor4_1 $decode_anchor [list A $a11 B $a10 C $a7 D $a6] Y]
set low_zero   [gate sg13g2_nor4_1 $decode_anchor [list A $a5 B $a3 C $a2 D $a1] Y]
set offset_11  [gate sg13g2_and4_1 $decode_anchor [list A $high_zero B $low_zero C $a4 D $a0] X]
set not_a9     [gate sg13g2_inv_1 $decode_anchor [list A $a9] Y]
set not_a8     [gate sg13g2_inv_1 $decode_anchor [list A $a8] Y]
set select0    [gate sg13g2_and3_1 $decode_anchor [list A $offset_11 B $a8 C $not_a9] X]
set select1    [gate sg13g2_and3_1 $decode_anchor [list A $offset_11 B $a9 C $not_a8] X]
set rest_zero  [gate sg13g2_nor4_1 $decode_anchor [list A $a9 B $a8 C $a4 D $a0] Y]
set identity   [gate sg13g2_and3_1 $decode_anchor [list A $high_zero B $low_zero C $rest_zero] X]

set patched_registers {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 16} {
    set name  u_regs.read_data_q$lb$bit$rb\$_DFF_P_
    set flop  [find_cell $name]
    set dpin  [$flop findITerm D]
    set old   [$dpin getNet]
    set index [expr {$bit == 16 ? 12 : $bit}]
    set here  [cell_xy $flop]

    # ID reads 0x4D505202: bit 0 cleared, bit 1 set
    if {$bit == 0} {
        set old [gate sg13g2_nor2b_1 $here [list A $identity B_N $old] Y]
    } elseif {$bit == 1} {
        set old [gate sg13g2_or2_1 $here [list A $old B $identity] X]
    }

    set term [gate sg13g2_a22oi_1 $here [list A1 $select0 A2 [dict get $count_nets 0 $index] \
        B1 $select1 B2 [dict get $count_nets 1 $index]] Y]
    set value [new_net]
    add_cell sg13g2_nand2b_1 $here [list A_N $old B $term Y $value]
    $dpin disconnect
    $dpin connect $value
    lappend patched_registers [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Registers against the netlist comparison
# ----------------------------------------------------------------------------
# The patch must touch exactly the registers whose next state the RTL change
# alters, and add exactly the new ones
set expected_changed {}
set expected_added   {}
set channel [open $changed_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line kind register
    switch -- $kind {
        changed { lappend expected_changed $register }
        added   { lappend expected_added $register }
        default { error "patch: $changed_file lists a register as $kind: $register" }
    }
}
close $channel
set added_registers {}
foreach entry $new_flops {
    lappend added_registers [string map {\\ {}} [[lindex $entry 1] getName]]
}
if {[lsort $expected_changed] ne [lsort $patched_registers]} {
    error "patch: changed registers [lsort $expected_changed], patched [lsort $patched_registers]"
}
if {[lsort $expected_added] ne [lsort $added_registers]} {
    error "patch: added registers [lsort $expected_added], created [lsort $added_registers]"
}
note "registers: [llength $patched_registers] changed and [llength $added_registers] added, as the comparison lists"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# New cells go to their anchors, and legalization moves them to free sites
proc legalize {cells} {
    detailed_placement
}

foreach inst $new_cells {
    lassign [dict get $anchors [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
legalize $new_cells
note "cells placed [llength $new_cells]"

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------
# Each new flop joins a leaf of the same tree as its plane's tvalid flop: the
# free-running clock, the core reset and scan_en. A leaf takes at most
# tree_fanout sinks. Where no leaf within reach has room, a new leaf buffer
# hangs from the nearest net above a leaf. A clock leaf is in reach only
# close to one of its sinks, because a long branch on it delayed the stream
# registers it clocks by 0.3 ns.
set tree_fanout 8
set leaf_reach  [dict create CLK [expr {30 * $dbu}] RESET_B [expr {150 * $dbu}] SCE [expr {150 * $dbu}]]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Root of a net through buffers, with the buffered nets in between
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Leaves of a tree: nets with the root, driven by a buffer, that reach the pin
# kind on some flop
proc tree_leaves {root pin} {
    set leaves {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [info exists ::seen($net)]} {
            continue
        }
        set ::seen($net) 1
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[tree_root $net] eq $root} {
            lappend leaves $net
        }
    }
    array unset ::seen
    return $leaves
}

# The scan_en tree is held from repair, so its nets are opened for the
# connection and held again, and a new leaf of it is held too
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

set tree_buffers {}
proc join_tree {pin reference flops} {
    set root   [tree_root [[$reference findITerm $pin] getNet]]
    set leaves [tree_leaves $root $pin]

    # Free places on leaves, nearest first for each flop
    set room [dict create]
    foreach net $leaves {
        dict set room $net [expr {$::tree_fanout - [sink_count $net]}]
    }
    set left {}
    foreach flop $flops {
        set here [cell_xy $flop]
        set best ""
        set best_distance 1e18
        foreach net $leaves {
            if {[dict get $room $net] <= 0} {
                continue
            }
            set d 1e18
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set d [expr {min($d, [distance $here [cell_xy [$iterm getInst]]])}]
                }
            }
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best ne "" && $best_distance <= [dict get $::leaf_reach $pin]} {
            connect_pin [$flop findITerm $pin] $best
            dict incr room $best -1
        } else {
            lappend left $flop
        }
    }

    # New leaves of up to tree_fanout flops, from the net above the nearest leaf
    # that has room, with the master of that leaf's buffer. On the clock, the
    # new leaves hang from one branch buffer beside that net's driver, which
    # adds one load to it: four leaf buffers there delayed the stream
    # registers' leaf beside them by 0.12 ns.
    set joined [expr {[llength $flops] - [llength $left]}]
    set built 0
    set branch ""
    while {[llength $left] > 0} {
        set group [lrange $left 0 [expr {$::tree_fanout - 1}]]
        set left  [lrange $left $::tree_fanout end]
        set here  [centroid $group]
        set parent ""
        set master ""
        set best_distance 1e18
        foreach net $leaves {
            set buffer [[driver_of $net] getInst]
            set above  [[$buffer findITerm A] getNet]
            set source [driver_of $above]
            if {$source eq "" || [sink_count $above] >= $::tree_fanout} {
                continue
            }
            set d [distance $here [cell_xy [$source getInst]]]
            if {$d < $best_distance} {
                set parent $above
                set master [[$buffer getMaster] getName]
                set best_distance $d
            }
        }
        if {$branch ne ""} {
            set parent $branch
        }
        if {$parent eq ""} {
            error "patch: no net of the $pin tree has room for a new leaf"
        }
        if {$pin eq "CLK" && $branch eq "" && [llength $left] > 0} {
            set source [[driver_of $parent] getInst]
            set branch [new_net]
            set buffer [add_cell [[$source getMaster] getName] [cell_xy $source] {} eco_${pin}_branch_[incr ::serial]]
            connect_pin [$buffer findITerm A] $parent
            [$buffer findITerm X] connect $branch
            lappend ::tree_buffers $buffer
            set parent $branch
        }
        set net    [new_net]
        set buffer [add_cell $master $here {} eco_${pin}_leaf_[incr ::serial]]
        connect_pin [$buffer findITerm A] $parent
        [$buffer findITerm X] connect $net
        foreach flop $group {
            [$flop findITerm $pin] connect $net
        }
        if {[$parent isDoNotTouch]} {
            $net setDoNotTouch 1
            $buffer setDoNotTouch 1
        }
        lappend ::tree_buffers $buffer
        lappend leaves $net
        dict set room $net [expr {$::tree_fanout - [llength $group]}]
        incr built
    }
    note "$pin: [llength $flops] flops, $joined on start leaves, $built new leaf buffers,\
        [expr {$branch ne "" ? 1 : 0}] branch buffer"
}

foreach plane {0 1} {
    set flops {}
    foreach entry $new_flops {
        if {[lindex $entry 0] == $plane} {
            lappend flops [lindex $entry 1]
        }
    }
    set reference [find_cell u_pixel_out$plane.tvalid_q\$_DFF_PP0_]
    foreach pin {CLK RESET_B SCE} {
        join_tree $pin $reference $flops
    }
}
if {[llength $tree_buffers] > 0} {
    foreach inst $tree_buffers {
        lassign [dict get $anchors [$inst getName]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    legalize $tree_buffers
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each plane's new flops form one segment, ordered from the nearest, and go
# into the link of a clk chain where they add the least wire
set chains [dict create]
set channel [open $base_chains]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line chain position name
    dict lappend chains $chain $name
}
close $channel

# Chain table of the base, for the clock and bands of each chain
set base_table [file join [file dirname $base_chains] scan_chains.txt]
set table [dict create]
set channel [open $base_table]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line chain clock flops wire bands
    dict set table $chain [list $clock $bands]
}
close $channel

foreach plane {0 1} {
    set segment {}
    foreach entry $new_flops {
        if {[lindex $entry 0] == $plane} {
            lappend segment [lindex $entry 1]
        }
    }

    # Nearest-neighbour order from the flop nearest the stream registers
    set ordered [list [lindex $segment 0]]
    set rest [lrange $segment 1 end]
    while {[llength $rest] > 0} {
        set here [cell_xy [lindex $ordered end]]
        set best 0
        set best_distance 1e18
        for {set i 0} {$i < [llength $rest]} {incr i} {
            set d [distance $here [cell_xy [lindex $rest $i]]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        lappend ordered [lindex $rest $best]
        set rest [lreplace $rest $best $best]
    }
    set head [cell_xy [lindex $ordered 0]]
    set tail [cell_xy [lindex $ordered end]]

    # Cheapest link between two flops of a clk chain
    set best_cost 1e18
    dict for {chain names} $chains {
        if {[lindex [dict get $table $chain] 0] ne "clk"} {
            continue
        }
        for {set i 0} {$i < [llength $names] - 1} {incr i} {
            set from [$block findInst [lindex $names $i]]
            set to   [$block findInst [lindex $names [expr {$i + 1}]]]
            set cost [expr {[distance [cell_xy $from] $head] + [distance $tail [cell_xy $to]] \
                - [distance [cell_xy $from] [cell_xy $to]]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $chain $i $from $to]
            }
        }
    }
    lassign $best chain index from to

    # The segment takes the scan input of the next flop, which gets the
    # segment's last output
    set scan_in [[$to findITerm SCD] getNet]
    [$to findITerm SCD] disconnect
    set previous $scan_in
    foreach flop $ordered {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    [$to findITerm SCD] connect $previous

    set names [dict get $chains $chain]
    set inserted {}
    foreach flop $ordered {
        lappend inserted [$flop getName]
    }
    dict set chains $chain [concat [lrange $names 0 $index] $inserted [lrange $names [expr {$index + 1}] end]]
    note "scan: plane $plane, [llength $ordered] flops into chain $chain after [$from getName]"
}

# Chain tables of the patched layout, in the stitch's format
set order_file [open $results_dir/scan_order.txt w]
puts $order_file "# chain position instance"
set report [open $results_dir/scan_chains.txt w]
puts $report "# chain clock     flops    wire_um bands"
dict for {chain names} $chains {
    set wire 0
    set previous ""
    set position 0
    foreach name $names {
        puts $order_file "$chain $position $name"
        incr position
        set here [cell_xy [$block findInst $name]]
        if {$previous ne ""} {
            incr wire [distance $previous $here]
        }
        set previous $here
    }
    lassign [dict get $table $chain] clock bands
    puts $report [format "%3d     %-7s %7d %10.0f %6d" $chain $clock [llength $names] \
        [expr {double($wire) / $dbu}] $bands]
}
close $order_file
close $report

# ----------------------------------------------------------------------------
# Design rules of the new nets
# ----------------------------------------------------------------------------
# Repair sees only the nets that the patch made or changed: every start cell
# and every other net is held, so that no start cell is resized or moved
set pins_patched [net_pins]
set touched {}
dict for {name items} $pins_patched {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        lappend touched $name
    }
}

set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend held_cells $inst
    }
}
set held_nets {}
set open_nets [dict create]
foreach name $touched {
    dict set open_nets $name 1
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
        lappend held_nets $net
    }
}
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design
set repair_buffers [expr {[llength [$block getInsts]] - $before_repair}]

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
note "repair_design on [llength $touched] nets: $repair_buffers cells added"

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
    }
}
legalize $added
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set moved   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
        note "moved: $name ($master, [$inst getPlacementStatus]) from $location to [$inst getLocation]"
    }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]
note "cells added [llength $added], removed $removed, resized $resized, moved $moved"
if {$moved || $resized || $removed} {
    error "patch: a start cell was moved, resized or removed"
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires
set pins_after [net_pins]
set touched {}
dict for {name items} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        lappend touched $name
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
elapsed global_route

set_thread_count $route_threads
detailed_route -output_drc $results_dir/patch_drc.rpt -droute_end_iter $route_iterations -verbose 1
set_thread_count $threads
elapsed detailed_route

note "antenna nets left: [check_antennas -report_file $results_dir/patch_antennas.rpt]"
detailed_route -check_only -output_drc $results_dir/patch_drc.rpt
set channel [open $results_dir/patch_drc.rpt]
note "router violations [regexp -all {violation type} [read $channel]]"
close $channel
note "nets rerouted [llength $touched]"

set channel [open $results_dir/patch_nets.txt w]
puts $channel "# nets rerouted by the patch"
foreach name [lsort $touched] {
    puts $channel $name
}
close $channel

write_db  $results_dir/route.odb
write_def $results_dir/route.def
elapsed done
close $summary
