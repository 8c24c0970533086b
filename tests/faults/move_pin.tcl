# ============================================================================
# move_pin.tcl
# Planted fault: one signal pin off its table position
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
read_db $in_db

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------
# clk goes four Metal3 tracks north, which keeps it on the east edge within
# the mid-height window, so only the pin table can tell
set name   clk
set shift  1.68
set block  [ord::get_db_block]
set bterm  [$block findBTerm $name]
set offset [expr {round($shift * [$block getDefUnits])}]

set bpin   [lindex [$bterm getBPins] 0]
set box    [lindex [$bpin getBoxes] 0]
set layer  [$box getTechLayer]
set status [$bpin getPlacementStatus]
set corners [list [$box xMin] [expr {[$box yMin] + $offset}] [$box xMax] [expr {[$box yMax] + $offset}]]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus $status

write_db $out_db
puts [format "move_pin: %s moved %.2f um north into %s" $name $shift $out_db]
