# ============================================================================
# drop_clock_tree.tcl
# Planted fault: clk tree removed after clock tree synthesis
# ============================================================================

# Relative paths, so that a copy of the project damages its own build
set database build/pnr/cts.odb
set clock    clk

read_db $database
set block [ord::get_db_block]
set root  [[$block findBTerm $clock] getNet]

# ----------------------------------------------------------------------------
# Tree buffers, inverters and their sinks
# ----------------------------------------------------------------------------
# The walk stops at the first cell that is neither a buffer nor an inverter,
# so the clock gates keep the subtrees behind them
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "drop_clock_tree: [$inst getName] has no output"
}

set buffers {}
set sinks {}
set nets [list $root]
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            lappend buffers $inst
            lappend nets [output_net $inst]
        } else {
            lappend sinks $iterm
        }
    }
}
if {[llength $buffers] == 0} {
    error "drop_clock_tree: $clock has no buffer tree in $database"
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------
# The spare clock gates are held from repair, so they are freed first
foreach iterm $sinks {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $root
}
foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

write_db $database
puts "drop_clock_tree: [llength $buffers] buffers of $clock removed, [llength $sinks] pins now on\
    the port in $database"
