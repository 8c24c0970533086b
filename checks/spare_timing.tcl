# ============================================================================
# spare_timing.tcl
# Scan paths through the spare flops in shift
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set corner    $::env(SPARE_CORNER)
set views_dir [file normalize $::env(SPARE_VIEWS)]
set database  [file normalize $::env(SPARE_DB)]
set report    [file normalize $::env(SPARE_REPORT)]

set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "spare_timing: unknown corner '$corner'"
}

# ----------------------------------------------------------------------------
# Design in shift, one corner, sign-off's parasitics
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $database
read_spef -corner $corner $views_dir/${design}_$corner.spef

set ::MODE shift
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Paths into and out of every spare flop
# ----------------------------------------------------------------------------
# A spare flop launches into the next scan data pin on its chain and captures
# from the one before. Each must have a timed path at both ends, with setup
# and hold met.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        lappend flops [$inst getName]
    }
}
if {[llength $flops] == 0} {
    error "spare_timing: no spare flops in $database"
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

set output [open $report w]
puts $output [format "# %-28s %9s %9s %9s %9s" flop into_setup into_hold from_setup from_hold]
set missing 0
set failing 0
set worst_setup ""
set worst_hold ""
foreach flop [lsort -dictionary $flops] {
    set slacks [list \
        [worst -to [get_pins $flop/SCD] -path_delay max] \
        [worst -to [get_pins $flop/SCD] -path_delay min] \
        [worst -from [get_pins $flop/CLK] -path_delay max] \
        [worst -from [get_pins $flop/CLK] -path_delay min]]
    foreach slack $slacks kind {setup hold setup hold} {
        if {$slack eq ""} {
            incr missing
            continue
        }
        if {$slack < 0.0} {
            incr failing
        }
        if {$kind eq "setup" && ($worst_setup eq "" || $slack < $worst_setup)} {
            set worst_setup $slack
        }
        if {$kind eq "hold" && ($worst_hold eq "" || $slack < $worst_hold)} {
            set worst_hold $slack
        }
    }
    puts $output [format "  %-28s %9s %9s %9s %9s" $flop {*}[lmap slack $slacks {
        expr {$slack eq "" ? "none" : [format %.3f $slack]}
    }]]
}
close $output

set summary [format "%d spare flops at %s, %d path ends untimed, %d failing, worst setup %.3f ns, worst hold %.3f ns" \
    [llength $flops] $corner $missing $failing \
    [expr {$worst_setup eq "" ? "nan" : $worst_setup}] [expr {$worst_hold eq "" ? "nan" : $worst_hold}]]
if {$missing > 0 || $failing > 0} {
    puts "spare_timing: FAIL, $summary"
    exit 1
}
puts "spare_timing: pass, $summary"
