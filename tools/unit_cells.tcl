# ============================================================================
# unit_cells.tcl
# Cells of each unit, from a synthesis with the hierarchy kept
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top       chaves_mpr
set threads   [setting SYNTH_THREADS 4]
set out_dir   [setting UNIT_DIR build/units]
set sdc_file  [setting SDC_FILE constraints/chaves_mpr.sdc]
set rtl_files [setting RTL_FILES [lsort [glob rtl/*.v]]]
set pdk       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram      RM_IHPSG13_2P_512x16_c2_bm_bist

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

# Every module keeps its ports, so that each unit is counted on its own
set_keep_hierarchy -all -ports
read_rtl -top $top {*}$rtl_files

set MODE func
read_sdc -read_dir /opt/signoff $sdc_file
set clock_gates [get_cells -hierarchical *u_gate -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
set_layout_estimate -figures {derate 0.05}

synthesize
report_cell_usage > $out_dir/units.txt
report_cell_usage -flat > $out_dir/cells.txt
