# ============================================================================
# views.tcl
# Hand-off views of the finished layout, one session each
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Mode and corner
# ----------------------------------------------------------------------------
set mode      [setting VIEW_MODE func]
set corner    [setting VIEW_CORNER slow]
set views_dir [file normalize [setting VIEW_RESULTS $repo_dir/build/views]]
file mkdir $views_dir

# The typical views lie beside the slow ones
set typ_libs [lmap lib $slow_libs {string map {slow_1p08V_125C typ_1p20V_25C} $lib}]
set corner_libs  [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_scale [dict merge {typ 1.0} $rc_scale]
if {![dict exists $corner_libs $corner]} {
    error "views.tcl: VIEW_CORNER must be slow, typ or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    error "views.tcl: VIEW_MODE must be func or shift, not '$mode'"
}

set started [clock seconds]
proc elapsed {view} {
    puts [format "views: %-5s %-6s %-26s %4d s" $::mode $::corner $view [expr {[clock seconds] - $::started}]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Only this corner's libraries are loaded. With another corner loaded as
# well, the fast model takes the slow corner's clock-to-output and minimum
# period, which hides hold misses at the chip.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $results_dir/final.odb

set ::MODE $mode
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/views.sdc
elapsed read

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
# The abstract and netlist do not change with mode or corner, so the
# functional slow session alone writes them. Every layer up to TopMetal1 is
# blocked over the whole block, because TopMetal2 is the only layer that the
# chip routes across it.
if {$corner eq "slow"} {
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
        elapsed $design.lef

        write_verilog -remove_cells $fill_cells $views_dir/$design.v
        elapsed $design.v
    }

    write_sdc $views_dir/${design}_$mode.sdc
    elapsed ${design}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef_view $views_dir/${design}_$corner.spef

if {$mode eq "func"} {
    # Sign-off's extraction of the finished layout, with the capacitance
    # scaled to the corner
    set nominal $views_dir/${design}_$corner.nominal.spef
    set spef [extract_nominal $results_dir/final.def $nominal]
    file delete $nominal
    set scale [dict get $corner_scale $corner]
    set channel [open $spef_view w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
    unset spef
    elapsed ${design}_$corner.spef
} elseif {![file exists $spef_view]} {
    # The shift session reads the parasitics that the functional session of
    # its corner wrote, so that both models rest on one extraction
    error "views.tcl: no $spef_view; write the func view of corner $corner first"
}

# The SDC is read again once the parasitics are in, as sign-off reads it,
# since it ties port delays to the register of mean clock arrival
read_spef -corner $corner $spef_view
read_sdc $repo_dir/constraints/views.sdc
read_spef -corner $corner $spef_view

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Written last, since make takes the Liberty file as the mark of a finished
# session
set model ${design}_${mode}_$corner
write_timing_model -corner $corner -library_name $model -cell_name $design $views_dir/$model.lib
elapsed $model.lib
