# ============================================================================
# views_ports.tcl
# Port timing of a Liberty view or the flat block
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count [setting CHECK_THREADS 2]

set kind      $::env(VIEW_CHECK_KIND)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set views_dir [file normalize $::env(VIEW_DIR)]
set out_file  [file normalize $::env(VIEW_CHECK_OUT)]

# The typical views lie beside the slow ones
set typ_libs [lmap lib $slow_libs {string map {slow_1p08V_125C typ_1p20V_25C} $lib}]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set periods     [dict create func {clk 8.51 reg_clk 20.0} shift {clk 40.0 reg_clk 40.0}]
if {![dict exists $corner_libs $corner] || ![dict exists $periods $mode] || $kind ni {model flat}} {
    error "views_ports: unknown kind '$kind', mode '$mode' or corner '$corner'"
}

set out [open $out_file w]
proc microns {value} {
    format %.3f [expr {$value / $::dbu_micron}]
}
proc box_line {tag name layer box} {
    puts $::out [join [list $tag $name $layer [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners $corner

if {$kind eq "model"} {
    # The block as the chip sees it: technology, cells and the block's own
    # abstract and timing view, linked under a wrapper
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $views_dir/$design.lef
    read_liberty -corner $corner $views_dir/${design}_${mode}_$corner.lib
    read_verilog [file normalize $::env(VIEW_WRAPPER)]
    link_design ${design}_wrapper
    puts "views_ports: linked ${design}_wrapper"
    set dbu_micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views_ports: no LEF macro $design"
    }
    puts $out [list class [$master getType]]
    puts $out [list size [microns [$master getWidth]] [microns [$master getHeight]]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                box_line pin [$mterm getName]:[$mterm getSigType] [[$box getTechLayer] getName] $box
            }
        }
    }
    foreach box [$master getObstructions] {
        box_line obs - [[$box getTechLayer] getName] $box
    }
    foreach pin [get_lib_pins */$design/*] {
        puts $out [join [list lib_pin [get_full_name $pin] [get_property $pin direction]]]
    }
} else {
    # The flat routed block with the parasitics that its views were written from
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_db $results_dir/final.odb
    read_spef -corner $corner $views_dir/${design}_$corner.spef
    set dbu_micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

    set block [ord::get_db_block]
    set die   [$block getDieArea]
    puts $out [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                box_line pin [$bterm getName]:[$bterm getSigType] [[$box getTechLayer] getName] $box
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            box_line macro [$inst getName] - [$inst getBBox]
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Both clocks at their ports with no slew, every port timed against the
# clock edge at its own clock pin with no delay outside, and the block's
# 5% derates. The models carry the clock trees in their arcs.
dict for {clock_name period} [dict get $periods $mode] {
    create_clock -name $clock_name -period $period [get_ports $clock_name]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group reg_clk

# test_mode is static in both modes, and scan_en is timed in shift mode
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports test_mode]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

set_input_transition 0 [all_inputs]
set_load 0.015 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

proc port_clock {name} {
    if {[string match reg_* $name] || $name in {scan_in[7] scan_out[7]}} {
        return reg_clk
    }
    return clk
}

set timed {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk test_mode} || ($name eq "scan_en" && $mode eq "func")} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [port_clock $name] $port
    } else {
        set_output_delay 0 -clock [port_clock $name] $port
    }
    lappend timed $port
}

# Reset releases pass a synchronizer, so they keep no hold relation
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Port times
# ----------------------------------------------------------------------------
# Inputs give setup (period less the setup slack) and hold (the negated hold
# slack), outputs give late and early clock-to-output
proc slack_value {port property} {
    set value [get_property $port $property]
    if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

foreach port $timed {
    set name       [get_full_name $port]
    set direction  [get_property $port direction]
    set clock_name [port_clock $name]
    set late       [slack_value $port slack_max]
    set early      [slack_value $port slack_min]
    set first      none
    set second     none
    if {$late ne ""} {
        set first [format %.4f [expr {[dict get $periods $mode $clock_name] - $late}]]
    }
    if {$early ne ""} {
        set second [format %.4f [expr {$direction eq "input" ? -$early : $early}]]
    }
    puts $out [join [list time $name $direction $clock_name $first $second]]
}

# ----------------------------------------------------------------------------
# Least period
# ----------------------------------------------------------------------------
# The block's own constraints, as the views were written from them, give the
# least period of clk between the block's registers
if {$kind eq "flat"} {
    set ::MODE $mode
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/views.sdc
    with_output_to_variable report {report_clock_min_period -clocks clk}
    if {![regexp {clk period_min = ([0-9.]+)} $report -> least_period]} {
        error "views_ports: no least period of clk in '$report'"
    }
    puts $out [join [list period clk $least_period]]
}

close $out
puts "views_ports: $kind $mode $corner, [llength $timed] ports timed"
