# ============================================================================
# floorplan.tcl
# Die, SRAM block, pins, gap fences and power grid
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Swapped before the areas are counted, so that the starting utilisation
# includes the scan flops
source $flow_dir/scan_replace.tcl

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilisation}]

foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# Margins are whole sites and rows, so that the core corner needs no snapping
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

lassign $die_size die_urx die_ury
set sites [expr {int(floor(($die_urx - 2.0 * $margin_x) / $site_width + 1e-6))}]
set rows  [expr {int(floor(($die_ury - 2.0 * $margin_y) / $row_height + 1e-6))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core for %.0f%% utilisation %.0f um2" \
    $cell_area $macro_area [expr {100.0 * $utilisation}] $core_target]
puts [format "floorplan: die %.2f x %.2f um (fixed), core %.2f x %.2f um (%d rows), starting utilisation %.2f%%" \
    $die_urx $die_ury $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch [lindex $track_pitch 0] \
        -y_offset 0 -y_pitch [lindex $track_pitch 1]
}
make_tracks TopMetal1
make_tracks TopMetal2
align_routing_tracks
set_routing_layers -signal $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# SRAM block
# ----------------------------------------------------------------------------
# Banks of even sample parity go in the lower row and odd ones in the upper
# row, so that each beat writes one macro of each row at the same x. The bank
# number is the first number in the instance name.
if {[llength $macros] != 8} {
    error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}
set banks {}
foreach inst $macros {
    set number -1
    regexp {(\d+)} [$inst getName] -> number
    lappend banks [list $number $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: SRAM instance names do not carry bank numbers 0 to 7"
}

set sram_master  [$db findMaster $sram_cell]
set macro_width  [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

set mid_y       [expr {($core_lly + $core_ury) / 2.0}]
set lower_y     [snap [expr {$mid_y - $channel / 2.0 - $macro_height}] $core_lly $row_height]
set upper_y     [snap [expr {$mid_y + $channel / 2.0}] $core_lly $row_height]
set lower_top   [expr {$lower_y + $macro_height}]
set upper_top   [expr {$upper_y + $macro_height}]

set column_x {}
set x $core_llx
foreach step [list $macro_spacing $pin_gap $macro_spacing 0] {
    lappend column_x [snap $x $core_llx $site_width]
    set x [expr {$x + $macro_width + $step}]
}
set gap_left  [expr {[lindex $column_x 1] + $macro_width}]
set gap_right [lindex $column_x 2]

foreach bank $banks {
    lassign $bank number inst
    set x [lindex $column_x [expr {$number / 2}]]
    if {$number % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $lower_y] \
            -orientation $lower_orient -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] \
            -orientation $upper_orient -exact
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: bank %d %-36s %-3s %9.2f %9.2f %9.2f %9.2f" $number [$inst getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
# The flop on each B_DOUT bit is fixed in the first channel row straight across
# from its pin, so that the wire after the macro's 6.7 ns access stays short.
# The pins stand 17.68 um apart, a little wider than a scan flop.
set lower_row_y [expr {$core_lly + ceil(($lower_top + $macro_halo - $core_lly) / $row_height) * $row_height}]
set upper_row_y [expr {$core_lly + (floor(($upper_y - $macro_halo - $core_lly) / $row_height) - 1) * $row_height}]

set captures {}
foreach bank $banks {
    lassign $bank number inst
    set row_y [expr {$number % 2 == 0 ? $lower_row_y : $upper_row_y}]
    foreach iterm [$inst getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
            puts "floorplan: [$inst getName]/[[$iterm getMTerm] getName] drives no lone capture flop"
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        lappend captures [list $row_y $pin_x [lindex $loads 0]]
    }
}

set row_start {}
foreach capture [lsort -real -index 1 $captures] {
    lassign $capture row_y pin_x flop
    set width [expr {double([[$flop getMaster] getWidth]) / $dbu}]
    set x [snap [expr {max($pin_x - $width / 2.0, $core_llx)}] $core_llx $site_width]
    if {[dict exists $row_start $row_y] && $x < [dict get $row_start $row_y]} {
        set x [dict get $row_start $row_y]
    }
    dict set row_start $row_y [expr {$x + $width}]
    set row_orient R0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $row_y * $dbu) < 1 && [$box xMin] <= $x * $dbu && [$box xMax] >= ($x + $width) * $dbu} {
            set row_orient [$row getOrient]
        }
    }
    $flop setOrient $row_orient
    $flop setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
    $flop setPlacementStatus FIRM
}
puts "floorplan: [llength $captures] read capture flops fixed beside their B_DOUT pins"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal port has one row in the pin table, and its pin is fixed there
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set pin_rows [read_pin_table $pin_table]
set listed [lsort [lmap row $pin_rows {lindex $row 0}]]
if {$listed ne [lsort $ports]} {
    error "floorplan: the ports and the rows of $pin_table differ"
}

foreach row $pin_rows {
    lassign $row name edge layer position
    switch $edge {
        bottom {
            set location [list $position [expr {$pin_depth / 2.0}]]
            set size     [list $pin_width $pin_depth]
        }
        top {
            set location [list $position [expr {$die_ury - $pin_depth / 2.0}]]
            set size     [list $pin_width $pin_depth]
        }
        left {
            set location [list [expr {$pin_depth / 2.0}] $position]
            set size     [list $pin_depth $pin_width]
        }
        right {
            set location [list [expr {$die_urx - $pin_depth / 2.0}] $position]
            set size     [list $pin_depth $pin_width]
        }
        default {
            error "floorplan: $name has no edge named $edge"
        }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
puts "floorplan: [llength $pin_rows] pins fixed from [file tail $pin_table]"

# ----------------------------------------------------------------------------
# Gap fences
# ----------------------------------------------------------------------------
# Each pin gap is an exclusive region that holds only the port registers of
# its edge, and the logic that an input port feeds straight.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

proc port_cells {pattern} {
    set cells {}
    foreach name [port_names $pattern] {
        set bterm [[ord::get_db_block] findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                lappend cells $inst
            } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                lappend cells $inst
            }
        }
    }
    return [lsort -unique $cells]
}

proc make_fence {name box cells} {
    global dbu
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    lassign $box llx lly urx ury
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    foreach inst $cells {
        $region addInst $inst
    }
    puts [format "floorplan: fence %s {%.2f %.2f %.2f %.2f} holds %d cells" \
        $name $llx $lly $urx $ury [llength $cells]]
}

# The line counters of each plane, with the copy of tlast and tuser, the
# flops that record a transfer for them, the frame count behind bit 16, their
# clock gates and the logic that feeds only them, stand beside the stream
# register (Chaves-MPR Block Specification, section 8.5)
proc counter_cells {plane} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern [list u_pixel_out$plane.lines_q* u_pixel_out$plane.frames_q* \
                             u_pixel_out$plane.mark_q* u_pixel_out$plane.u_lines_gate.* \
                             u_pixel_out$plane.u_frames_gate.* u_pixel_out$plane.transfer_q* \
                             u_pixel_out$plane.sent_q*] {
            if {[string match $pattern $name]} {
                lappend cells $inst
                break
            }
        }
    }
    if {[llength $cells] != 24} {
        error "floorplan: plane $plane has [llength $cells] counter cells, 24 expected"
    }
    # Combinational drivers whose every load is already in the set join it
    set members [dict create]
    foreach inst $cells {
        dict set members [$inst getName] 1
    }
    set added 1
    while {$added} {
        set added 0
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set candidate [$driver getInst]
                set master [$candidate getMaster]
                if {[dict exists $members [$candidate getName]] || [$master isSequential] || [$master isBlock]} {
                    continue
                }
                set own 1
                foreach output [$candidate getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]] > 0} {
                        set own 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                            set own 0
                        }
                    }
                }
                if {$own} {
                    dict set members [$candidate getName] 1
                    lappend cells $candidate
                    set added 1
                }
            }
        }
    }
    return $cells
}

set fence_left  [expr {$gap_left + $macro_halo}]
set fence_right [expr {$gap_right - $macro_halo}]
make_fence beam_gap  [list $fence_left $core_lly $fence_right $lower_top] [port_cells beam_*]
set counters [concat [counter_cells 0] [counter_cells 1]]
puts "floorplan: [llength $counters] line counter cells join the pixel gap"
# The credit register of each plane loads the FIFO's load term, which tready
# drives, so it stands at the gap too and its output crosses the block from
# a register. Left free, it was placed by the arbiter and the load term took
# 0.14 pF of wire on the tready path.
set credits {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_pixel_out[01].credit_q*} [$inst getName]]} {
        lappend credits $inst
    }
}
if {[llength $credits] != 2} {
    error "floorplan: [llength $credits] credit registers, 2 expected"
}
make_fence pixel_gap [list $fence_left $upper_y $fence_right $core_ury] \
    [lsort -unique [concat [port_cells {pix0_* pix1_*}] $counters $credits]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and vertical TopMetal1 straps, which are the block supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Horizontal Metal5 straps cross the macro supply pins, which run upright on
# Metal4, and join the TopMetal1 straps above. They are kept to the macros:
# over the cells they would stand in the way of the rail vias up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_cell
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_offset -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "floorplan: $net grid has shapes that reach no supply pin"
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $results_dir/floorplan.odb
report_design_area
