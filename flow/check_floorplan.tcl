# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

set check_db [setting PNR_CHECK_DB $results_dir/placed.odb]
read_db $check_db

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc check {name passed detail} {
    global failures
    if {$passed} {
        puts [format "check_floorplan: pass  %-28s %s" $name $detail]
    } else {
        puts [format "check_floorplan: FAIL  %-28s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
check settings:utilisation [near $utilisation 0.52 1e-6] "utilisation $utilisation"
check settings:top_layer   [expr {$max_route_layer eq "Metal5"}] "signals up to $max_route_layer"

# ----------------------------------------------------------------------------
# Die, core and utilisation
# ----------------------------------------------------------------------------
# The outline is a hand-off figure, held here and not taken from config.tcl
set outline {3522.72 880.74}
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
check die:outline [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
                         [$die xMax] == round([lindex $outline 0] * $dbu) &&
                         [$die yMax] == round([lindex $outline 1] * $dbu)}] \
    [format "%.2f x %.2f um at the origin, hand-off outline %.2f x %.2f um" \
        $die_width $die_height {*}$outline]

# Margins of whole sites and rows, at least core_margin on every side
set site [[lindex [$block getRows] 0] getSite]
set margin_x [expr {int(ceil($core_margin * $dbu / [$site getWidth])) * [$site getWidth]}]
set margin_y [expr {int(ceil($core_margin * $dbu / [$site getHeight])) * [$site getHeight]}]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
check die:core [expr {$margins eq [list $margin_x $margin_y $margin_x $margin_y]}] \
    [format "core %.2f %.2f %.2f %.2f um, margins %s um" [microns [$core xMin]] [microns [$core yMin]] \
        [microns [$core xMax]] [microns [$core yMax]] [lmap margin $margins {microns $margin}]]

# Cells from the netlist (scan flops included) and macros over the core; the
# cells that placement adds for ties and repair are left out
set start_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst getSourceType] ne "TIMING"} {
        set start_area [expr {$start_area + $area}]
    } else {
        set added_area [expr {$added_area + $area}]
    }
}
set start_use  [expr {$start_area / $core_area}]
set placed_use [expr {($start_area + $added_area) / $core_area}]
check utilisation:start [near $start_use 0.52 0.01] \
    [format "%.2f%% at the start, %.2f%% placed" [expr {100 * $start_use}] [expr {100 * $placed_use}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set wrong_cell [lmap inst $macros {
    if {[[$inst getMaster] getName] eq $sram_cell} continue
    $inst getName
}]
check macros:count [expr {[llength $macros] == 8 && [llength $wrong_cell] == 0}] \
    "[llength $macros] macros of $sram_cell"

set mid_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
set lower {}
set upper {}
set bad_orient {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend bad_orient "[$inst getName] not fixed"
    }
    if {[microns [$box yMax]] < $mid_y} {
        lappend lower $inst
        if {[$inst getOrient] ne $lower_orient} {
            lappend bad_orient "[$inst getName] [$inst getOrient]"
        }
    } else {
        lappend upper $inst
        if {[$inst getOrient] ne $upper_orient} {
            lappend bad_orient "[$inst getName] [$inst getOrient]"
        }
    }
}
check macros:orientation [expr {[llength $lower] == 4 && [llength $upper] == 4 && [llength $bad_orient] == 0}] \
    "lower row $lower_orient (pins north), upper row $upper_orient (pins south) $bad_orient"

proc left_edge {first second} {
    expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}
}
if {[llength $lower] != 4 || [llength $upper] != 4} {
    error "check_floorplan: the macros do not form two rows of four"
}
set lower [lsort -command left_edge $lower]
set upper [lsort -command left_edge $upper]
set channel_height [expr {[microns [[[lindex $upper 0] getBBox] yMin]] - [microns [[[lindex $lower 0] getBBox] yMax]]}]
check macros:channel [near $channel_height $channel 10.0] [format "%.2f um" $channel_height]

set gaps {}
foreach row [list $lower $upper] {
    lappend gaps [expr {[microns [[[lindex $row 2] getBBox] xMin]] - [microns [[[lindex $row 1] getBBox] xMax]]}]
}
check macros:pin_gap [expr {[near [lindex $gaps 0] $pin_gap 10.0] && [near [lindex $gaps 1] $pin_gap 10.0]}] \
    [format "%.2f and %.2f um between the second and third macro" {*}$gaps]

set west [microns [[[lindex $lower 0] getBBox] xMin]]
check macros:west_end [expr {$west - [microns [$core xMin]] <= $macro_halo}] [format "block starts at x %.2f um" $west]

# Each B_DOUT bit drives its read capture flop alone, close to the pin
set farthest 0.0
set between {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {![[[$load getInst] getMaster] isSequential]} {
                lappend between [[$load getInst] getName]
            }
            set cell [[$load getInst] getBBox]
            set distance [microns [expr {abs([$cell xCenter] - [$pin xCenter]) + abs([$cell yCenter] - [$pin yCenter])}]]
            set farthest [expr {max($farthest, $distance)}]
        }
    }
}
check macros:capture [expr {$farthest <= 100.0 && [llength $between] == 0}] \
    [format "farthest read capture flop %.1f um from its B_DOUT pin, %d cells between" $farthest [llength $between]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [[$macro getBBox] getBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
check keepout:halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

set gap_left  [microns [[[lindex $lower 1] getBBox] xMax]]
set gap_right [microns [[[lindex $lower 2] getBBox] xMin]]
foreach fence {beam_gap pixel_gap} {
    set region [$block findRegion $fence]
    if {$region eq "NULL"} {
        check keepout:$fence 0 "no region"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set members [$region getRegionInsts]
    set outside 0
    foreach inst $members {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
            [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            incr outside
        }
    }
    set strangers 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] eq $region || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
            [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            incr strangers
        }
    }
    set in_gap [expr {[microns [$box xMin]] >= $gap_left && [microns [$box xMax]] <= $gap_right}]
    check keepout:$fence [expr {[$region getRegionType] eq "EXCLUSIVE" && $in_gap && [llength $members] > 0 &&
                                $outside == 0 && $strangers == 0}] \
        "[llength $members] members, $outside outside, $strangers other cells inside"
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
# Edge, centre along the edge (database units), layer, and the shape's width
# along the edge and depth into the die, of a pin's first shape
proc pin_edge {bterm} {
    global block
    set die [$block getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {[$box yMin] <= [$die yMin]} {
                return [list bottom $x $layer [$box dx] [$box dy]]
            }
            if {[$box yMax] >= [$die yMax]} {
                return [list top $x $layer [$box dx] [$box dy]]
            }
            if {[$box xMax] >= [$die xMax]} {
                return [list right $y $layer [$box dy] [$box dx]]
            }
            if {[$box xMin] <= [$die xMin]} {
                return [list left $y $layer [$box dy] [$box dx]]
            }
        }
    }
    return [list none 0 none 0 0]
}

set misplaced {}
set high_pins {}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lappend signal_ports $name
    lassign [pin_edge $bterm] edge position layer
    set position [microns $position]
    if {$layer ni $signal_layers} {
        lappend high_pins "$name $layer"
    }
    if {[string match beam_* $name]} {
        set good [expr {$edge eq "bottom" && $position >= $gap_left && $position <= $gap_right}]
    } elseif {[string match pix?_* $name]} {
        set good [expr {$edge eq "top" && $position >= $gap_left && $position <= $gap_right}]
    } elseif {$name eq "clk"} {
        set good [expr {$edge eq "right" && abs($position - $die_height / 2.0) <= 50.0}]
    } else {
        set good [expr {$edge eq "right"}]
    }
    if {!$good} {
        lappend misplaced "$name $edge"
    }
}
check pins:sides [expr {[llength $misplaced] == 0}] \
    "beams south and pixels north at the gap, the rest east, clk mid-height $misplaced"
check pins:layers [expr {[llength $high_pins] == 0}] "signal pins on Metal1 to Metal5 $high_pins"

# Every signal pin exactly where the pin table puts it, with the shape that
# the floorplan gives it
set table_name [file tail $pin_table]
set shape [list [expr {round($pin_width * $dbu)}] [expr {round($pin_depth * $dbu)}]]
set differ 0
set listed {}
foreach row [read_pin_table $pin_table] {
    lassign $row name edge layer position
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "check_floorplan: pin $name is in $table_name but not a port"
        incr differ
        continue
    }
    lassign [pin_edge $bterm] found_edge found_position found_layer width depth
    if {$found_edge ne $edge || $found_layer ne $layer ||
        abs($found_position - $position * $dbu) > 0.5 || [list $width $depth] ne $shape} {
        puts [format "check_floorplan: pin %s at %s %s %.3f (%.2f x %.2f um), %s has %s %s %.3f" \
            $name $found_edge $found_layer [microns $found_position] [microns $width] [microns $depth] \
            $table_name $edge $layer $position]
        incr differ
    }
}
foreach name $signal_ports {
    if {$name ni $listed} {
        puts "check_floorplan: pin $name has no row in $table_name"
        incr differ
    }
}
set duplicates [expr {[llength $listed] - [llength [lsort -unique $listed]]}]
check pins:table [expr {$differ == 0 && $duplicates == 0}] \
    "[llength $signal_ports] signal pins against $table_name, $differ differ, $duplicates rows repeated"

set max_layer [$block getMaxRoutingLayer]
set top_level [[[$db getTech] findLayer Metal5] getRoutingLevel]
check layers:routing [expr {$max_layer > 0 && $max_layer <= $top_level}] "highest signal routing level $max_layer"

set supply_pins {}
set top_metal2 0
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
check layers:supply [expr {[lsort -unique $supply_pins] eq "TopMetal1" && $top_metal2 == 0}] \
    "supply pins on [lsort -unique $supply_pins], $top_metal2 shapes on TopMetal2"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Placement drives scan_en through buffers and pairs of inverters, so a test
# enable is traced back to its port with the polarity counted on the way
proc driving_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *_inv_* $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *_buf_* $cell]} {
            return ""
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return ""
}

set plain 0
set scan 0
set gates 0
set loose 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || ![regsub {^sg13g2_} [$master getName] sg13g2_s scan_name]} {
        continue
    }
    if {[$db findMaster $scan_name] ne "NULL"} {
        incr plain
        continue
    }
    if {[$master findMTerm SCE] eq "NULL"} {
        continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan
    } else {
        incr gates
    }
    if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        incr loose
    }
}
check scan:flops [expr {$plain == 0 && $scan > 0 && $loose == 0}] \
    "$scan scan flops, $gates clock gates, $plain plain flops, $loose test enables not on scan_en"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed on $check_db"
    exit 1
}
puts "check_floorplan: all checks passed on $check_db"
