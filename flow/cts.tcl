# ============================================================================
# cts.tcl
# Clock trees, bank branches and timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_corners
read_db $results_dir/placed.odb

set ::MODE flow
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
open_summary cts

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port needs a buffer of its own between the pin and the
# logic. A buffer that stands in a pin gap joins that gap's fence, or the
# legalizer would push it out of the gap.
set earlier [dict create]
foreach inst [$block getInsts] {
    dict set earlier [$inst getName] 1
}
buffer_ports

# A reset pin that already drove a repair buffer keeps it as its port buffer.
# Setup repair may take such a buffer out, so the reset pins' buffers are held.
foreach port {rst_n reg_rst_n} {
    set held 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
            incr held
        }
    }
    if {$held != 1} {
        error "cts: $port drives $held buffers after buffer_ports, 1 expected"
    }
}

foreach inst [$block getInsts] {
    if {[dict exists $earlier [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
            }
        }
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder hangs the macros on leaves of their own, far from their
# registers. Their clock pins are taken off the tree here and hung again
# below, beside the bank's clock gates.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        foreach name {A_CLK B_CLK} {
            [$inst findITerm $name] disconnect
        }
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The builder reconnects every sink pin, so the spare clock gates and flops
# are free while it runs, and held again before repair
source $flow_dir/spares.tcl
hold_spares 0

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -max_slew $cts_max_slew -buf_list $cts_buffers
elapsed clock_tree_synthesis

# ----------------------------------------------------------------------------
# Bank branches
# ----------------------------------------------------------------------------
# Each bank's read and write clock gates join its capture gate's leaf, and both
# macro clock pins are hung there too. The macro then shares one leaf with the
# gates of the registers that it reads from and writes to, and is clocked one
# gate and its small tree ahead of them. Plain registers make room on a full
# leaf by moving to a sibling leaf, and where none has room, or another bank
# holds the leaf, the bank gets a new sibling leaf.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Buffers between a clock net and the clock port
proc tree_depth {net} {
    set depth 0
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        incr depth
        set driver [driver_of [$input getNet]]
    }
    return $depth
}

# A buffer whose sinks are all registers, gates or macros
proc leaf_buffer {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach sink [sinks_of [$output getNet]] {
        if {[[$sink getInst] findITerm X] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# A plain register can leave a leaf for a sibling; clock gates and macros stay
proc movable {iterm} {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
          && ![string match *_gate.u_gate [$inst getName]]}
}

set emptied {}
foreach inst $macros {
    set macro [$inst getName]
    set bank_prefix [string range $macro 0 [expr {[string first .u_sram $macro] - 1}]]
    regexp {(\d+)} $macro -> bank

    set group {}
    foreach name {u_capture_gate.u_gate u_read_gate.u_gate u_write_gate.u_gate} {
        lappend group [[$block findInst $bank_prefix.$name] findITerm CLK]
    }
    set leaf_net [[lindex $group 0] getNet]
    set leaf [driver_of $leaf_net]
    set parent_net [[$leaf findITerm A] getNet]
    foreach iterm $group {
        lappend emptied [$iterm getNet]
        $iterm disconnect
    }
    lappend group [$inst findITerm A_CLK] [$inst findITerm B_CLK]
    set room [expr {$cts_cluster_size - [llength $group]}]

    foreach sink [sinks_of $leaf_net] {
        if {[llength [sinks_of $leaf_net]] <= $room} {
            break
        }
        if {![movable $sink]} {
            continue
        }
        foreach sibling [sinks_of $parent_net] {
            if {![leaf_buffer [$sibling getInst]]} {
                continue
            }
            set sibling_net [[[$sibling getInst] findITerm X] getNet]
            if {$sibling_net ne $leaf_net && [llength [sinks_of $sibling_net]] < $cts_cluster_size} {
                $sink disconnect
                $sink connect $sibling_net
                break
            }
        }
    }

    # Another bank's group can hold the leaf: this one then gets a new leaf at
    # the same depth, under the leaf's own parent or, when that is full, under
    # the clock net at the parent's depth that has room and lies nearest the
    # macro
    if {[llength [sinks_of $leaf_net]] > $room} {
        if {[llength [sinks_of $parent_net]] >= $cts_cluster_size} {
            set parent_depth [tree_depth $parent_net]
            lassign [[$inst findITerm A_CLK] getAvgXY] found macro_x macro_y
            set nearest ""
            foreach net [$block getNets] {
                if {[$net getSigType] ne "CLOCK" || [llength [sinks_of $net]] >= $cts_cluster_size} {
                    continue
                }
                set driver [driver_of $net]
                if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
                    continue
                }
                if {[tree_depth $net] != $parent_depth} {
                    continue
                }
                lassign [$driver getLocation] x y
                set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $net
                    set nearest_distance $distance
                }
            }
            if {$nearest eq ""} {
                error "cts: no leaf near bank $bank has room for its macro and clock gates"
            }
            set parent_net $nearest
        }
        set leaf [odb::dbInst_create $block [$leaf getMaster] bank${bank}_clock_buffer]
        set leaf_net [odb::dbNet_create $block bank${bank}_clock]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $parent_net
        [$leaf findITerm X] connect $leaf_net
        lassign [[$inst findITerm A_CLK] getAvgXY] found x y
        $leaf setLocation [expr {int($x)}] [expr {int($y)}]
        $leaf setPlacementStatus PLACED
    }

    foreach iterm $group {
        $iterm connect $leaf_net
    }
    note [format "bank %d macro and clock gates on %s with %d sinks" $bank \
        [$leaf getName] [llength [sinks_of $leaf_net]]]
}

# Leaves that gave up all their sinks go, and so does every buffer above
# them that is then left driving nothing
set idle [lsort -unique $emptied]
while {[llength $idle] > 0} {
    set above {}
    foreach net $idle {
        set driver [driver_of $net]
        if {[llength [sinks_of $net]] > 0 || $driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} {
            lappend above $input
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set idle [lsort -unique $above]
}

# A clock of a few registers can be left without a tree, which sign-off fails
foreach clock_name {clk reg_clk} {
    set net [$block findNet $clock_name]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $clock_root_cell -net [get_nets $clock_name] \
            -buffer_name ${clock_name}_root_buffer -net_name ${clock_name}_root
        note "$clock_name had no tree, a root buffer was inserted"
    }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Buffers go in between the clk pin and the tree until the pixel port
# registers see the clock as late as in release 1.1
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set arrival [pixel_port_arrival slow]
set delay_buffers 0
while {$arrival < $clock_port_arrival - 0.02 && $delay_buffers < 12} {
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets clk] \
        -buffer_name clk_delay_buffer_$delay_buffers -net_name clk_delay_$delay_buffers
    foreach inst [$block getInsts] {
        if {[string match clk_delay_buffer_$delay_buffers* [$inst getName]]} {
            [[$inst findITerm X] getNet] setSigType CLOCK
        }
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [pixel_port_arrival slow]
    incr delay_buffers
}
# A buffer adds about 0.1 ns, so the last one goes again when the arrival
# without it lay nearer the aim
if {$delay_buffers > 0 && $arrival - $clock_port_arrival > $clock_port_arrival - $previous} {
    incr delay_buffers -1
    set last [$block findInst clk_delay_buffer_$delay_buffers]
    if {$last eq "NULL"} {
        foreach inst [$block getInsts] {
            if {[string match clk_delay_buffer_$delay_buffers* [$inst getName]]} {
                set last $inst
            }
        }
    }
    # remove_buffers strips every buffer when its argument matches nothing
    set cells [get_cells -quiet [$last getName]]
    if {[llength $cells] != 1} {
        error "cts: delay buffer [$last getName] not found for removal"
    }
    remove_buffers $cells
    estimate_parasitics -placement
    set arrival [pixel_port_arrival slow]
}
note [format "clk: %d delay buffers at the root, pixel port registers at %.3f ns (aim %.3f ns)" \
    $delay_buffers $arrival $clock_port_arrival]

# ----------------------------------------------------------------------------
# Bank leaves in balance
# ----------------------------------------------------------------------------
# The clk spread runs from the earliest macro clock pin to the register
# behind the latest bank branch. Within a bank it is one clock gate and its
# small tree, but the builder left the banks' leaves up to 0.14 ns apart, so
# the earliest macro of one bank stood against the latest branch of another
# (Chaves-MPR Block Specification, section 9.1). A bank leaf that the clock
# reaches early is delayed until its macro's arrival lies within a few tens
# of ps of the latest, which
# delays its macro, its gates and their registers alike (balance_bank_leaves
# in stage_report.tcl). The routing stage does it again on global routes.
balance_bank_leaves tree -placement

hold_spares 1

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
# The SDC counts port delays from the mean clock arrival at the registers,
# which only exists once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
note_timing built
note_clocks built

# ----------------------------------------------------------------------------
# Transfer records
# ----------------------------------------------------------------------------
# Each plane's transfer record (transfer_q) takes tready through one AND
# gate, the shortest path from the port, and misses hold by a little. Hold
# repair mended it with a buffer on the port's own net, ahead of the port
# buffer, where it slowed every tready path into the FIFO control. A delay
# cell on the record's D pin alone, before repair, keeps the fix on that
# branch.
foreach plane {0 1} {
    set record ""
    foreach inst [$block getInsts] {
        if {[string match u_pixel_out$plane.transfer_q* [$inst getName]]} {
            set record $inst
        }
    }
    if {$record eq ""} {
        error "cts: no transfer record in u_pixel_out$plane"
    }
    insert_buffer -buffer_cell $transfer_delay_cell -load_pins [get_pins "[$record getName]/D"] \
        -buffer_name pix${plane}_transfer_delay -net_name pix${plane}_transfer_delayed
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
elapsed repair_setup

repair_timing -hold -hold_margin $hold_margin -hold_missed_only
elapsed repair_hold

detailed_placement
check_placement
estimate_parasitics -placement
elapsed detailed_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $results_dir/cts.odb

note_timing repaired
note_clocks repaired

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $results_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    >> $results_dir/cts_timing.rpt

# Trunk: the first three levels of each tree with their places
set trunk [open $results_dir/cts_trunk.rpt w]
proc walk_tree {channel net level} {
    if {$level > 3} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_inv* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $channel [format "%s%-40s %-14s %9.2f %9.2f" [string repeat "  " $level] \
            [$inst getName] [$master getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                walk_tree $channel [$output getNet] [expr {$level + 1}]
            }
        }
    }
}
foreach clock_name {clk reg_clk} {
    puts $trunk $clock_name
    walk_tree $trunk [$block findNet $clock_name] 1
}
close $trunk

# Bank branches: every macro clock pin and bank clock gate on one leaf
set banks [open $results_dir/cts_banks.rpt w]
foreach inst $macros {
    set macro [$inst getName]
    set bank_prefix [string range $macro 0 [expr {[string first .u_sram $macro] - 1}]]
    set leaf_net [[$inst findITerm A_CLK] getNet]
    set shared [list [[$inst findITerm B_CLK] getNet]]
    foreach name {u_capture_gate.u_gate u_read_gate.u_gate u_write_gate.u_gate} {
        lappend shared [[[$block findInst $bank_prefix.$name] findITerm CLK] getNet]
    }
    set together [expr {[lsort -unique $shared] eq [list $leaf_net] ? "yes" : "no"}]
    puts $banks [format "%-36s leaf %-24s sinks %d  macro and gates together: %s" \
        [string map {\\ ""} $macro] [[driver_of $leaf_net] getName] \
        [llength [sinks_of $leaf_net]] $together]
}
close $banks

set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match *clock_buffer* [$inst getName]]} {
        incr buffers
    }
}
note [format "clock buffers %d, cells %d, cell area %.0f um2" $buffers \
    [llength [$block getInsts]] [expr {$cell_area / $dbu / $dbu}]]
elapsed done
close $summary
