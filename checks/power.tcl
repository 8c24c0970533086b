# ============================================================================
# power.tcl
# Cell, SRAM and spare power of each load
# ============================================================================

set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_2P_512x16_c2_bm_bist
set out_dir   $::env(POWER_OUT)

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib
read_db $::env(POWER_DB)

# Clock periods and port loads of the functional mode, with the tree's own
# latency once it is built
set ::MODE func
set ::clock_tree_built $::env(POWER_ROUTED)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform's extraction rules hold one model, the nominal (typical) one.
# The timer takes extracted values only from a SPEF. A placed layout has no
# wires yet, so its nets are estimated from placement.
source $platform/setRC.tcl
if {$::env(POWER_ROUTED)} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $out_dir/typical.spef
    read_spef $out_dir/typical.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set srams  [get_cells -filter "ref_name == $sram_cell"]
set spares [get_cells -quiet spare_*]
puts "power.tcl: [llength $spares] spare instances"

foreach {load saif} $::env(POWER_SAIFS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    report_activity_annotation > $out_dir/$load.annotation.rpt
    report_power -digits 6 > $out_dir/$load.power.rpt
    report_power -instances $srams -digits 6 -format json > $out_dir/$load.sram.json
    if {[llength $spares] > 0} {
        report_power -instances $spares -digits 6 -format json > $out_dir/$load.spares.json
    }
    puts "power.tcl: $load reported"
}
