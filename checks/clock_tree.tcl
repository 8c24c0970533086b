# ============================================================================
# clock_tree.tcl
# Insertion delay and skew of both clocks per corner
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set database $::env(CLOCK_DB)
set routed   $::env(CLOCK_ROUTED)
set out_dir  [file normalize $::env(CLOCK_OUT)]
file mkdir $out_dir

set typ_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
set corners  {slow typical fast}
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

# The figures are for integration, so they leave out the derates that the
# constraints add for sign-off
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Routed wires are extracted with the nominal rules, and each corner reads
# them with its capacitance scaled as the layout flow does. The typical corner
# keeps the nominal values.
source $rc_script
if {$routed} {
    extract_parasitics -ext_model_file $extraction_rules
    set nominal $out_dir/nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set spef [read $channel]
    close $channel
    foreach corner $corners {
        set scale 1.0
        if {[dict exists $rc_scale $corner]} {
            set scale [dict get $rc_scale $corner]
        }
        set scaled $out_dir/$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    unset spef
} else {
    estimate_parasitics -placement
}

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
