.. ============================================================================
.. r08_eco.rst
.. Flow timing against sign-off, and the ECO stage
.. ============================================================================

================================================
R8: Sign-off Timing in the Flow and an ECO Stage
================================================

After R7 the flow's own extracted timing read the slow corner's setup slack
0.389 ns below sign-off (+0.349 against +0.738 ns on the same path), so the
flow could not tell how close a layout was to failing. R8 finds the causes,
makes the flow time with sign-off's libraries and parasitics, and adds an
ECO stage on the routed database between routing and finishing. Every run
below is on the R7 layout as rebuilt for R8, in scratch folders, with the
SDC read in ``func`` mode unless stated.

Causes
======

Four things differed. The flow read the kit's cell Liberty, while sign-off
reads the flow platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_<corner>.lib``), an
older revision. Both read the kit's SRAM Liberty, because the platform has
no view of the two-port 512x16 macro. The platform's ``setRC.tcl`` sets each
cut to a tenth of the technology LEF's resistance (2 ohm on Via1 to Via4) for
the estimates, and the database kept that value into extraction, while
sign-off uses the LEF's values (22 ohm Cont, 20 ohm Via1 to Via4, 4.0 and
2.2 ohm on the top vias). The layout tool's own extractor reads 3.7% more
total capacitance than OpenROAD's from the same rules file (median 5.0% a
net, 412.9 against 398.3 pF), with resistance within 0.4%.

The fourth cause is the order of reading. The SDC ties each port delay to
the register nearest the mean clock arrival, chosen with the parasitics that
the timer holds when the SDC is read. Sign-off reads the SPEF, then the SDC,
then the SPEF again. The flow read the SDC first, so its port paths read up
to 14.5 ps off sign-off, and on one layout the finish stage read fast hold
8 ps below the route stage on the same database.

The steps below were each read on the final layout in one timing session,
with the other inputs held. The worst path stays
``u_crossbar.corner_sideband[22]`` to ``u_trilinear.range_values[21]``
throughout, and no port lies on it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Inputs
     - Slow setup (ns)
   * - R7 flow: kit Liberty, 2 ohm cuts, layout tool's extractor
     - +0.349
   * - Platform Liberty
     - +0.642
   * - Technology LEF's cut resistance
     - +0.630
   * - OpenROAD's extractor
     - +0.737
   * - Sign-off
     - +0.738

Fix
===

The Kit and Corners sections of ``flow/config.tcl`` now name the platform's
cell Liberty at every corner, and a typical list for reports. The Extraction
section names the kit's ``IHP_rcx_patterns.rules``, which sign-off reads (the
platform's file is the same), the LEF's cut resistances and the extractor
command. The new ``read_extracted`` procedure in ``flow/stage_report.tcl``
has OpenROAD read the LEFs and the stage's DEF, set the cut resistances and
extract. It then reads the nominal SPEF at each corner with the capacitance
scaled by 1.12 (slow) or 0.88 (fast), reads the SDC again and reads the SPEF
once more. On the final layout the SPEF equals sign-off's
``parasitics/typ_1p20V_25C.spef`` byte for byte apart from the date line
(MD5 ``7658ab46ba324810b612a4e90bfa22d4`` for both). The route, ECO and
finish stages report their extracted timing this way, and the flow's SPEF at
finishing is now OpenROAD's nominal one.

The repair on extracted wires in ``flow/route.tcl`` cannot be matched in the
same way, because ``repair_routed_timing`` extracts internally with the
layout tool's engine and one capacitance for both corners. It now gets the
LEF's cut resistances, and the ECO stage checks its result on sign-off's
parasitics.

Flow against sign-off
=====================

The table compares the flow with sign-off's ``slack`` check on the R7 final
layout. The R8 flow's slow and fast figures come from a session with both
corners loaded, as in the stages, and its typical ones from a session with
that corner alone. The R7 column was read in one session with all three
corners. The flow times no ``shift`` mode, so only ``func`` is compared.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 12 12 10 38

   * - Corner
     - Check
     - R7 flow (ns)
     - R8 flow (ns)
     - Sign-off (ns)
     - R8 less sign-off (ps)
     - Worst path
   * - slow
     - setup
     - +0.349
     - +0.7366
     - +0.7376
     - -1.0
     - ``u_crossbar.corner_sideband[22]`` to ``u_trilinear.range_values[21]``
   * - slow
     - hold
     - +0.212
     - +0.2382
     - +0.2375
     - +0.7
     - ``g_bank[2].u_bank.write_data_q[8]`` to the bank 2 SRAM's ``A_DIN[8]``
   * - typ
     - setup
     - +2.709
     - +2.8675
     - +2.8666
     - +0.9
     - ``pix1_tready`` to ``u_pixel_out1.count[4]``
   * - typ
     - hold
     - +0.118
     - +0.1354
     - +0.1353
     - +0.1
     - ``g_bank[7].u_bank.write_data_q[12]`` to the bank 7 SRAM's ``A_DIN[12]``
       (sign-off), ``reg_wdata[23]`` to ``u_reg_port.wdata_q[23]`` (flow)
   * - fast
     - setup
     - +3.493
     - +3.6064
     - +3.6058
     - +0.6
     - ``pix1_tready`` to ``u_pixel_out1.count[4]``
   * - fast
     - hold
     - +0.056
     - +0.0678
     - +0.0688
     - -1.0
     - ``reg_wdata[23]`` to ``u_reg_port.wdata_q[23]``

The two typical hold paths lie within 0.1 ps of each other, and every other
worst path has the same start and end points in both. Before the SDC was
read between the two SPEF readings, the flow read fast setup 14.5 ps below
sign-off.

ECO stage
=========

``flow/eco.tcl`` reads ``route.odb``, writes its DEF and times it on
OpenROAD's extraction in the flow mode. If the worst setup or hold slack at
either corner is under its margin, it repairs with ``repair_timing`` inside
``global_route -start_incremental``. Logic is kept (no pin swaps, no
cloning), and no existing cell is moved. The unchanged cells are locked
around ``detailed_placement``, so that only the new and resized ones move.
Every net whose pins, masters or places changed then loses its wires. After
``global_route -end_incremental`` and ``detailed_route``, the stage writes
``eco.odb`` and ``eco.def``, extracts again and notes the figures. With
nothing to repair, ``route.odb`` is copied to ``eco.odb`` unchanged, after a
DEF written at the end has matched the one written at the start. Otherwise
the stage stops. ``make eco`` runs it between ``route`` and ``finish``, and
``flow/finish.tcl`` reads ``eco.odb``.

Both margins are 10 ps. The flow reads within 1 ps of sign-off at every
corner, and in the forced repair below the repaired ends moved by 1 ps from
their estimates to the routed wires. The margin leaves five times what was
seen.

The stage ran on a scratch copy of the R7 build with
``make SYNTH_DIR=... PNR_DIR=... STAMPS=... -o .../pnr/route.odb eco finish``.
Without ``-o``, make would rerun every layout stage from the floorplan,
because ``flow/config.tcl`` is in each stage's stamp. It found nothing to
repair::

    before  setup slow  WNS   0.737 ns  TNS    0.000 ns
    before  hold  fast  WNS   0.068 ns  TNS    0.000 ns
    margins setup 0.010 ns, hold 0.010 ns; worst setup 0.737 ns, hold 0.068 ns
    cells added 0, resized 0, removed 0; nets touched 0
    nothing to repair: eco.odb is route.odb unchanged
    DEF sha256 188d8299d450a8c5f640a28f291a166c484e09f3acc3cc7f62ae62a81606a760 before and after

``eco.odb`` and ``route.odb`` have the same SHA-256, and the finish stage
wrote a ``final.def`` equal to R7's. Sign-off's ``slack`` check, run on that
DEF from a copy of the configuration that points at the scratch build,
passed 39 of 39 items::

    figures: period_ns=8.51 setup_slack_ns=0.73759 hold_slack_ns=0.068828

To run the repair branch, the stage was also run on a copy of ``route.odb``
with ``ECO_HOLD_MARGIN=0.09``. It found 58 endpoints under that margin,
added 1,425 hold buffers and rerouted 2,886 nets with no router violation or
antenna net. The same command gave the same ``eco.def`` twice. That layout
was finished and passed sign-off's ``slack`` and ``routing`` checks::

    PASS  slack        39 of 39 items passed, 260 s
    PASS  routing      6 of 6 items passed, 386 s
    figures: wire_length_um=2.9538e+06 period_ns=8.51 setup_slack_ns=0.73752 hold_slack_ns=0.1005

The flow's figures below are the stage's own, in the flow mode. Sign-off's
are in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Routed (R7)
     - ECO, margins 10 ps
     - ECO, hold margin 90 ps
   * - Setup WNS, slow, flow (ns)
     - +0.737
     - +0.737
     - +0.736
   * - Hold WNS, fast, flow, on estimates after repair (ns)
     - n/a
     - n/a
     - +0.099
   * - Hold WNS, fast, flow (ns)
     - +0.068
     - +0.068
     - +0.100
   * - Setup and hold TNS (ns)
     - 0
     - 0
     - 0
   * - Cells added, resized
     - n/a
     - 0, 0
     - 1,425, 48
   * - Nets rerouted
     - n/a
     - 0
     - 2,886
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - Setup slack, slow, sign-off (ns)
     - +0.7376
     - +0.7376
     - +0.7375
   * - Hold slack, fast, sign-off (ns)
     - +0.0688
     - +0.0688
     - +0.1005
   * - Stage time (s)
     - n/a
     - 33
     - 74

After the forced repair the flow read ``func`` setup at +0.7365 (slow),
+2.8651 (typical) and +3.6048 ns (fast), and hold at +0.3106, +0.1795 and
+0.0997 ns. Sign-off read +0.7375, +2.8642, +3.6044, +0.3099, +0.1795 and
+0.1005 ns, with the same worst paths. The repair reported 50 resized cells,
and 48 differ from their original size at the end.

Checks and what was not run
===========================

The stage's own checks were seen to fail. A scratch copy of ``eco.tcl`` that
moved one cell in the branch with nothing to repair stopped with ``eco:
nothing was repaired, yet the DEF changed`` and wrote no ``eco.odb``. With
``PNR_EXTRACTOR=false`` the extraction stopped the stage, and so did an
extractor that wrote a SPEF with no net.

Make also ran the clock tree, routing, ECO and finishing stages in a scratch
folder from R7's ``placed.odb``, with the platform's Liberty. Routing ended
with 0 violations and 0 antenna nets. The route, ECO and finish stages all
read +0.640 ns setup (slow) and +0.062 ns hold (fast), and the ECO found
nothing to repair. A second run gave the same routed DEF.

The floorplan and placement stages now read the platform's Liberty too, but
they were not rerun, and synthesis still reads the kit's. On the forced
layout sign-off's DRC, LVS, antenna and equivalence checks were not run. The
ECO stage's setup repair was never run, because no layout missed its setup
margin. The stamps fold in only the layout tool's version, so a new OpenROAD
release does not rerun the stages that extract with it.
