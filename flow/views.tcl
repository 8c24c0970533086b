# ============================================================================
# views.tcl
# Hand-off views of the finished layout, one corner a session
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
set corner    [setting VIEW_CORNER slow]
set views_dir [file normalize [setting VIEW_RESULTS $repo_dir/build/views]]
file mkdir $views_dir

set typ_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
set corner_libs  [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_scale [dict merge {typ 1.0} $rc_scale]
if {![dict exists $corner_libs $corner]} {
    error "views.tcl: VIEW_CORNER must be slow, typ or fast, not '$corner'"
}

set started [clock seconds]
proc elapsed {view} {
    puts [format "views: %-6s %-22s %4d s" $::corner $view [expr {[clock seconds] - $::started}]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Only this corner's libraries are loaded. With the slow corner loaded as
# well, the fast model takes the slow corner's minimum period.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $results_dir/final.odb

set ::clock_tree_built 1
read_sdc $repo_dir/constraints/views.sdc
elapsed read

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
# These do not change with the corner, so the slow session alone writes them.
# Every layer up to TopMetal1 is blocked over the whole block, because
# TopMetal2 is the only layer that the chip routes across it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    elapsed $design.lef

    write_verilog -remove_cells $fill_cells $views_dir/$design.v
    elapsed $design.v

    write_sdc $views_dir/$design.sdc
    elapsed $design.sdc
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The database keeps the via resistance of the RC estimates (2 ohm a cut,
# from the platform's setRC.tcl), a tenth of the technology LEF's. The LEF's
# values are set again before extraction, or every path with vias on it
# comes out too fast.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The nominal extraction with its capacitance scaled to the corner, as in the
# finished layout's own timing
set spef_view $views_dir/${design}_$corner.spef
set nominal   $views_dir/${design}_$corner.nominal.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $nominal

set channel [open $nominal]
set spef [read $channel]
close $channel
file delete $nominal
set scale [dict get $corner_scale $corner]
set channel [open $spef_view w]
puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
close $channel
unset spef

read_spef -corner $corner $spef_view
elapsed ${design}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Written last, since make takes the Liberty file as the mark of a finished
# session
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
    $views_dir/${design}_$corner.lib
elapsed ${design}_$corner.lib
