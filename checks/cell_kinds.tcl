# ============================================================================
# cell_kinds.tcl
# Placed cells of a layout database by kind
# ============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set database $::env(CELL_DB)
set netlist  $repo_dir/build/synth/chaves_mpr.v
if {[info exists ::env(CELL_NETLIST)] && $::env(CELL_NETLIST) ne ""} {
    set netlist $::env(CELL_NETLIST)
}
set out_file ""
if {[info exists ::env(CELL_OUT)] && $::env(CELL_OUT) ne ""} {
    set out_file $::env(CELL_OUT)
}

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synthesized instance names
# ----------------------------------------------------------------------------
# The database escapes the brackets of a name that the netlist writes as an
# escaped identifier, so the netlist names are escaped the same way
set channel [open $netlist]
set synthesized [dict create]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> cell name]
        || $cell eq "module"} {
        continue
    }
    if {[string index $name 0] eq "\\"} {
        set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    dict set synthesized $name $cell
}
close $channel
if {[dict size $synthesized] == 0} {
    error "cell_kinds: no instances read from $netlist"
}

# After an ECO the layout keeps the base's synthesized cells, and the
# registers that the change adds come from the changed RTL's netlist
set patch_registers [dict create]
if {[info exists ::env(CELL_PATCH_NETLIST)] && $::env(CELL_PATCH_NETLIST) ne ""} {
    set channel [open $::env(CELL_PATCH_NETLIST)]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s+(sg13g2_df\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> cell name]} {
            continue
        }
        if {[string index $name 0] eq "\\"} {
            set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
        }
        if {![dict exists $synthesized $name]} {
            dict set patch_registers $name $cell
        }
    }
    close $channel
    if {[dict size $patch_registers] == 0} {
        error "cell_kinds: no new register in $::env(CELL_PATCH_NETLIST)"
    }
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
proc is_buffer {cell} {
    return [string match sg13g2_buf_* $cell]
}
proc is_inverter {cell} {
    return [string match sg13g2_inv_* $cell]
}
proc is_delay {cell} {
    return [string match sg13g2_dlygate* $cell]
}
proc is_register {cell} {
    return [expr {[string match sg13g2_*dfrbp* $cell] || [string match sg13g2_dl\[hl\]* $cell]}]
}
proc is_clock_gate {cell} {
    return [string match sg13g2_*lgcp* $cell]
}
proc is_mux {cell} {
    return [string match sg13g2_mux2_* $cell]
}

proc name_prefix {name} {
    if {[regexp {^([A-Za-z_]+?)_?\d} $name -> prefix]} {
        return $prefix*
    }
    return $name
}

proc input_iterms {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
# Walks from the root nets through buffers and inverters, and returns the
# tree cells, the sink pins by kind, the level count and the widest fanout.
# Clock gates are walked through from CLK to GCLK.
proc walk_tree {roots} {
    set cells {}
    set sinks [dict create]
    set levels 0
    set widest 0
    set seen [dict create]
    set nets $roots
    while {[llength $nets] > 0} {
        incr levels
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set fanout 0
            foreach iterm [input_iterms $net] {
                incr fanout
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                set pin  [[$iterm getMTerm] getName]
                if {[is_buffer $cell] || [is_inverter $cell]} {
                    lappend cells $inst
                    lappend next_nets [output_net $inst]
                    continue
                }
                dict incr sinks [sink_kind $cell $pin]
                if {[is_clock_gate $cell] && $pin eq "CLK"} {
                    lappend next_nets [[$inst findITerm GCLK] getNet]
                }
            }
            set widest [expr {max($widest, $fanout)}]
        }
        set nets $next_nets
    }
    return [list $cells $sinks $levels $widest]
}

proc sink_kind {cell pin} {
    if {[is_register $cell]} {
        return "register $pin"
    }
    if {[is_clock_gate $cell]} {
        return "clock gate $pin"
    }
    if {[string match RM_* $cell]} {
        return "SRAM [regsub {\[\d+\]$} $pin {}]"
    }
    return "logic"
}

proc tree_line {name tree} {
    lassign $tree cells sinks levels widest
    set buffers 0
    set inverters 0
    foreach inst $cells {
        set cell [[$inst getMaster] getName]
        if {[is_buffer $cell]} {
            incr buffers
        } elseif {[is_inverter $cell]} {
            incr inverters
        }
    }
    set pins 0
    dict for {kind count} $sinks {
        incr pins $count
    }
    set line [format "%-24s %6d pins %5d buffers %5d inverters %3d levels  widest fanout %3d" \
        $name $pins $buffers $inverters $levels $widest]
    return $line
}

# Clock trees from both clock ports to registers, gates and SRAM clock pins
set clock_roots {}
foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "cell_kinds: no port $port"
    }
    lappend clock_roots [$bterm getNet]
}
set clock_tree [walk_tree $clock_roots]

set scan_tree [walk_tree [list [[$block findBTerm scan_en] getNet]]]

# Reset trees from the last stage of each synchronizer, through its test
# mode multiplexer. The last stage also starts a scan chain and may feed
# other logic, so only the buffers on the way to the multiplexer are taken.
proc find_mux {net path} {
    foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[is_mux $cell] && [[$iterm getMTerm] getName] in {A0 A1}} {
            return [list $inst $path]
        }
        if {[is_buffer $cell] || [is_inverter $cell]} {
            set found [find_mux [output_net $inst] [concat $path [list $inst]]]
            if {[llength $found] > 0} {
                return $found
            }
        }
    }
    return {}
}

set reset_trees {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_\w+_reset)\.stage2} [$inst getName] -> unit]} {
        continue
    }
    set found [find_mux [[$inst findITerm Q] getNet] {}]
    if {[llength $found] == 0} {
        error "cell_kinds: no reset multiplexer behind $unit"
    }
    lassign $found mux path
    set tree [walk_tree [list [output_net $mux]]]
    lset tree 0 [concat $path [lindex $tree 0]]
    lappend reset_trees $unit $tree
}
if {[llength $reset_trees] == 0} {
    error "cell_kinds: no reset synchronizer found"
}

set tree_of [dict create]
foreach inst [lindex $clock_tree 0] {
    dict set tree_of [$inst getName] clock
}
foreach inst [lindex $scan_tree 0] {
    dict set tree_of [$inst getName] scan
}
foreach {unit tree} $reset_trees {
    foreach inst [lindex $tree 0] {
        dict set tree_of [$inst getName] reset
    }
}

# ----------------------------------------------------------------------------
# Net of a repair cell
# ----------------------------------------------------------------------------
# Cells that the layout added are walked through, back to the first driver
# and forward to the sinks, so that a chain of buffers is put on the net
# that it serves
proc added {inst} {
    return [expr {![dict exists $::synthesized [$inst getName]]
                  && ![is_register [[$inst getMaster] getName]]}]
}

proc first_driver {inst} {
    set steps 0
    while {[incr steps] < 200} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                set net [$iterm getNet]
                break
            }
        }
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set cell [[$driver getMaster] getName]
        if {[string match RM_* $cell]} {
            return sram
        }
        if {[is_register $cell]} {
            return register
        }
        if {![added $driver] || ![is_buffer $cell] && ![is_inverter $cell] && ![is_delay $cell]} {
            return logic
        }
        set inst $driver
    }
    return logic
}

proc final_sinks {inst} {
    set sinks {}
    set nets [list [output_net $inst]]
    set steps 0
    while {[llength $nets] > 0 && [incr steps] < 200} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend sinks port
            }
            foreach iterm [input_iterms $net] {
                set load [$iterm getInst]
                set cell [[$load getMaster] getName]
                if {[added $load] && ([is_buffer $cell] || [is_inverter $cell] || [is_delay $cell])} {
                    lappend next_nets [output_net $load]
                } elseif {[string match RM_* $cell]} {
                    lappend sinks sram
                } elseif {[is_register $cell] && [[$iterm getMTerm] getName] eq "SCD"} {
                    lappend sinks scan
                } else {
                    lappend sinks data
                }
            }
        }
        set nets $next_nets
    }
    return [lsort -unique $sinks]
}

proc net_kind {inst} {
    set driver [first_driver $inst]
    set sinks  [final_sinks $inst]
    if {$driver eq "sram" || "sram" in $sinks} {
        return "SRAM pins"
    }
    if {$driver eq "port" || "port" in $sinks} {
        return "port nets"
    }
    if {$sinks eq "scan"} {
        return "scan chain"
    }
    if {$driver eq "register"} {
        return "register outputs"
    }
    return "logic nets"
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# Fill, decap and tap cells are left out, as sign-off leaves them out of its
# cell count. The order of the tests below decides the kind of a cell that
# two rules would take.
set repair_patterns {rebuffer* fanout* load_slew* max_cap* max_length* wire* split* clone* remap*}
set spare_local {pix0 pix1 regs beam}
set spare_names {^spare_(.+)_(flop|gate|nand2|nor2|inv|a21oi|o21ai|mux2|xor2|buf|tie)_\d+$}
set kinds [dict create]
set left_out [dict create]
set unclassified {}
set total 0
set gatesyn_named 0
set hierarchical_named 0
set repair_nets [dict create]
set tie_pins [dict create]
set tie_cells [dict create]
set added_names [dict create]

proc count {kind {sub ""}} {
    dict incr ::kinds $kind
    if {$sub ne ""} {
        dict incr ::kinds "$kind: $sub"
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    set type   [$master getType]
    set name   [$inst getName]
    if {[string match CORE_SPACER* $type] || $type eq "CORE_WELLTAP"
        || [string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
        dict incr left_out $cell
        continue
    }
    incr total
    if {[regexp {^_\d+_$} $name]} {
        incr gatesyn_named
    } elseif {[string first . $name] > 0} {
        incr hierarchical_named
    }
    if {[string match spare_* $name]} {
        dict incr added_names spare_*
    } elseif {![dict exists $synthesized $name] && $cell ni {sg13g2_tiehi sg13g2_tielo}} {
        dict incr added_names [name_prefix $name]
    }

    # Spares first, by the kind of their group
    if {[string match spare_* $name]} {
        if {![regexp $spare_names $name -> group]} {
            lappend unclassified "$name ($cell)"
        } elseif {$group in $spare_local} {
            count "spare cells" "local groups"
        } elseif {[regexp {^(grid|edge)_\d+_\d+$} $group]} {
            count "spare cells" "grid groups"
        } elseif {$group eq "reg"} {
            count "spare cells" "reg_clk group"
        } else {
            lappend unclassified "$name ($cell)"
        }
    } elseif {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $cell]} {
        count "antenna diodes"
    } elseif {$cell in {sg13g2_tiehi sg13g2_tielo}} {
        count "tie cells" $cell
        set pins [input_iterms [output_net $inst]]
        dict incr tie_cells "$cell [llength $pins] pins"
        foreach iterm $pins {
            set load [[[$iterm getInst] getMaster] getName]
            set pin  [[$iterm getMTerm] getName]
            if {[string match RM_* $load]} {
                set served "SRAM pins"
            } elseif {[is_register $load]} {
                set served "register $pin"
            } elseif {[is_clock_gate $load]} {
                set served "clock gate $pin"
            } else {
                set served "logic inputs"
            }
            dict incr tie_pins "$cell $served"
        }
    } elseif {[$master isBlock]} {
        count "synthesized logic" macros
    } elseif {[dict exists $synthesized $name]} {
        if {[is_register $cell]} {
            count "synthesized logic" registers
        } elseif {[is_clock_gate $cell]} {
            count "synthesized logic" "clock gates"
        } elseif {[is_buffer $cell] || [is_inverter $cell]} {
            count "synthesized logic" "buffers and inverters"
        } else {
            count "synthesized logic" "other logic"
        }
    } elseif {[dict exists $tree_of $name]} {
        switch [dict get $tree_of $name] {
            clock { count "clock tree" [expr {[is_inverter $cell] ? "inverters" : "buffers"}] }
            scan  { count "scan_en tree" [expr {[is_inverter $cell] ? "inverters" : "buffers"}] }
            reset { count "reset trees" [expr {[is_inverter $cell] ? "inverters" : "buffers"}] }
        }
    } elseif {[dict exists $patch_registers $name]} {
        count "ECO patch" registers
    } elseif {[string match eco_* $name] && ![string match eco_hold_delay* $name]} {
        # The timing ECO stage's own hold delay cells (eco_hold_delay_N) are
        # hold buffers, counted below
        count "ECO patch" [expr {[is_buffer $cell] ? "buffers" : "logic"}]
    } elseif {[string match input* $name] || [string match output* $name]} {
        set side [expr {[string match input* $name] ? "inputs" : "outputs"}]
        if {[is_delay $cell]} {
            count "port buffers" "$side, delay cells"
        } else {
            count "port buffers" $side
        }
    } elseif {[string match hold* $name] || [is_delay $cell]} {
        set kind [net_kind $inst]
        count "hold buffers" [expr {[is_delay $cell] ? "delay cells" : "buffers"}]
        dict incr repair_nets "hold $kind"
    } else {
        set matched ""
        foreach pattern $repair_patterns {
            if {[string match $pattern $name]} {
                set matched [string trimright $pattern *]
                break
            }
        }
        if {$matched eq ""} {
            lappend unclassified "$name ($cell)"
            continue
        }
        if {[is_buffer $cell]} {
            set function buffers
        } elseif {[is_inverter $cell]} {
            set function inverters
        } else {
            set function logic
        }
        count "repair cells" "$matched $function"
        dict incr repair_nets "repair [net_kind $inst]"
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set lines {}
proc row {label count {indent 0}} {
    lappend ::lines [format "%-44s %7d" "[string repeat { } $indent]$label" $count]
}

set order {
    "synthesized logic" {registers "clock gates" macros "buffers and inverters" "other logic"}
    "clock tree"        {buffers inverters}
    "scan_en tree"      {buffers inverters}
    "reset trees"       {buffers inverters}
    "hold buffers"      {buffers "delay cells"}
    "repair cells"      {}
    "port buffers"      {inputs "inputs, delay cells" outputs "outputs, delay cells"}
    "tie cells"         {sg13g2_tiehi sg13g2_tielo}
    "antenna diodes"    {}
    "spare cells"       {"local groups" "grid groups" "reg_clk group"}
    "ECO patch"         {registers logic buffers}
}
set sum 0
foreach {kind parts} $order {
    set count 0
    if {[dict exists $kinds $kind]} {
        set count [dict get $kinds $kind]
    }
    incr sum $count
    row $kind $count
    if {$kind eq "repair cells"} {
        set parts {}
        foreach key [lsort [dict keys $kinds "repair cells: *"]] {
            lappend parts [string range $key 14 end]
        }
    }
    foreach part $parts {
        if {[dict exists $kinds "$kind: $part"]} {
            row $part [dict get $kinds "$kind: $part"] 2
        }
    }
}
lappend lines [string repeat - 52]
row "all kinds" $sum
row "cells in the database, fill left out" $total
set macros 0
if {[dict exists $kinds "synthesized logic: macros"]} {
    set macros [dict get $kinds "synthesized logic: macros"]
}
row "placed cells, macros left out" [expr {$total - $macros}]
set fill 0
dict for {cell count} $left_out {
    incr fill $count
}
row "fill, decap and tap cells" $fill

lappend lines "" "Names"
row "gatesyn names (_N_)" $gatesyn_named 2
row "hierarchical names" $hierarchical_named 2
set present 0
dict for {name cell} $synthesized {
    if {[$block findInst $name] ne "NULL"} {
        incr present
    }
}
row "synthesized instances in the netlist" [dict size $synthesized] 2
row "of them gone from the layout" [expr {[dict size $synthesized] - $present}] 2
foreach prefix [lsort [dict keys $added_names]] {
    row "added, $prefix" [dict get $added_names $prefix] 2
}

lappend lines "" "Hold and repair cells by net"
foreach key [lsort [dict keys $repair_nets]] {
    row $key [dict get $repair_nets $key] 2
}

lappend lines "" "Tie cells by pin served"
foreach key [lsort [dict keys $tie_pins]] {
    row $key [dict get $tie_pins $key] 2
}
foreach key [lsort [dict keys $tie_cells]] {
    row "cells with $key" [dict get $tie_cells $key] 2
}

lappend lines "" "Trees"
lappend lines [tree_line "clock trees" $clock_tree]
lappend lines [tree_line "scan_en tree" $scan_tree]
foreach {unit tree} $reset_trees {
    lappend lines [tree_line "reset tree $unit" $tree]
}
set trees [concat [list "clock trees" $clock_tree "scan_en tree" $scan_tree] $reset_trees]
foreach {name tree} $trees {
    dict for {kind count} [lindex $tree 1] {
        row "$name sinks, $kind" $count 2
    }
}

# Names of the tree cells show which step put them in
foreach {name tree} $trees {
    set prefixes [dict create]
    foreach inst [lindex $tree 0] {
        set cell_name [$inst getName]
        if {[dict exists $synthesized $cell_name]} {
            dict incr prefixes synthesis
        } else {
            dict incr prefixes [name_prefix $cell_name]
        }
    }
    foreach prefix [lsort [dict keys $prefixes]] {
        row "$name cells, $prefix" [dict get $prefixes $prefix] 2
    }
}

if {$out_file ne ""} {
    set channel [open $out_file w]
    puts $channel [join $lines \n]
    close $channel
}
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Every cell classified
# ----------------------------------------------------------------------------
if {[llength $unclassified] > 0} {
    error "cell_kinds: [llength $unclassified] cells unclassified, first [lrange $unclassified 0 9]"
}
if {$sum != $total} {
    error "cell_kinds: kinds add up to $sum of $total cells"
}
puts "cell_kinds: $database, [expr {$total - $macros}] placed cells and $macros macros, all classified"
