# ============================================================================
# stage_report.tcl
# Timing and clock figures written after each layout stage
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The stages repair at the slow and fast corners, and typ serves reports
proc read_corners {{corners {slow fast}}} {
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# OpenROAD extracts the routed DEF with the LEFs, rules and cut resistances
# that sign-off uses, and writes sign-off's SPEF byte for byte. The layout
# tool's own extractor reads about 4% more wire capacitance from the same
# rules. Each corner then reads the nominal SPEF with its capacitance scaled.
proc extract_nominal {def spef} {
    set stem [file rootname $spef]
    set script [open ${stem}_extract.tcl w]
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $def]
    dict for {layer ohms} $::cut_resistance {
        puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script [list extract_parasitics -ext_model_file $::extraction_rules]
    puts $script [list write_spef $spef]
    close $script

    file delete $spef
    if {[catch {exec {*}$::extractor -no_splash -no_init -threads $::threads -exit \
                    ${stem}_extract.tcl >& ${stem}_extract.log} message]} {
        error "extraction of $def failed, see ${stem}_extract.log: $message"
    }
    if {![file exists $spef]} {
        error "extraction of $def wrote no SPEF, see ${stem}_extract.log"
    }
    set channel [open $spef]
    set nominal [read $channel]
    close $channel
    if {![string match {*\*D_NET*} $nominal] || ![string match {*\*C_UNIT 1 PF*} $nominal]} {
        error "extraction of $def found no routed net, see ${stem}_extract.log"
    }
    return $nominal
}

proc read_extracted {def spef} {
    set stem [file rootname $spef]
    set nominal [extract_nominal $def $spef]

    foreach corner $::corners {
        set scale 1.0
        if {[dict exists $::rc_scale $corner]} {
            set scale [dict get $::rc_scale $corner]
        }
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
    }

    # The SDC is read again between two readings of the parasitics, as in
    # sign-off. It ties the port delays to a register whose arrival is the
    # mean when it is read, and a reference chosen on other wires moved port
    # paths by up to 15 ps.
    foreach pass {first second} {
        foreach corner $::corners {
            read_spef -corner $corner ${stem}_$corner.spef
        }
        if {$pass eq "first"} {
            uplevel #0 [list read_sdc $::sdc_file]
        }
    }
    foreach corner $::corners {
        file delete ${stem}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Summary lines
# ----------------------------------------------------------------------------
proc open_summary {stage} {
    set ::stage   $stage
    set ::started [clock seconds]
    set ::summary [open $::results_dir/${stage}_summary.txt w]
}

proc note {text} {
    puts "$::stage: $text"
    puts $::summary $text
}

proc elapsed {step} {
    note [format "%-28s %6d s" $step [expr {[clock seconds] - $::started}]]
}

# Worst slack and total negative slack of each clock, setup and hold, per corner
proc note_timing {label} {
    foreach corner $::corners {
        foreach {kind delay} {setup max hold min} {
            foreach clock_name {clk reg_clk} {
                set worst 1e9
                set total 0.0
                set count 0
                foreach path [find_timing_paths -corner $corner -path_group $clock_name \
                                  -path_delay $delay -group_path_count 100000 \
                                  -endpoint_path_count 1 -slack_max 0.0] {
                    set total [expr {$total + [$path slack]}]
                    incr count
                }
                foreach path [find_timing_paths -corner $corner -path_group $clock_name \
                                  -path_delay $delay -group_path_count 1] {
                    set worst [expr {min($worst, [$path slack])}]
                }
                note [format "%-10s %-4s %-5s %-7s worst %8.3f ns  TNS %9.3f ns  failing %5d" \
                    $label $corner $kind $clock_name [sta::time_sta_ui $worst] \
                    [sta::time_sta_ui $total] $count]
            }
        }
    }
}

# Latest and earliest arrival at register clock pins, per clock and corner
proc note_clocks {label} {
    set report $::results_dir/${::stage}_clocks.rpt
    file delete $report
    foreach corner $::corners {
        foreach clock_name {clk reg_clk} {
            set part $report.part
            report_clock_latency -corner $corner -clock $clock_name -digits 3 > $part
            report_clock_skew -corner $corner -clock $clock_name -digits 3 >> $part
            set channel [open $part]
            set text [read $channel]
            close $channel
            file delete $part
            set output [open $report a]
            puts $output "Corner $corner\n$text"
            close $output
            if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
                note [format "%-10s %-4s clock   %-7s latency %6.3f to %6.3f ns  spread %6.3f ns" \
                    $label $corner $clock_name $early $late [expr {$late - $early}]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the pixel ports
# ----------------------------------------------------------------------------
# Mean clock arrival at the registers that launch the pixel outputs and
# capture pix0_tready and pix1_tready, at one corner, read from each port's
# worst path with the clock expanded
proc pixel_port_arrival {corner} {
    set sum 0.0
    set count 0
    set report $::results_dir/pixel_port_arrival.rpt
    foreach port [get_ports {pix0_t* pix1_t*}] {
        set input [expr {[get_property $port direction] eq "input"}]
        set ends [expr {$input ? "-from" : "-to"}]
        report_checks $ends $port -path_delay max -corner $corner -format full_clock_expanded -digits 4 > $report
        set channel [open $report]
        set clock_pins {}
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+\^\s+\S+/CLK\s} $line -> time]} {
                lappend clock_pins $time
            }
        }
        close $channel
        if {[llength $clock_pins] != 2} {
            error "pixel_port_arrival: [get_full_name $port] has [llength $clock_pins] clock pins on its worst path, 2 expected"
        }
        # The launch register of an output, the capture register of an input
        set period [get_property [get_clocks clk] period]
        set arrival [expr {$input ? [lindex $clock_pins 1] - $period : [lindex $clock_pins 0]}]
        set sum [expr {$sum + $arrival}]
        incr count
    }
    file delete $report
    expr {$sum / $count}
}

# ----------------------------------------------------------------------------
# Bank leaves in balance
# ----------------------------------------------------------------------------
# The leaf that drives a bank's macro clock pins and clock gates is delayed
# until the macro's clock arrival lies within bank_balance_fine of the latest
# macro's. A leaf more than bank_balance_step early gets a buffer at its
# input, round by round; the step is about half a buffer's delay, so no leaf
# passes the latest. A leaf still more than bank_balance_fine early takes the
# next smaller buffer, sg13g2_buf_8 for sg13g2_buf_16 or sg13g2_buf_4 for
# sg13g2_buf_8, and keeps it unless that takes its macro past the latest.
# STAGE names the new buffers, and PARASITICS is the estimate_parasitics
# option of the stage. Returns the buffers added and the leaves resized.
set bank_balance_step 0.06
set bank_balance_fine 0.025

proc macro_clock_arrival {inst} {
    get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise
}

proc clock_leaf_of {inst} {
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "balance_bank_leaves: no driver on the clock net of [$inst getName]"
}

proc balance_bank_leaves {stage parasitics} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set buffers 0
    for {set round 0} {$round < 4} {incr round} {
        set arrivals [lmap inst $macros {macro_clock_arrival $inst}]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set added 0
        foreach inst $macros arrival $arrivals {
            if {$arrival >= $latest - $::bank_balance_step} {
                continue
            }
            regexp {(\d+)} [$inst getName] -> bank
            set leaf [clock_leaf_of $inst]
            set name bank${bank}_${stage}_balance_buffer_$round
            insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins "[$leaf getName]/A"] \
                -buffer_name $name -net_name bank${bank}_${stage}_balance_$round
            foreach buffer [$block getInsts] {
                if {[string match $name* [$buffer getName]]} {
                    [[$buffer findITerm X] getNet] setSigType CLOCK
                }
            }
            incr added
            incr buffers
        }
        if {$added == 0} {
            break
        }
        estimate_parasitics $parasitics
    }
    set resized 0
    set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
    set arrivals [lmap inst $macros {macro_clock_arrival $inst}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach inst $macros arrival $arrivals {
        if {$arrival >= $latest - $::bank_balance_fine} {
            continue
        }
        set leaf [clock_leaf_of $inst]
        set master [$leaf getMaster]
        if {![dict exists $smaller [$master getName]]} {
            continue
        }
        $leaf swapMaster [[ord::get_db] findMaster [dict get $smaller [$master getName]]]
        estimate_parasitics $parasitics
        if {[macro_clock_arrival $inst] > $latest + 0.01} {
            $leaf swapMaster $master
            estimate_parasitics $parasitics
        } else {
            incr resized
        }
    }
    set arrivals [lmap inst $macros {macro_clock_arrival $inst}]
    note [format "bank leaves (%s): %d balance buffers, %d leaves one size smaller, macro clock pins at %.3f to %.3f ns" \
        $stage $buffers $resized [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    list $buffers $resized
}

# Changes to the bank leaves from the timing that is loaded, for the ECO
# stage: a list of {macro action} with action resize or buffer
proc bank_balance_plan {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    # The latest register of each bank and of the whole clk tree
    set latest_register 0.0
    set bank_latest [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set name [get_full_name $pin]
        if {[regexp {^g_bank\[(\d)\]\.u_bank\.} $name -> bank] && ![string match *_gate* $name]} {
            if {![dict exists $bank_latest $bank] || $arrival > [dict get $bank_latest $bank]} {
                dict set bank_latest $bank $arrival
            }
        }
        if {![string match *_gate* $name]} {
            set latest_register [expr {max($latest_register, $arrival)}]
        }
    }
    set arrivals [lmap inst $macros {macro_clock_arrival $inst}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
    set plan {}
    foreach inst $macros arrival $arrivals {
        set early [expr {$latest - $arrival}]
        if {$early <= $::bank_balance_fine} {
            continue
        }
        regexp {(\d+)} [$inst getName] -> bank
        set leaf [clock_leaf_of $inst]
        if {[dict exists $smaller [[$leaf getMaster] getName]]} {
            lappend plan [list [$inst getName] resize]
        } elseif {[dict get $bank_latest $bank] + 0.1 < $latest_register} {
            lappend plan [list [$inst getName] buffer]
        }
    }
    return $plan
}

proc apply_bank_balance {plan stage} {
    set block [ord::get_db_block]
    set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
    foreach item $plan {
        lassign $item name action
        set inst [$block findInst $name]
        set leaf [clock_leaf_of $inst]
        regexp {(\d+)} $name -> bank
        if {$action eq "resize"} {
            $leaf swapMaster [[ord::get_db] findMaster [dict get $smaller [[$leaf getMaster] getName]]]
        } else {
            set buffer_name bank${bank}_${stage}_balance_buffer
            insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins "[$leaf getName]/A"] \
                -buffer_name $buffer_name -net_name bank${bank}_${stage}_balance
            foreach buffer [$block getInsts] {
                if {[string match $buffer_name* [$buffer getName]]} {
                    [[$buffer findITerm X] getNet] setSigType CLOCK
                }
            }
        }
    }
}
