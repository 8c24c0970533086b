# ============================================================================
# spares.tcl
# Spare cells for metal-only changes (Chaves-MPR Block Specification, 13)
# ============================================================================

# Sourced by place.tcl after global placement, which calls create_spares
# before the scan chains and trees are built, and by cts.tcl, which calls
# hold_spares around clock tree synthesis. Every spare instance is named
# spare_GROUP_KIND_N, and the floorplan check reads these names.

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Cells of each kind in each kind of group, in the order they are laid out
set spare_masters {
    flop  sg13g2_sdfrbpq_1
    gate  sg13g2_slgcp_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2  sg13g2_mux2_1
    xor2  sg13g2_xor2_1
    buf   sg13g2_buf_4
    tie   sg13g2_tielo
}
set spare_mix {
    local {flop 13 gate 2 nand2 16 nor2 12 inv 12 a21oi 8 o21ai 8 mux2 6 xor2 6 buf 4}
    grid  {flop 2 gate 1 nand2 2 nor2 2 inv 2 a21oi 1 o21ai 1 mux2 1 xor2 1 buf 2}
    reg   {flop 4 gate 1 nand2 4 nor2 2 inv 2 a21oi 1 o21ai 1 mux2 1 xor2 0 buf 1}
}

# Inputs on one tie cell, the kit's fanout limit
set spare_tie_fanout 8

# Local groups: the registers each stands beside, by instance name pattern
set spare_sites {
    pix0 {u_pixel_out0.stream_q*}
    pix1 {u_pixel_out1.stream_q*}
    regs {u_regs.read_data_q*}
    beam {u_beam_in.slot0* u_beam_in.slot1*}
}

# Widths of the laid-out groups along a row, in um
set spare_local_width 60.0
set spare_grid_width  20.0

# Grid: a row at the die's mid-height through the channel and the logic, and
# rows spare_grid_dy above and below it east of the SRAMs, with columns every
# spare_grid_dx from spare_grid_x0. The rows between the SRAMs and the die's
# long edges get a row of edge groups each, every spare_edge_dx.
set spare_grid_dx 300.0
set spare_grid_dy 285.0
set spare_grid_x0 110.0
set spare_edge_x0 175.0
set spare_edge_dx 450.0
set spare_edge_count 4

# The reg_clk group stands this far from the east edge of the core, in um
set spare_reg_inset 30.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc spare_note {text} {
    if {[llength [info procs ::note]] > 0} {
        ::note $text
    } else {
        puts "spares: $text"
    }
}

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Spare clock gates and flops are the spares that sit on the trees' nets
proc spare_on_trees {inst} {
    expr {[string match spare_*_flop_* [$inst getName]] || [string match spare_*_gate_* [$inst getName]]}
}

# dont_touch on the spares that sit on the trees' nets, on (1) or off (0)
proc hold_spares {on} {
    set count 0
    foreach inst [spare_instances] {
        if {[spare_on_trees $inst]} {
            $inst setDoNotTouch $on
            incr count
        }
    }
    spare_note "spares: dont_touch [expr {$on ? "set" : "cleared"}] on $count spare clock gates and flops"
}

# Driving net of a register reset pin, for the first instance that matches
proc spare_reset_net {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return $net
        }
    }
    error "spares: no register matching $pattern has a reset net"
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows as {y x_min x_max}, in database units, and the intervals that fixed
# cells and earlier spares hold on each row
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    }
    lsort -integer -index 0 $rows
}

proc spare_taken_init {} {
    global spare_taken
    set spare_taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc spare_free {y x0 x1} {
    global spare_taken
    if {![dict exists $spare_taken $y]} {
        return 1
    }
    foreach span [dict get $spare_taken $y] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} {
            return 0
        }
    }
    return 1
}

# Whether a box overlaps any fence
proc spare_in_fence {x0 y0 x1 y1} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                return 1
            }
        }
    }
    return 0
}

# The region box that holds a point, or ""
proc spare_region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [list $region $box]
            }
        }
    }
    return ""
}

# Lays out masters on free sites of rows, from the row at first_y outwards in
# the row order given by direction (1 up, -1 down, 0 alternating around
# first_y), each row from x_centre - width/2 to x_centre + width/2. Returns
# the locations {x y orient} in the order of the masters. A group inside a
# fence stays inside its box, and one outside every fence stays out of them.
proc spare_layout {masters x_centre first_y width direction region_box} {
    global spare_taken dbu
    set rows [spare_rows]
    set ys [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
    set start [lsearch -sorted -integer -bisect $ys $first_y]
    if {$start < 0} {
        set start 0
    }
    set order {}
    if {$direction == 0} {
        for {set step 0} {$step < [llength $ys]} {incr step} {
            foreach index [list [expr {$start + $step}] [expr {$start - $step - 1}]] {
                if {$index >= 0 && $index < [llength $ys]} {
                    lappend order [lindex $ys $index]
                }
            }
        }
    } elseif {$direction > 0} {
        set order [lrange $ys $start end]
    } else {
        set order [lreverse [lrange $ys 0 $start]]
    }

    set site  [lindex [[ord::get_db_block] getRows] 0]
    set site_width [[$site getSite] getWidth]
    set half  [expr {round($width * $dbu / 2.0)}]
    set left  [expr {$x_centre - $half}]
    set right [expr {$x_centre + $half}]
    set placed {}
    set queue $masters
    foreach y $order {
        if {[llength $queue] == 0} {
            break
        }
        foreach row $rows {
            lassign $row row_y row_x0 row_x1
            if {$row_y != $y} {
                continue
            }
            set x [expr {max($left, $row_x0)}]
            set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            while {[llength $queue] > 0} {
                set master [lindex $queue 0]
                set w [$master getWidth]
                if {$x + $w > min($right, $row_x1)} {
                    break
                }
                set height [$master getHeight]
                set fits [spare_free $y $x [expr {$x + $w}]]
                if {$region_box ne ""} {
                    lassign $region_box bx0 by0 bx1 by1
                    if {$x < $bx0 || $x + $w > $bx1 || $y < $by0 || $y + $height > $by1} {
                        set fits 0
                    }
                } elseif {[spare_in_fence $x $y [expr {$x + $w}] [expr {$y + $height}]]} {
                    set fits 0
                }
                if {!$fits} {
                    incr x $site_width
                    continue
                }
                lappend placed [list $x $y]
                dict lappend spare_taken $y [list $x [expr {$x + $w}]]
                set queue [lrange $queue 1 end]
                incr x $w
            }
        }
    }
    if {[llength $queue] > 0} {
        error "spares: [llength $queue] cells found no free site near [expr {double($x_centre) / $dbu}] [expr {double($first_y) / $dbu}]"
    }
    return $placed
}

# Connects a pin to the caller's next tie net, spare_tie_fanout pins a tie
proc spare_tie_pin {iterm} {
    upvar 1 tie_nets tie_nets tie_slot tie_slot
    $iterm connect [lindex $tie_nets [expr {$tie_slot / $::spare_tie_fanout}]]
    incr tie_slot
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------
# Creates the group's cells, lays them out and connects them. The clock and
# reset nets are the port clock net and a reset net of the domain; the tree
# builders that run next put them under their trees.
proc spare_group {group kind x_centre first_y width direction region clock_net reset_net} {
    global spare_masters spare_mix spare_tie_fanout
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set mix   [dict get $spare_mix $kind]
    set scan_net [[$block findBTerm scan_en] getNet]

    # Instances in layout order: each gate beside its flops, then the logic
    set names {}
    set masters {}
    dict for {cell count} $mix {
        for {set i 0} {$i < $count} {incr i} {
            lappend names spare_${group}_${cell}_$i
            lappend masters [$db findMaster [dict get $spare_masters $cell]]
        }
    }

    # Tied inputs: flop D and every input of the logic and buffers. A gate's
    # GATE takes its hold flop's Q and no tie.
    set tied_pins 0
    foreach name $names master $masters {
        if {[string match *_flop_* $name]} {
            incr tied_pins
        } elseif {[string match *_gate_* $name]} {
            continue
        } else {
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    incr tied_pins
                }
            }
        }
    }
    set ties [expr {($tied_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set tie_master [$db findMaster [dict get $spare_masters tie]]
    set tie_names {}
    set tie_masters {}
    for {set i 0} {$i < $ties} {incr i} {
        lappend tie_names spare_${group}_tie_$i
        lappend tie_masters $tie_master
    }
    # Ties are laid out first, nearest the group's register
    set names   [concat $tie_names $names]
    set masters [concat $tie_masters $masters]

    set region_box ""
    if {$region ne ""} {
        set box [lindex [$region getBoundaries] 0]
        set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set places [spare_layout $masters $x_centre $first_y $width $direction $region_box]

    set insts {}
    foreach name $names master $masters place $places {
        set inst [odb::dbInst_create $block $master $name]
        lassign $place x y
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
                $inst setOrient [$row getOrient]
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$region ne ""} {
            $region addInst $inst
        }
        lappend insts $inst
    }

    # Tie nets, filled in order
    set tie_insts [lrange $insts 0 [expr {$ties - 1}]]
    set tie_nets {}
    set index 0
    foreach tie $tie_insts {
        set net [odb::dbNet_create $block spare_${group}_tie_net_$index]
        [$tie findITerm L_LO] connect $net
        lappend tie_nets $net
        incr index
    }
    set tie_slot 0

    set gates [lsearch -all -inline -glob $names spare_${group}_gate_*]
    set flops [lsearch -all -inline -glob $names spare_${group}_flop_*]
    set gate_count [llength $gates]
    set gclk_nets {}
    set index 0
    foreach name $gates {
        set gate [$block findInst $name]
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm SCE] connect $scan_net
        set gclk [odb::dbNet_create $block spare_${group}_gclk_$index]
        [$gate findITerm GCLK] connect $gclk
        lappend gclk_nets $gclk
        incr index
    }
    # Flops split over the gates as evenly as the order allows: 7 and 6 of 13.
    # The first flop of each gate is its hold flop, whose Q drives the gate's
    # GATE: a core reset clears it and so closes the gate in func, scan_en
    # opens the gate in shift, and the edge after scan_en falls loads the
    # tied D and closes the gate again (section 13.4).
    set index 0
    set per_gate [expr {([llength $flops] + $gate_count - 1) / $gate_count}]
    foreach name $flops {
        set flop [$block findInst $name]
        set gate_index [expr {$index / $per_gate}]
        [$flop findITerm CLK] connect [lindex $gclk_nets $gate_index]
        [$flop findITerm RESET_B] connect $reset_net
        [$flop findITerm SCE] connect $scan_net
        spare_tie_pin [$flop findITerm D]
        if {$index % $per_gate == 0} {
            set hold [odb::dbNet_create $block spare_${group}_hold_$gate_index]
            [$flop findITerm Q] connect $hold
            [[$block findInst [lindex $gates $gate_index]] findITerm GATE] connect $hold
        }
        incr index
    }
    foreach inst $insts {
        set name [$inst getName]
        if {[string match *_flop_* $name] || [string match *_gate_* $name] || [string match *_tie_* $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                spare_tie_pin $iterm
            }
        }
        # Gates and buffers sit on no tree, so they are held from the start
        $inst setDoNotTouch 1
    }
    foreach tie $tie_insts {
        $tie setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu $::dbu
    spare_note [format "spares: group %-10s %3d cells %7.1f um2 at %8.2f %7.2f, %d ties for %d inputs" \
        $group [llength $insts] [expr {$area / $dbu / $dbu}] [expr {$sum_x / [llength $insts] / $dbu}] \
        [expr {$sum_y / [llength $insts] / $dbu}] $ties $tie_slot]
    return $insts
}

# ----------------------------------------------------------------------------
# All groups
# ----------------------------------------------------------------------------
proc create_spares {} {
    global spare_sites spare_local_width spare_grid_width spare_grid_dx spare_grid_dy spare_grid_x0
    global spare_edge_x0 spare_edge_dx spare_edge_count spare_reg_inset spare_taken dbu
    set block [ord::get_db_block]
    spare_taken_init

    set core [$block getCoreArea]
    set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set clk_net     [[$block findBTerm clk] getNet]
    set reg_clk_net [[$block findBTerm reg_clk] getNet]
    set core_reset  [spare_reset_net u_pixel_out0.*]
    set reg_reset   [spare_reset_net u_reg_port.*]

    # SRAM block's east end and its south and north edges, from the macros
    set sram_east  0
    set sram_south ""
    set sram_north ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set sram_east  [expr {max($sram_east, [$box xMax])}]
            set sram_south [expr {$sram_south eq "" ? [$box yMin] : min($sram_south, [$box yMin])}]
            set sram_north [expr {$sram_north eq "" ? [$box yMax] : max($sram_north, [$box yMax])}]
        }
    }

    set all {}

    # Grid
    set column 0
    set x [expr {round($spare_grid_x0 * $dbu) + [$core xMin]}]
    while {$x < [$core xMax]} {
        set row 0
        foreach dy [list [expr {-$spare_grid_dy}] 0.0 $spare_grid_dy] {
            if {$dy != 0.0 && $x < $sram_east} {
                incr row
                continue
            }
            set y [expr {$mid_y + round($dy * $dbu)}]
            lappend all {*}[spare_group grid_${column}_$row grid $x $y $spare_grid_width 0 "" \
                                $clk_net $core_reset]
            incr row
        }
        incr column
        set x [expr {$x + round($spare_grid_dx * $dbu)}]
    }

    # Edge groups in the rows between the SRAMs and the die's long edges
    set south_y [expr {([$core yMin] + $sram_south) / 2}]
    set north_y [expr {([$core yMax] + $sram_north) / 2}]
    for {set index 0} {$index < $spare_edge_count} {incr index} {
        set x [expr {[$core xMin] + round(($spare_edge_x0 + $index * $spare_edge_dx) * $dbu)}]
        foreach {row y} [list 0 $south_y 2 $north_y] {
            lappend all {*}[spare_group edge_${index}_$row grid $x $y $spare_grid_width 0 "" \
                                $clk_net $core_reset]
        }
    }

    # reg_clk group at the east edge, by the register port
    set x [expr {[$core xMax] - round($spare_reg_inset * $dbu)}]
    lappend all {*}[spare_group reg reg $x $mid_y $spare_local_width 0 "" $reg_clk_net $reg_reset]

    # Local groups beside their registers, on the side towards mid-height.
    # They are laid out last, since they follow their registers and may move
    # a little, while a grid group must keep its row and column: laid out
    # first, the regs group once took the sites of grid_10_1.
    dict for {group patterns} $spare_sites {
        set regs {}
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                    lappend regs $inst
                    break
                }
            }
        }
        if {[llength $regs] == 0} {
            error "spares: no register for group $group"
        }
        set sum_x 0.0
        set y_min ""
        set y_max ""
        set sum_y 0.0
        foreach inst $regs {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            set y_min [expr {$y_min eq "" ? [$box yMin] : min($y_min, [$box yMin])}]
            set y_max [expr {$y_max eq "" ? [$box yMax] : max($y_max, [$box yMax])}]
        }
        set x [expr {round($sum_x / [llength $regs])}]
        set y [expr {round($sum_y / [llength $regs])}]
        # The register's own fence holds its group
        set region ""
        set found [spare_region_at $x $y]
        if {$found ne ""} {
            set region [lindex $found 0]
        }
        if {$y > $mid_y} {
            set direction -1
            set first_y [expr {$y_min - 1}]
        } else {
            set direction 1
            set first_y [expr {$y_max + 1}]
        }
        # Registers placed against one end of their fence leave no rows
        # beyond them, and the group then takes the rows around their centre
        set taken $spare_taken
        if {[catch {spare_group $group local $x $first_y $spare_local_width $direction $region \
                        $clk_net $core_reset} cells]} {
            spare_note "spares: group $group takes the rows around its registers ($cells)"
            set spare_taken $taken
            set cells [spare_group $group local $x $y $spare_local_width 0 $region $clk_net $core_reset]
        }
        lappend all {*}$cells
    }

    set area 0.0
    foreach inst $all {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    spare_note [format "spares: %d cells, %.1f um2, %.3f%% of the core" [llength $all] \
        [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $core_area}]]
    return $all
}
