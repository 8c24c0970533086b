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
# Tree buffers and their sinks
# ----------------------------------------------------------------------------
# The walk stops at the first cell that is not a buffer, so the clock gates
# keep the subtrees behind them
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
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend nets [[$inst findITerm X] getNet]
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
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
}
foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

write_db $database
puts "drop_clock_tree: [llength $buffers] buffers of $clock removed, [llength $sinks] pins now on\
    the port in $database"
