# ============================================================================
# finish.tcl
# Filler cells, final database and extracted timing
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/stage_report.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_corners
read_db $results_dir/eco.odb

set ::MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
open_summary finish

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
elapsed filler_placement

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
write_db  $results_dir/final.odb
write_def $results_dir/final.def
elapsed write

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extracted $results_dir/final.def $results_dir/final.spef
note_timing extracted
note_clocks extracted

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $results_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    >> $results_dir/final_timing.rpt
elapsed extraction

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
# KLayout merges the cell and SRAM layouts into the routed DEF
set python [setting PYTHON_EXE python3]
exec $python $flow_dir/stream_gds.py --def $results_dir/final.def --top $design \
    --tech $klayout_tech --map $layer_map \
    --lef $tech_lef --lef $cell_lef --lef $sram_lef \
    --gds $cell_gds --gds $sram_gds \
    --out $results_dir/final.gds >@ stdout 2>@ stderr
elapsed stream

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The layout tool draws no pictures, so OpenROAD renders the final DEF
set image_script $results_dir/final_image.tcl
set image [open $image_script w]
puts $image "read_lef $tech_lef"
puts $image "read_lef $cell_lef"
puts $image "read_lef $sram_lef"
puts $image "read_def $results_dir/final.def"
puts $image "save_image -width 2400 $results_dir/final.png"
close $image
set env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -no_splash -exit $image_script 2>@1} message]} {
    note "picture failed: $message"
}
elapsed picture

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note [format "cells %d (no fill), cell area %.0f um2, macros %.0f um2, utilisation %.2f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
elapsed done
close $summary
