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
