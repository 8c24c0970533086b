# ============================================================================
# cross_hold_flops.tcl
# Planted fault: the hold flops of the two spare clock gates of a local group
# crossed
# ============================================================================

# Paths are relative, so that a copy of the project damages its own build
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set in_db  [setting FAULT_DB build/pnr/placed.odb]
set out_db [setting FAULT_OUT $in_db]
set group  [setting FAULT_GROUP pix0]
read_db $in_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cross
# ----------------------------------------------------------------------------
# Gate 0 of the group takes GATE from the hold flop that gate 1 clocks, and
# gate 1 from the one that gate 0 clocks. After a scan test that ends with
# gate 0's hold flop at 0 and gate 1's at 1, gate 1 would then stay open.
set pins {}
set nets {}
set held {}
foreach index {0 1} {
    set gate [$block findInst spare_${group}_gate_$index]
    if {$gate eq "NULL"} {
        error "cross_hold_flops: no spare_${group}_gate_$index in $in_db"
    }
    set pin [$gate findITerm GATE]
    if {[$pin getNet] eq "NULL"} {
        error "cross_hold_flops: spare_${group}_gate_$index has no GATE net"
    }
    lappend held $gate [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    lappend pins $pin
    lappend nets [$pin getNet]
}
foreach pin $pins {
    $pin disconnect
}
[lindex $pins 0] connect [lindex $nets 1]
[lindex $pins 1] connect [lindex $nets 0]
foreach {gate touch} $held {
    $gate setDoNotTouch $touch
}

write_db $out_db
puts "cross_hold_flops: spare_${group}_gate_0/GATE on [[lindex $nets 1] getName], spare_${group}_gate_1/GATE on [[lindex $nets 0] getName]"
