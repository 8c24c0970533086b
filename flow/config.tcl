# ============================================================================
# config.tcl
# Layout settings of chaves_mpr by flow stage
# ============================================================================

# Environment read by the layout scripts (defaults in brackets):
#   PDK_ROOT       kit installation                      [required]
#   FLOW_HOME      OpenROAD flow scripts, for RC values  [required]
#   PNR_THREADS    threads of every layout step          [4]
#   PNR_NETLIST    synthesized netlist                   [build/synth/chaves_mpr.v]
#   PNR_SDC        constraints                           [constraints/chaves_mpr.sdc]
#   PNR_RESULTS    output folder of the layout steps     [build/pnr]
#   PNR_HOOKS      layout tool's own commands as procs   [tools/layout_hooks.tcl]
#   PNR_EXTRACTOR  extraction command, as sign-off's     [openroad]
#   ECO_SETUP_MARGIN and ECO_HOLD_MARGIN, ECO repair margins  [0.01 ns]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set repo_dir    [file dirname [file dirname [file normalize [info script]]]]
set flow_dir    $repo_dir/flow

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design      chaves_mpr
set threads     [setting PNR_THREADS 4]
set netlist     [file normalize [setting PNR_NETLIST $repo_dir/build/synth/chaves_mpr.v]]
set sdc_file    [file normalize [setting PNR_SDC $repo_dir/constraints/chaves_mpr.sdc]]
set results_dir [file normalize [setting PNR_RESULTS $repo_dir/build/pnr]]
file mkdir $results_dir

# Commands of the layout tool's own, behind procs
source [file normalize [setting PNR_HOOKS $repo_dir/tools/layout_hooks.tcl]]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Technology and cell LEFs are the flow platform's, which sign-off reads too.
# The kit's own technology LEF names via rules (viaTop1Array) that the
# platform's lacks, so a DEF written with it cannot be read there.
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_cell    RM_IHPSG13_2P_512x16_c2_bm_bist
set sram_lef     $kit_dir/sg13g2_sram/lef/$sram_cell.lef

# Cell timing is the flow platform's Liberty, an older revision than the
# kit's, because sign-off times with it. The platform has no view of this
# SRAM, so both read the kit's.
set cell_lib_dir $platform_dir/lib
set sram_lib_dir $kit_dir/sg13g2_sram/lib
set slow_libs    [list \
    $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_lib_dir/${sram_cell}_slow_1p08V_125C.lib]
set rc_script    $platform_dir/setRC.tcl

set site         CoreSite
set tie_low      {sg13g2_tielo L_LO}
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is the hand-off outline that chip integration plans around. It was
# sized 4:1 for a starting utilisation of 52%, which the floorplan now only
# measures and prints.
set die_size      {3522.72 880.74}
set utilisation   0.52
set core_margin   10.0

# SRAM block at the west end, two rows of four facing across the channel
set channel       180.0
set pin_gap       120.0
set macro_spacing 20.0
set macro_halo    10.0
set lower_orient  MX
set upper_orient  R0

# Track pitches that match the cell grid (x y) on Metal1 to Metal5
set track_pitch   {0.48 0.42}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each signal pin is fixed where the table puts it (edge, layer, centre along
# the edge). Shapes have the minimum width of Metal2 and Metal3 and the depth
# that gives their minimum area of 0.144 um2.
set pin_table       $repo_dir/constraints/pins.csv
set pin_width       0.20
set pin_depth       0.72

# Rows of port, edge, layer and position, without comments and heading
proc read_pin_table {path} {
    set file [open $path]
    set rows {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} {
            continue
        }
        lassign [split $line ,] name edge layer position
        lappend rows [list $name $edge $layer $position]
    }
    close $file
    return $rows
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# A Metal5 pitch under 45 um puts a power strap over the 47 um of each macro
# edge where VDD! alone comes up
set rail_width      0.44
set metal5_width    1.80
set metal5_pitch    37.80
set metal5_offset   4.00
set topmetal1_width 2.20
set topmetal1_pitch 75.60

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Nets over 300 um long hold most repair buffers. At a target density of 0.7
# the cells draw closer than at 0.6, which left about 220 buffers fewer after
# the tree stage, and trial global routing still ends without overflow.
set place_density   0.70

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Metal1 carries the rails and cell pins, so signal routing starts on Metal2
set min_route_layer Metal2
set max_route_layer Metal5

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The clock tree and the stages after it repair setup and hold at both
# corners. The typical corner is only reported.
set fast_libs    [list \
    $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_lib_dir/${sram_cell}_fast_1p32V_m55C.lib]
set typ_libs     [list \
    $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_lib_dir/${sram_cell}_typ_1p20V_25C.lib]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets too
set cts_cluster_size 8
set cts_max_skew     0.15
set clock_root_cell  sg13g2_buf_4

# Leaves aim at 150 ps at the slow corner, about 97 ps at typical, which
# leaves room for the routed wires under sign-off's 150 ps. The builder's
# own aim from the libraries is 84 ps, which splits leaves well below 8
# sinks and adds levels. At 200 ps the skew and the spread grew again.
set cts_max_slew     0.150

# Without a list the builder also takes sg13g2_buf_1 and buf_2, which it
# uses as weak leaves and delay pads that lengthen every branch
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Chip integration balances its clock against the block's insertion delay,
# so buffers between the clk pin and the tree hold the mean clock arrival at
# the pixel port registers to release 1.1's: 2.447 ns at the slow corner at
# the tree stage, with the constraints' derates, from its cts.odb
set clock_port_arrival 2.447
set clock_delay_cell   sg13g2_buf_2

# Delay cell on the D pin of each plane's transfer record (cts.tcl), and on
# each pin that the ECO stage's second round finds under its hold margin
set transfer_delay_cell sg13g2_dlygate4sd1_1
set hold_delay_cell     sg13g2_dlygate4sd1_1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired to 30 ps at every stage. At 0.1 ns, release 1.0 padded
# about 1,000 ends that met hold, 700 of them after routing, where the
# repair already times the routed wires. The ECO stage catches what sign-off's
# extraction still finds under 10 ps. Setup is repaired to 0.4 ns at the
# tree and routing stages: release 2.0 aims at +0.53 ns at the slow corner,
# and with a margin of 0.1 ns the trial layouts of release 2.0 ended anywhere
# from +0.36 to +1.06 ns, with the same margin on nearly the same netlist
# (run record of release 2.0).
set setup_margin    0.40
set hold_margin     0.03
set routed_margin   0.05

# The ECO stage times with sign-off's libraries and parasitics, and read
# setup and hold within 1 ps of sign-off in run R8. The repaired ends moved
# by another 1 ps from their estimates to the routed wires, so 10 ps leaves
# five times what was seen.
set eco_setup_margin [setting ECO_SETUP_MARGIN 0.01]
set eco_hold_margin  [setting ECO_HOLD_MARGIN 0.01]

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
# Metal2 is kept light, because crowding it slows detailed routing most
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell     sg13g2_antennanp
set antenna_margin   10
set route_iterations 64

# Detailed routing runs on a fixed thread count, so that its result does not
# change with the machine
set route_threads    6

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's nominal rules, which sign-off reads (the platform holds the same
# file). The slow corner reads wire capacitance 12% over nominal and the fast
# one 12% under.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale         {slow 1.12 fast 0.88}
set extractor        [setting PNR_EXTRACTOR openroad]

# Ohms a cut, from the technology LEF. The platform's setRC.tcl sets a tenth
# of these for the estimates, and the database keeps them, so they are set
# again before every extraction.
set cut_resistance   {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------
# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) at their edges
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set klayout_tech    $platform_dir/sg13g2.lyt
set layer_map       $platform_dir/sg13g2.map
set cell_gds        $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds        $kit_dir/sg13g2_sram/gds/$sram_cell.gds
