# ============================================================================
# swap_scan_flops.tcl
# Planted fault: two flops of scan chain 0 swapped
# ============================================================================

# Relative paths, so that a copy of the project damages its own build
set database   build/pnr/placed.odb
set order_file build/pnr/scan_order.txt
set chain      0
set positions  {100 700}

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Split by spaces, so that the escaped brackets of the names stay as written
set names {}
set channel [open $order_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split [string trim $line] " "] row_chain position name
    if {$row_chain == $chain && $position in $positions} {
        dict set names $position $name
    }
}
close $channel

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each flop takes the scan input of the other. The chain then skips the flops
# between the two, and those flops close into a loop of their own.
set iterms {}
set nets {}
foreach position $positions {
    if {![dict exists $names $position]} {
        error "swap_scan_flops: no flop at position $position of chain $chain in $order_file"
    }
    set inst [$block findInst [dict get $names $position]]
    if {$inst eq "NULL"} {
        error "swap_scan_flops: [dict get $names $position] is not in $database"
    }
    set iterm [$inst findITerm SCD]
    lappend iterms $iterm
    lappend nets [$iterm getNet]
}

foreach iterm $iterms net [lreverse $nets] {
    $iterm disconnect
    $iterm connect $net
}

write_db $database
puts "swap_scan_flops: chain $chain positions $positions swapped in $database:\
    [join [dict values $names] {, }]"
