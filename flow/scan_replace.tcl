# ============================================================================
# scan_replace.tcl
# Swap plain flops for the kit's scan flops
# ============================================================================

# The scan twin of flop sg13g2_NAME is sg13g2_sNAME, with SCE and SCD added.
# Scan data pins stay open until scan_stitch.tcl chains them by location
# after global placement. A tie on each would take room beside every flop
# during global placement and leave holes once removed.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace: port scan_en drives no net"
}

# Swap
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$master getName]
    if {![regsub {^sg13g2_} $name sg13g2_s scan_name]} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    foreach {pin net} $connections {
        if {[$scan_master findMTerm $pin] eq "NULL"} {
            error "scan_replace: $name pin $pin is missing on [$scan_master getName]"
        }
    }

    set inst_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    $inst setDoNotTouch $dont_touch

    dict incr kinds "$name -> [$scan_master getName]"
    incr swapped
}

dict for {kind count} $kinds {
    puts [format "scan_replace: %6d %s" $count $kind]
}
puts "scan_replace: $swapped flops swapped"
