# ============================================================================
# stage_report.tcl
# Timing and clock figures written after each layout stage
# ============================================================================

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------
proc read_corners {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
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
    foreach corner {slow fast} {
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
    foreach corner {slow fast} {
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
