# ============================================================================
# clock_tree.tcl
# Insertion delay and skew of both clocks per corner
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set database $::env(CLOCK_DB)
set routed   $::env(CLOCK_ROUTED)
set out_dir  [file normalize $::env(CLOCK_OUT)]
file mkdir $out_dir

source $flow_dir/stage_report.tcl
set corners  {slow typical fast}
set ::corners $corners
set clocks   {clk reg_clk}

# ----------------------------------------------------------------------------
# Design at three corners
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach {corner libs} [list slow $slow_libs typical $typ_libs fast $fast_libs] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $database

set ::MODE func
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Routed wires are extracted as sign-off extracts them, and each corner reads
# them with its capacitance scaled as the layout flow does. The typical corner
# keeps the nominal values.
if {$routed} {
    set routed_def $out_dir/routed.def
    write_def $routed_def
    read_extracted $routed_def $out_dir/nominal.spef
    file delete $routed_def
} else {
    source $rc_script
    estimate_parasitics -placement
}

# The figures are for integration, so they leave out the derates that the
# constraints add for sign-off
unset_timing_derate

# ----------------------------------------------------------------------------
# Tree present
# ----------------------------------------------------------------------------
# Without a tree the port itself drives every register, and the figures
# below would describe one huge net. A built tree leaves the port with a
# root buffer or a few, within the kit's fanout limit of 8.
foreach clock_name $clocks {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_name]] \
                   -filter "direction == input"]
    if {[llength $loads] == 0 || [llength $loads] > 8} {
        error "clock_tree: port $clock_name drives [llength $loads] pins, so no tree is built"
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set table [open $out_dir/clock_tree.txt w]
set header [format "%-8s %-8s %10s %10s %10s %12s" \
    corner clock "first ns" "last ns" "spread ns" "path skew ns"]
puts $header
puts $table $header

foreach corner $corners {
    foreach clock_name $clocks {
        set report $out_dir/${corner}_$clock_name.rpt
        report_clock_latency -corner $corner -clock $clock_name -digits 3 > $report
        report_clock_skew -setup -corner $corner -clock $clock_name -digits 3 >> $report
        set channel [open $report]
        set text [read $channel]
        close $channel

        # Rising edges: latency of the earliest and the latest clock pin, then
        # the largest skew between two clock pins joined by a path (clock gates
        # included), without the clock uncertainty that the skew report adds
        if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> first last]} {
            error "clock_tree: no latency line for $clock_name at $corner in $report"
        }
        if {![regexp {([-0-9.]+) source latency \S} $text -> source]
            || ![regexp {([-0-9.]+) target latency \S} $text -> target]} {
            error "clock_tree: no skew lines for $clock_name at $corner in $report"
        }
        set crpr 0.0
        regexp {([-0-9.]+)\s+CRPR} $text -> crpr
        set skew [expr {$source + $target + $crpr}]
        if {$last <= 0.0} {
            error "clock_tree: $clock_name has no insertion delay at $corner, so no tree"
        }
        set line [format "%-8s %-8s %10.3f %10.3f %10.3f %12.3f" \
            $corner $clock_name $first $last [expr {$last - $first}] $skew]
        puts $line
        puts $table $line
        dict set figures $clock_name $corner [list $first $last [expr {$last - $first}]]
    }
}
close $table

set parts {}
foreach clock_name $clocks {
    set values {}
    foreach corner $corners {
        lassign [dict get $figures $clock_name $corner] first last spread
        lappend values [format "%.3f to %.3f (%.3f)" $first $last $spread]
    }
    lappend parts "$clock_name [join $values {, }]"
}
puts "clock_tree: insertion ns (spread) at slow, typical, fast: [join $parts {; }]"

# ----------------------------------------------------------------------------
# SRAM clock pins against their bank registers
# ----------------------------------------------------------------------------
# Each bank's macro clock pins share a leaf with the bank's clock gates, so
# the macro sees the edge one gate delay before the registers behind those
# gates. The figures give the worst read path out of the macros and the worst
# hold check into them, with the clock arrivals at both ends of each path.
proc path_figures {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set clock_pins [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+) \^ \S+/(?:CLK|A_CLK|B_CLK|GCLK) } $text]
    if {![regexp {([-0-9.]+)\s+slack} $text -> slack] || [llength $clock_pins] < 4} {
        error "clock_tree: no complete path in $report"
    }
    set arrivals {}
    foreach {line arrival} $clock_pins {
        lappend arrivals $arrival
    }
    return [list $slack [lindex $arrivals 0] [lindex $arrivals end]]
}

set sram_clocks [get_pins -quiet {g_bank*u_macro/A_CLK g_bank*u_macro/B_CLK}]
set sram_inputs [get_pins -quiet {g_bank*u_macro/A_ADDR* g_bank*u_macro/A_DIN* g_bank*u_macro/A_MEN
    g_bank*u_macro/A_WEN g_bank*u_macro/A_REN g_bank*u_macro/A_BM* g_bank*u_macro/B_ADDR* g_bank*u_macro/B_MEN
    g_bank*u_macro/B_REN g_bank*u_macro/B_WEN}]
if {[llength $sram_clocks] != 16 || [llength $sram_inputs] == 0} {
    error "clock_tree: found [llength $sram_clocks] SRAM clock pins and [llength $sram_inputs] SRAM inputs"
}
set period [get_property [get_clocks clk] period]
set header [format "%-8s %-8s %10s %10s %10s %10s %10s %10s %10s %10s" sram corner \
    "read ns" "macro ns" "capture ns" "gain ns" "hold ns" "launch ns" "macro ns" "lead ns"]
puts $header
foreach corner $corners {
    set read_report $out_dir/${corner}_sram_read.rpt
    set hold_report $out_dir/${corner}_sram_hold.rpt
    report_checks -corner $corner -path_delay max -from [get_pins {g_bank*u_macro/B_CLK}] \
        -format full_clock_expanded -digits 3 > $read_report
    report_checks -corner $corner -path_delay min -to $sram_inputs \
        -format full_clock_expanded -digits 3 > $hold_report
    lassign [path_figures $read_report] read_slack read_macro read_capture
    lassign [path_figures $hold_report] hold_slack hold_launch hold_macro
    set read_capture [expr {$read_capture - $period}]
    puts [format "%-8s %-8s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" sram $corner \
        $read_slack $read_macro $read_capture [expr {$read_capture - $read_macro}] \
        $hold_slack $hold_launch $hold_macro [expr {$hold_launch - $hold_macro}]]
}
