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

# A finished database holds filler cells, which no rule here covers. They are
# taken out of the copy in memory, which is never written.
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
if {$fillers > 0} {
    puts "check_floorplan: $fillers filler cells left out"
}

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
# cells that placement adds for ties and repair are left out, and the spares
# are counted apart from the function
set start_area 0.0
set added_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$inst getSourceType] ne "TIMING"} {
        set start_area [expr {$start_area + $area}]
    } else {
        set added_area [expr {$added_area + $area}]
    }
}
set start_use  [expr {$start_area / $core_area}]
set spare_use  [expr {$spare_area / $core_area}]
set placed_use [expr {($start_area + $spare_area + $added_area) / $core_area}]
check utilisation:start [near $start_use 0.52 0.01] \
    [format "%.2f%% at the start, %.2f%% with the spares, %.2f%% placed" [expr {100 * $start_use}] \
        [expr {100 * ($start_use + $spare_use)}] [expr {100 * $placed_use}]]
check spares:area [expr {$spare_area > 0.0 && $spare_use <= 0.006}] \
    [format "%.1f um2 of spares, %.3f%% of the core, at most 0.6%%" $spare_area [expr {100 * $spare_use}]]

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
# Spare cells
# ----------------------------------------------------------------------------
# The plan of the Chaves-MPR Block Specification, section 13, is held here
# and not taken from spares.tcl. Every spare instance is named
# spare_GROUP_KIND_N.
set spare_cells {
    flop  sg13g2_sdfrbpq_1
    gate  sg13g2_slgcp_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2  sg13g2_mux2_1
    xor2  sg13g2_xor2_1
    buf   sg13g2_buf_4
    tie   sg13g2_tielo
}
set spare_mix {
    local {flop 13 gate 2 nand2 16 nor2 12 inv 12 a21oi 8 o21ai 8 mux2 6 xor2 6 buf 4 tie 21}
    grid  {flop  2 gate 1 nand2  2 nor2  2 inv  2 a21oi 1 o21ai 1 mux2 1 xor2 1 buf 2 tie  4}
    reg   {flop  4 gate 1 nand2  4 nor2  2 inv  2 a21oi 1 o21ai 1 mux2 1 xor2 0 buf 1 tie  4}
}
set spare_sites {
    pix0 {u_pixel_out0.stream_q*}
    pix1 {u_pixel_out1.stream_q*}
    regs {u_regs.read_data_q*}
    beam {u_beam_in.slot0* u_beam_in.slot1*}
}
set spare_fences {pix0 pixel_gap pix1 pixel_gap beam beam_gap}
set site_reach  100.0
set tie_fanout  8

# Grid of twelve columns on the mid-height row (1), with rows 0 and 2 in the
# six columns east of the SRAM block, and four edge groups in each of the
# rows between the SRAM block and the die's long edges
set grid_dx        300.0
set grid_dy        285.0
set edge_dx        450.0
set edge_count     4
set grid_tolerance 5.0
set grid_reach     300.0
set grid_hop       320.0
set grid_sample    20.0

set spare_groups [dict create]
foreach group [dict keys $spare_sites] {
    dict set spare_groups $group local
}
for {set column 0} {$column < 12} {incr column} {
    foreach row [expr {$column < 6 ? {1} : {0 1 2}}] {
        dict set spare_groups grid_${column}_$row grid
    }
}
for {set index 0} {$index < $edge_count} {incr index} {
    foreach row {0 2} {
        dict set spare_groups edge_${index}_$row grid
    }
}
dict set spare_groups reg reg

# Spares by group, and the kind of each
set members [dict create]
set spare_kind [dict create]
set unnamed {}
set kind_names [join [dict keys $spare_cells] |]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp "^spare_(.+)_($kind_names)_\\d+\$" $name -> group kind]} {
        lappend unnamed $name
        continue
    }
    dict lappend members $group $inst
    dict set spare_kind $name [list $group $kind]
}

# Mean of the cell centres, the place that the place stage reports for a group
proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [microns [expr {$sum_x / [llength $insts]}]] [microns [expr {$sum_y / [llength $insts]}]]
}

proc kind_count {group kind} {
    set count 0
    foreach inst [dict get $::members $group] {
        if {[lindex [dict get $::spare_kind [$inst getName]] 1] eq $kind} {
            incr count
        }
    }
    return $count
}

# Groups and mix
set found   [lsort -dictionary [dict keys $members]]
set missing [lmap group [dict keys $spare_groups] {
    if {[dict exists $members $group]} continue
    set group
}]
set strange [lmap group $found {
    if {[dict exists $spare_groups $group]} continue
    set group
}]
set on_grid [llength [lsearch -all -glob $found grid_*]]
set detail "[llength $found] groups, $on_grid on the grid"
foreach {label names} [list missing $missing "not planned" $strange "names not parsed" [lrange $unnamed 0 4]] {
    if {[llength $names] > 0} {
        append detail ", $label $names"
    }
}
check spares:groups [expr {[llength $missing] == 0 && [llength $strange] == 0 && [llength $unnamed] == 0}] $detail

set planned 0
dict for {group kind} $spare_groups {
    foreach {cell count} [dict get $spare_mix $kind] {
        incr planned $count
    }
}
set off_mix {}
set off_cell 0
dict for {group insts} $members {
    foreach inst $insts {
        set kind [lindex [dict get $spare_kind [$inst getName]] 1]
        if {[[$inst getMaster] getName] ne [dict get $spare_cells $kind]} {
            incr off_cell
        }
    }
    if {![dict exists $spare_groups $group]} {
        continue
    }
    foreach {kind count} [dict get $spare_mix [dict get $spare_groups $group]] {
        set actual [kind_count $group $kind]
        if {$actual != $count} {
            lappend off_mix "$group $kind $actual of $count"
        }
    }
}
check spares:mix [expr {[dict size $spare_kind] == $planned && [llength $off_mix] == 0 && $off_cell == 0}] \
    "[dict size $spare_kind] cells of $planned planned, $off_cell of another cell [lrange $off_mix 0 4]"

# Places of the local groups and the reg_clk group
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    dict for {group patterns} $spare_sites {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict lappend registers $group $inst
                break
            }
        }
    }
}
set distances {}
set good 1
dict for {group patterns} $spare_sites {
    if {![dict exists $members $group] || ![dict exists $registers $group]} {
        lappend distances "$group none"
        set good 0
        continue
    }
    lassign [centre [dict get $members $group]] x y
    lassign [centre [dict get $registers $group]] register_x register_y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    lappend distances [format "%s %.1f" $group $distance]
    if {$distance > $site_reach} {
        set good 0
    }
    if {[dict exists $spare_fences $group]} {
        set outside 0
        foreach inst [dict get $members $group] {
            set region [$inst getRegion]
            if {$region eq "NULL" || [$region getName] ne [dict get $spare_fences $group]} {
                incr outside
            }
        }
        if {$outside > 0} {
            lappend distances "($outside outside [dict get $spare_fences $group])"
            set good 0
        }
    }
}
set east_gap none
if {[dict exists $members reg]} {
    set east_gap [expr {[microns [$core xMax]] - [lindex [centre [dict get $members reg]] 0]}]
    set good [expr {$good && $east_gap <= $site_reach}]
    set east_gap [format %.1f $east_gap]
} else {
    set good 0
}
check spares:sites $good \
    "[join $distances {, }] um from their registers, reg $east_gap um from the east edge, at most $site_reach um"

# Grid pitch, reach of the buffers and steps along the mid-height row
set grid [dict create]
dict for {group insts} $members {
    if {[regexp {^grid_(\d+)_(\d+)$} $group -> column row]} {
        dict set grid "$column $row" [centre $insts]
    }
}
set pitches_x {}
set pitches_y {}
set off_pitch {}
dict for {place point} $grid {
    lassign $place column row
    lassign $point x y
    if {$row == 1 && abs($y - $mid_y) > $grid_tolerance} {
        lappend off_pitch "grid_${column}_$row off mid-height"
    }
    set east "[expr {$column + 1}] $row"
    if {[dict exists $grid $east]} {
        lassign [dict get $grid $east] next_x next_y
        lappend pitches_x [expr {$next_x - $x}]
        if {abs($next_x - $x - $grid_dx) > $grid_tolerance || abs($next_y - $y) > $grid_tolerance} {
            lappend off_pitch "grid_${column}_$row to its east"
        }
    }
    set north "$column [expr {$row + 1}]"
    if {[dict exists $grid $north]} {
        lassign [dict get $grid $north] next_x next_y
        lappend pitches_y [expr {$next_y - $y}]
        if {abs($next_y - $y - $grid_dy) > $grid_tolerance || abs($next_x - $x) > $grid_tolerance} {
            lappend off_pitch "grid_${column}_$row to its north"
        }
    }
}
# Edge groups: one row each side, edge_dx apart
for {set index 1} {$index < $edge_count} {incr index} {
    foreach row {0 2} {
        set west "edge_[expr {$index - 1}]_$row"
        set east "edge_${index}_$row"
        if {![dict exists $members $west] || ![dict exists $members $east]} {
            continue
        }
        lassign [centre [dict get $members $west]] x y
        lassign [centre [dict get $members $east]] next_x next_y
        lappend pitches_x [expr {$next_x - $x}]
        if {abs($next_x - $x - $edge_dx) > $grid_tolerance || abs($next_y - $y) > $grid_tolerance} {
            lappend off_pitch "$west to its east"
        }
    }
}

proc span {values {form %.1f}} {
    if {[llength $values] == 0} {
        return none
    }
    format "$form to $form" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set buffer_points {}
dict for {group insts} $members {
    if {[kind_count $group buf] > 0} {
        lappend buffer_points [centre $insts]
    }
}
set samples 0
set beyond  0
set farthest 0.0
set far_point {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y  [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set steps [expr {max(1, int(ceil(($x1 - $x0) / $grid_sample)))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set nearest 1e9
        foreach point $buffer_points {
            set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
        }
        incr samples
        if {$nearest > $grid_reach} {
            incr beyond
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_point [format "%.1f %.1f" $x $y]
        }
    }
}

set along [lsort -real -index 0 [lmap point $buffer_points {
    if {abs([lindex $point 1] - $mid_y) > $grid_tolerance} continue
    set point
}]]
set longest [expr {[microns [$core xMax]] - [microns [$core xMin]]}]
if {[llength $along] > 0} {
    set longest [expr {[lindex $along 0 0] - [microns [$core xMin]]}]
    foreach from [lrange $along 0 end-1] to [lrange $along 1 end] {
        set hop [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set longest [expr {max($longest, $hop)}]
    }
    set longest [expr {max($longest, [microns [$core xMax]] - [lindex $along end 0])}]
}
check spares:grid [expr {[llength $off_pitch] == 0 && [llength $pitches_x] > 0 && [llength $pitches_y] > 0 &&
                         $beyond == 0 && $longest <= $grid_hop}] \
    [format "pitch %s by %s um, %d of %d row sites beyond %.0f um of a buffer, farthest %.1f um at %s, longest step %.1f um along mid-height %s" \
        [span $pitches_x] [span $pitches_y] $beyond $samples $grid_reach $farthest $far_point $longest \
        [lrange $off_pitch 0 4]]

# Connections of section 13.4. Trees, repair and hold may put buffers, delay
# cells and pairs of inverters on a spare's clock, reset, test and chain nets,
# so those nets are traced to their roots.
proc tree_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $net $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *_inv_* $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *_buf_* $cell] && ![string match *_dlygate* $cell]} {
            break
        }
        set input [[$driver getInst] getFirstInput]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    list $net $inverted
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Whether a net reaches a scan data pin or a scan output port, through
# buffers, delay cells and pairs of inverters
proc reaches_chain {net} {
    set hops [list [list $net 0]]
    for {set depth 0} {$depth < 64 && [llength $hops] > 0} {incr depth} {
        set next {}
        foreach hop $hops {
            lassign $hop net inverted
            foreach bterm [$net getBTerms] {
                if {!$inverted && [string match scan_out* [$bterm getName]]} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set cell [[$load getMaster] getName]
                if {!$inverted && [[$iterm getMTerm] getName] eq "SCD" && [[$load getMaster] isSequential]} {
                    return 1
                }
                if {[string match *_buf_* $cell] || [string match *_dlygate* $cell] || [string match *_inv_* $cell]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$inverted ^ [string match *_inv_* $cell]}]]
                        }
                    }
                }
            }
        }
        set hops $next
    }
    return 0
}

# Reset roots of each domain, from the registers that the reset reaches
set reset_roots [dict create]
foreach inst [$block getInsts] {
    set domain [expr {[string match u_pixel_out0.* [$inst getName]] ? "core" :
                      [string match u_reg_port.* [$inst getName]] ? "reg" : ""}]
    set pin [$inst findITerm RESET_B]
    if {$domain eq "" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lassign [tree_root [$pin getNet]] root inverted
    if {$root eq "" || $inverted} {
        continue
    }
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    dict set reset_roots $domain [$root getName] 1
}

set tie_nets [dict create]
dict for {group insts} $members {
    foreach inst $insts {
        if {[lindex [dict get $spare_kind [$inst getName]] 1] eq "tie"} {
            set net [[$inst findITerm L_LO] getNet]
            if {$net ne "NULL"} {
                dict set tie_nets [$net getName] $group
            }
        }
    }
}
proc own_tie {iterm group} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [dict exists $::tie_nets [$net getName]] && [dict get $::tie_nets [$net getName]] eq $group}
}

# A spare gate's GATE comes from the Q of its hold flop: a spare flop of the
# same group with a tied D whose clock comes from this gate's output, through
# the buffer beneath the gate if there is one. A hold flop clocked by another
# gate could keep a gate open after a scan test (section 13.4).
set hold_flops 0
proc hold_flop_of {gate group} {
    set net [[$gate findITerm GATE] getNet]
    set root [expr {$net eq "NULL" ? "" : [tree_root $net]}]
    if {$root eq "" || [lindex $root 1]} {
        return 0
    }
    set driver [[lindex $root 0] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        return 0
    }
    set flop [$driver getInst]
    if {![string match spare_${group}_flop_* [$flop getName]] || ![own_tie [$flop findITerm D] $group]} {
        return 0
    }
    set clock [[$flop findITerm CLK] getNet]
    set clock_root [expr {$clock eq "NULL" ? "" : [tree_root $clock]}]
    if {$clock_root eq "" || [lindex $clock_root 1]} {
        return 0
    }
    set source [[lindex $clock_root 0] getFirstOutput]
    if {$source eq "NULL" || [$source getInst] ne $gate || [[$source getMTerm] getName] ne "GCLK"} {
        return 0
    }
    incr ::hold_flops
    return 1
}

# Spares that a metal-only fix has used, from the list that the patch writes.
# A used flop takes D from the fix, a used gate GATE from the fix's enable,
# and a used logic cell has no tied input and drives a load.
set used_spares [dict create]
set used_file [setting PNR_SPARES_USED ""]
if {$used_file ne ""} {
    set channel [open $used_file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        dict set used_spares [lindex $line 0] 1
    }
    close $channel
}
set used_unknown {}
foreach name [dict keys $used_spares] {
    if {![dict exists $spare_kind $name]} {
        lappend used_unknown $name
    }
}
proc fix_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [dict exists $::used_spares [[$driver getInst] getName]]}
}

set wrong {}
set pins 0
set under_buffer 0
set used_count 0
dict for {group insts} $members {
    set domain [expr {$group eq "reg" ? "reg" : "core"}]
    set clock  [expr {$group eq "reg" ? "reg_clk" : "clk"}]
    foreach inst $insts {
        set kind [lindex [dict get $spare_kind [$inst getName]] 1]
        set name [$inst getName]
        set bad {}
        switch $kind {
            tie {
                continue
            }
            flop {
                set net [[$inst findITerm CLK] getNet]
                set root [expr {$net eq "NULL" ? "" : [tree_root $net]}]
                set driver [expr {$root eq "" ? "NULL" : [[lindex $root 0] getFirstOutput]}]
                if {$driver eq "NULL" || [lindex $root 1] || [[$driver getMTerm] getName] ne "GCLK" ||
                    ![string match spare_${group}_gate_* [[$driver getInst] getName]]} {
                    lappend bad CLK
                } elseif {[lindex $root 0] ne $net} {
                    incr under_buffer
                }
                set net [[$inst findITerm RESET_B] getNet]
                set root [expr {$net eq "NULL" ? "" : [tree_root $net]}]
                if {$root eq "" || [lindex $root 1] || ![dict exists $reset_roots $domain [[lindex $root 0] getName]]} {
                    lappend bad RESET_B
                }
                set net [[$inst findITerm SCD] getNet]
                set root [expr {$net eq "NULL" ? "" : [tree_root $net]}]
                set driver [expr {$root eq "" ? "NULL" : [[lindex $root 0] getFirstOutput]}]
                if {$root eq "" || [lindex $root 1] ||
                    !([string match scan_in* [input_port [lindex $root 0]]] ||
                      $driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" &&
                      [[[$driver getInst] getMaster] isSequential])} {
                    lappend bad SCD
                }
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL" || ![reaches_chain $net]} {
                    lappend bad Q
                }
                if {[dict exists $used_spares $name]} {
                    if {![fix_driven [[$inst findITerm D] getNet]]} {
                        lappend bad D
                    }
                } elseif {![own_tie [$inst findITerm D] $group]} {
                    lappend bad D
                }
                incr pins 6
            }
            gate {
                set net [[$inst findITerm CLK] getNet]
                set root [expr {$net eq "NULL" ? "" : [tree_root $net]}]
                if {$root eq "" || [lindex $root 1] || [input_port [lindex $root 0]] ne $clock} {
                    lappend bad CLK
                }
                if {[dict exists $used_spares $name]} {
                    if {![fix_driven [[$inst findITerm GATE] getNet]]} {
                        lappend bad GATE
                    }
                } elseif {![hold_flop_of $inst $group]} {
                    lappend bad GATE
                }
                incr pins 2
            }
            default {
                if {[dict exists $used_spares $name]} {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {[$iterm isInputSignal]} {
                            if {$net eq "NULL" || [own_tie $iterm $group]} {
                                lappend bad [[$iterm getMTerm] getName]
                            }
                            incr pins
                        } elseif {[$iterm isOutputSignal]} {
                            if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
                                lappend bad [[$iterm getMTerm] getName]
                            }
                            incr pins
                        }
                    }
                    incr used_count
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        if {![own_tie $iterm $group]} {
                            lappend bad [[$iterm getMTerm] getName]
                        }
                        incr pins
                    } elseif {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
                            lappend bad [[$iterm getMTerm] getName]
                        }
                        incr pins
                    }
                }
            }
        }
        if {$kind in {flop gate}} {
            set net [[$inst findITerm SCE] getNet]
            set root [expr {$net eq "NULL" ? "" : [tree_root $net]}]
            if {$root eq "" || [lindex $root 1] || [input_port [lindex $root 0]] ne "scan_en"} {
                lappend bad SCE
            }
            incr pins
        }
        foreach pin $bad {
            lappend wrong $name/$pin
        }
    }
}
foreach name [dict keys $used_spares] {
    if {[dict exists $spare_kind $name] && [lindex [dict get $spare_kind $name] 1] in {flop gate}} {
        incr used_count
    }
}
check spares:connections [expr {$pins > 0 && [llength $wrong] == 0 && [llength $used_unknown] == 0 &&
                                $used_count == [dict size $used_spares]}] \
    "[llength $wrong] of $pins pins off their nets, $hold_flops gates held by a flop of their own, $used_count of [dict size $used_spares] listed as used by a fix, $under_buffer spare flops clocked through a buffer [lrange $wrong 0 4] [lrange $used_unknown 0 4]"

# Tie fanout
set loads {}
set overloaded {}
dict for {group insts} $members {
    foreach inst $insts {
        if {[lindex [dict get $spare_kind [$inst getName]] 1] ne "tie"} {
            continue
        }
        set net [[$inst findITerm L_LO] getNet]
        set count 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr count
                }
            }
        }
        lappend loads $count
        if {$count > $tie_fanout} {
            lappend overloaded [$inst getName]
        }
    }
}
check spares:ties [expr {[llength $loads] > 0 && [llength $overloaded] == 0}] \
    "[llength $loads] ties with [span $loads %d] inputs each, at most $tie_fanout [lrange $overloaded 0 4]"

# Fixed and held: the whole spare after the place stage, and its tie nets
set loose_place 0
set loose_touch 0
dict for {name kind} $spare_kind {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        incr loose_place
    }
    if {![$inst isDoNotTouch]} {
        incr loose_touch
    }
}
set loose_nets 0
foreach name [dict keys $tie_nets] {
    if {![[$block findNet $name] isDoNotTouch]} {
        incr loose_nets
    }
}
check spares:fixed [expr {[dict size $spare_kind] > 0 && $loose_place == 0 && $loose_touch == 0 && $loose_nets == 0}] \
    "[dict size $spare_kind] spares, $loose_place not FIRM, $loose_touch without dont_touch, $loose_nets of [dict size $tie_nets] tie nets without it"

# Chains from the stitcher's tables, each end against the database
set order_file  $results_dir/scan_order.txt
set chains_file $results_dir/scan_chains.txt
if {![file exists $order_file] || ![file exists $chains_file]} {
    check spares:chains 0 "no scan_order.txt or scan_chains.txt in $results_dir"
} else {
    set chain_clock [dict create]
    set unread 0
    set channel [open $chains_file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        if {[regexp {^\s*(\d+)\s+(\S+)\s+\d+} $line -> chain clock]} {
            dict set chain_clock $chain $clock
        } else {
            incr unread
        }
    }
    close $channel
    set chain_of [dict create]
    set last [dict create]
    set channel [open $order_file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
            incr unread
            continue
        }
        dict set chain_of $name $chain
        if {![dict exists $last $chain] || $position > [lindex [dict get $last $chain] 0]} {
            dict set last $chain [list $position $name]
        }
    }
    close $channel

    set problems {}
    dict for {chain end} $last {
        set name [lindex $end 1]
        if {[string match spare_* $name]} {
            lappend problems "chain $chain ends on $name"
        }
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set root [expr {$bterm eq "NULL" ? "" : [tree_root [$bterm getNet]]}]
        set driver [expr {$root eq "" ? "NULL" : [[lindex $root 0] getFirstOutput]}]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne $name} {
            lappend problems "scan_out\[$chain\] not driven by $name"
        }
        if {![dict exists $chain_clock $chain]} {
            lappend problems "chain $chain not in scan_chains.txt"
        }
    }
    set off_chain 0
    dict for {name kind} $spare_kind {
        lassign $kind group cell
        if {$cell ne "flop"} {
            continue
        }
        set clock [expr {$group eq "reg" ? "reg_clk" : "clk"}]
        if {![dict exists $chain_of $name] || ![dict exists $chain_clock [dict get $chain_of $name]] ||
            [dict get $chain_clock [dict get $chain_of $name]] ne $clock} {
            incr off_chain
        }
    }
    check spares:chains [expr {[dict size $last] > 0 && $unread == 0 && $off_chain == 0 && [llength $problems] == 0}] \
        "[dict size $last] chains, $off_chain spare flops off a chain of their clock, $unread lines unread [lrange $problems 0 3]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed on $check_db"
    exit 1
}
puts "check_floorplan: all checks passed on $check_db"
