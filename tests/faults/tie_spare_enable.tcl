# ============================================================================
# tie_spare_enable.tcl
# Planted fault: a spare clock gate with its test enable tied
# ============================================================================

# Paths are relative, so that a copy of the project damages its own build
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set in_db  [setting FAULT_DB build/pnr/final.odb]
set out_db [setting FAULT_OUT $in_db]
read_db $in_db

# ----------------------------------------------------------------------------
# Tie
# ----------------------------------------------------------------------------
# A spare gate (the first of the pix0 group unless told) takes its SCE from
# the group's first tie, as a hook-up that ties every spare input would, so
# its flops no longer shift
set group [setting FAULT_GROUP pix0]
set index [setting FAULT_GATE 0]
set block [ord::get_db_block]
set gate  [$block findInst spare_${group}_gate_$index]
set tie   [$block findNet spare_${group}_tie_net_0]
if {$gate eq "NULL" || $tie eq "NULL"} {
    error "tie_spare_enable: no spare_${group}_gate_$index or spare_${group}_tie_net_0"
}
$gate setDoNotTouch 0
$tie setDoNotTouch 0
set enable [$gate findITerm SCE]
set scan_net [$enable getNet]
set held [$scan_net isDoNotTouch]
$scan_net setDoNotTouch 0
$enable disconnect
$enable connect $tie
$scan_net setDoNotTouch $held
$tie setDoNotTouch 1
$gate setDoNotTouch 1

write_db $out_db
puts "tie_spare_enable: spare_pix0_gate_0/SCE now on [$tie getName]"
