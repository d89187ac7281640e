Run 13: integration ECO and release 1.2
=======================================

Release 1.1 went to chip integration with three physical faults in its GDS and abstract. Nine of
the twelve supply taps could not be reached by a chip wire on TopMetal2, the cells at the row
ends put N-well and pSD 0.24 um past the west and east die edges, and the block had no fill,
while its abstract keeps the chip's fill out. Run 13 fixes the three as one ECO on the routed
release 1.1 database, signs off the result with density checked and makes the release run for
release 1.2. No logic changes.

The change
----------

The ECO is eco/integration_eco.tcl, then flow/fill.tcl, both run by ``make integration-final``
on the release 1.1 ECO's database (10_functional_eco.odb). Each writes its own database
(11_integration_eco.odb, 12_fill.odb), and the final DEF, GDS and netlist come from the second.

- Row ends. Placement blockages cover the end site (0.48 um) of every row on the west and east
  die edges, so the rows and the core keep their size. The 85 cells that stood there move to
  the nearest free site with every other cell locked, and their 227 nets are routed again. The
  rows begin 3.78 um inside the south and north edges, so nothing moves there.
- Taps. On each edge the outer strap reaches the die edge (the north VDD strap is widened by
  0.02 um) and the outer net's taps are 10 um wide parts of it. The inner net's taps are 10 um
  fingers, each a pad level with the outer strap and a link to the inner strap, through a break
  in the outer strap with 4 um on either side. The taps sit midway between TopMetal1 strap
  pairs, so no TopVia2 array is lost. The outer straps' pin shapes are split and widened with
  them, and the fingers join their net's pin shapes, so the abstract carries every tap. The
  design and its review are in *Kolyma-DBA plan*, "Edge straps and taps", and the design
  review, cases X1 to X8.
- Fill. Metal fill on Metal1 to TopMetal2 by the router's density_fill into the database, and
  Activ fill in the GDS where no instance lies (run 12 describes the stage and its checks).

The ECO's report (build/integration/flow/reports/integration.txt; the slacks are the flow's
own, before and after the row ends and taps, without fill)::

    Figure             Before      After
    setup_slow          0.129      0.129
    hold_slow           0.246      0.246
    setup_fast          2.894      2.894
    hold_fast           0.074      0.074
    tns                 0.000      0.000

    rows on the west or east edge 443, end sites kept free 0.48 um
    cells added 0, removed 0, resized 0, moved 85 (fill cells not counted)
    longest move 101.58 um (u_ctx_gen\[2\].u_ctx.slot_onu\[9\]\[2\]$_DFFE_PP0P_)
    nets rerouted 227
    supply pin shapes split, widened or added 12

The moved cells are 60 port buffers (``input*`` and ``output*``), 21 scan flops, three hold
buffers and one clock buffer. 13 of them moved 1 um or less, 47 up to 30 um, and 25 over 30 um, up to
101.6 um, where the rows next to the edge were full: slot ONU flops of tenant contexts 0 and 2,
and port buffers of the west pins. None of them is on a path that sign-off lists among the
five worst of any mode.

.. image:: 13_whole.png

The whole GDS of release 1.2 on Metal3 to Metal5 and TopMetal2, without fill
(``make integration-images``).

.. image:: 13_tap_vdd_south.png

A south VDD tap at x 485 um (TopMetal2, TopMetal1 and TopVia2, y -5 to 30 um): the VDD finger
runs from the die edge through the break in the VSS strap to the VDD strap, with TopMetal2 fill
above.

.. image:: 13_tap_vss_north.png

A north VSS tap at x 425 um (y 1,780.62 to 1,815.62 um): the VSS finger runs from the VSS strap
through the break in the widened VDD strap to the die edge.

.. image:: 13_row_end_west.png

A row end on the west edge (x -3 to 17 um, y 830 to 845 um; N-well, pSD, Activ, GatPoly and
Metal1): the end site stays empty, and every cell's N-well begins inside the die.

Runs
----

- Run 13a: ``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` in a clean clone of
  2896fde, with an empty build folder. It rebuilt release 1.0, applied both ECOs and ran the
  whole sign-off of signoff/kolyma_dba_integration.toml, density and the kit's extra DRC rules
  included, then the project's checks.
- Run 13b: ``signoff run signoff/kolyma_dba_integration.toml --release`` on run 13a's results,
  in a clone of 085fe4c beside the lock folder.

Sign-off
--------

Run 13a's sign-off passed 29 checks and failed one, frozen, with an error of its input::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco/final/kolyma_dba.def
    PASS  drc          3 of 3 items passed, 4914 s
    SIGNOFF FAIL kolyma_dba-integration (not signed off): 29 passed; failed: frozen;
        not applicable: lock, levels, faults, record

The frozen table starts from the release 1.1 final DEF, which ``make eco-final`` writes, and
``make signoff`` asked only for the release 1.1 database. It now asks for eco-final too
(085fe4c). The same check on the same layout, in an earlier partial run on the working
checkout, passed with the 85 moved cells allowed. Every other check passed: timing in the three
modes at the three corners, power, ir, routing, antenna, LVS, the RTL check and equivalence,
and DRC with the kit's main, extra and density rules (4,914 s), with no marker. The kit's
density deck gave these global densities, the same as flow/density.py:

=========  ============  ============  ============
Layer      Density (%)   Limits (%)    Least window
=========  ============  ============  ============
Activ      35.25         35 to 55      32.79
GatPoly    22.20         15 or more    19.69
Metal1     45.24         35 to 60      41.07
Metal2     36.87         35 to 60      28.21
Metal3     37.61         35 to 60      29.07
Metal4     40.87         35 to 60      28.57
Metal5     45.13         35 to 60      31.33
TopMetal1  48.35         25 to 70      47.51
TopMetal2  47.30         25 to 70      47.05
=========  ============  ============  ============

The least windows are 800 um windows at a 400 um step, from flow/density.py (their limits are
25 to 75% on Activ and Metal1 to Metal5). Release 1.1 read Activ 34.45%, Metal1 29.38%, Metal2
16.59%, Metal3 21.77%, Metal4 21.01%, Metal5 16.24%, TopMetal1 19.73% and TopMetal2 24.52%, with
windows down to 9.95% (Metal5), and the kit's deck failed 13 rules on it (run 12).

The release run 13b, in a clone of 085fe4c beside the lock folder, with its build folder linked
to run 13a's, passed every check::

    PASS  frozen       7 of 7 items passed, 562 s
    PASS  drc          3 of 3 items passed, 2007 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS kolyma_dba-integration: 32 passed; not applicable: levels, faults

It compared the lock, the frozen release 1.1 layout with the 85 moved cells allowed, density,
and the 36 figures that run 13a recorded. Release 1.2 is commit 085fe4c.

Figures
-------

=============================  ===================  ===================
Figure                         Release 1.1 (09e)    Release 1.2 (13a)
=============================  ===================  ===================
Setup, sign-off                +0.140 ns            +0.140 ns
Hold, sign-off                 +0.074 ns            +0.074 ns
Power, workload                161.67 mW            161.69 mW
Static drop VDD, VSS           7.01, 7.03 mV        7.73, 7.72 mV
Tap currents at 1.25 times     25.6 to 31.2 mA      23.2 to 34.5 mA
Worst TopMetal2 segment        56.5% of the bar     56.8% of the bar
Worst TopVia1, TopVia2         40.5%, 25.1%         60.4%, 33.4%
Clock skew, insertion (slow)   0.463, 3.070 ns      0.463, 3.070 ns
Utilization (own check)        62.9%                62.9%
Global density, least layer    16.24% (Metal5)      22.20% (GatPoly)
=============================  ===================  ===================

Timing with the fill
--------------------

Sign-off's extraction does not see the fill. Its typical SPEF of the filled layout holds
1,656.272 pF over 113,144 nets, and the same extraction run on its database with all 614,091
fill shapes deleted gives the same figure. The flow's extraction reads the fill (run 12: +0.7%
on all nets, +0.2% on the clock nets). ``make integration-fill-timing`` times the filled database
with the flow's extraction in each mode at the slow and fast corners:

=====  ======  ===========  ====================================  ==========
Mode   Corner  Setup (ns)   Worst setup endpoint                  Hold (ns)
=====  ======  ===========  ====================================  ==========
func   slow    +0.125       u_arbiter.queue[3][0][44]              +0.246
func   fast    +2.905       u_map.skid[1][53]                      +0.074
shift  slow    +5.058       u_tap.data_shift[1]                    +0.246
shift  fast    +6.732       u_tap.data_shift[1]                    +0.074
mbist  slow    +0.111       u_arbiter.queue[3][0][44]              +0.246
mbist  fast    +2.905       u_map.skid[1][53]                      +0.074
=====  ======  ===========  ====================================  ==========

The worst hold endpoint is ``u_tap_reset_sync.release_stage[1]`` in every row. The same
extraction without the fill reads +0.129 ns for func slow setup, and the timing correlation on
that unfilled database passes all twelve rows against sign-off (largest median -0.013 ns, shift
slow setup). With the fill the flow reads up to 0.039 ns lower on the shift mode's slow setup,
where the long reset wires run beside the fill, which is why the correlation is made on the
database before the fill.

Worst paths
-----------

``python3 scripts/worst_paths.py`` on the sign-off runs' timing reports: the five worst setup
paths of each mode at the slow corner and hold paths at the fast corner. The ECO did not change
a worst path: the same paths lead, and the slacks differ by 0.4 ps at most.

Release 1.1, run 09e::

    Worst paths of run 09e (release 1.1, commit f4a3afc)

    setup, func, slow_1p08V_125C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.1396  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[3][0][44]$_DFFE_PP0P_
        0.1871  clk          u_arbiter.queue[3][0][51]$_DFFE_PP0P_                      u_arbiter.queue[4][0][62]$_DFFE_PP0P_
        0.2015  clk          u_ctx_gen[1].u_ctx.u_ctr_ram.read_data[20]$_DFF_PP0_       u_ctx_gen[1].u_ctx.c3_low_product[15]$_DFF_PP0_
        0.2137  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[2][0][17]$_DFFE_PP0P_
        0.2482  clk          u_ctx_gen[6].u_ctx.clearing$_DFFE_PP1P_                    u_ingest.rpt_ready$_DFF_PP0_

    setup, mbist, slow_1p08V_125C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.1396  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[3][0][44]$_DFFE_PP0P_
        0.1871  clk          u_arbiter.queue[3][0][51]$_DFFE_PP0P_                      u_arbiter.queue[4][0][62]$_DFFE_PP0P_
        0.2015  clk          u_ctx_gen[1].u_ctx.u_ctr_ram.read_data[20]$_DFF_PP0_       u_ctx_gen[1].u_ctx.c3_low_product[15]$_DFF_PP0_
        0.2137  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[2][0][17]$_DFFE_PP0P_
        0.2927  clk          u_overhead.rotate_last[2]$_DFFE_PP0P_                      u_overhead.lookup_candidate[0][1]$_DFFE_PP0P_

    setup, shift, slow_1p08V_125C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        5.0678  path         u_ctx_gen[5].u_ctx.u_ctr_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[1]$_DFFE_PP0P_
        6.1125  path         u_ctx_gen[5].u_ctx.u_ctr_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[14]$_DFFE_PP0P_
        6.3018  path         u_ctx_gen[1].u_ctx.u_rpt_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[3]$_DFFE_PP0P_
        6.5077  path         u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[6]$_DFFE_PP0P_
        6.5245  path         u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[7]$_DFFE_PP0P_

    hold, func, fast_1p32V_m40C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.0740  tck          u_tap_reset_sync.release_stage[0]$_DFF_PN0_                u_tap_reset_sync.release_stage[1]$_DFF_PN0_
        0.0746  tck          u_tap.u_done_sync.sync_stage[0]$_DFF_PP0_                  u_tap.u_done_sync.sync_stage[1]$_DFF_PP0_
        0.0843  clk          rpt_data[6]                                                u_ingest.word[6]$_DFF_PP0_
        0.0899  clk          u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro
        0.0901  clk          u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro

    hold, mbist, fast_1p32V_m40C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.0740  tck          u_tap_reset_sync.release_stage[0]$_DFF_PN0_                u_tap_reset_sync.release_stage[1]$_DFF_PN0_
        0.0746  tck          u_tap.u_done_sync.sync_stage[0]$_DFF_PP0_                  u_tap.u_done_sync.sync_stage[1]$_DFF_PP0_
        0.0843  clk          rpt_data[6]                                                u_ingest.word[6]$_DFF_PP0_
        0.0899  clk          u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro
        0.0901  clk          u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro

    hold, shift, fast_1p32V_m40C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.0740  tck          u_tap_reset_sync.release_stage[0]$_DFF_PN0_                u_tap_reset_sync.release_stage[1]$_DFF_PN0_
        0.0746  tck          u_tap.u_done_sync.sync_stage[0]$_DFF_PP0_                  u_tap.u_done_sync.sync_stage[1]$_DFF_PP0_
        0.0856  clk          rpt_data[6]                                                u_ingest.word[6]$_DFF_PP0_
        0.0899  clk          u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro
        0.0901  clk          u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro

Release 1.2, run 13a::

    Worst paths of run 13a (release 1.2, commit 2896fde)

    setup, func, slow_1p08V_125C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.1396  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[3][0][44]$_DFFE_PP0P_
        0.1871  clk          u_arbiter.queue[3][0][51]$_DFFE_PP0P_                      u_arbiter.queue[4][0][62]$_DFFE_PP0P_
        0.2015  clk          u_ctx_gen[1].u_ctx.u_ctr_ram.read_data[20]$_DFF_PP0_       u_ctx_gen[1].u_ctx.c3_low_product[15]$_DFF_PP0_
        0.2137  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[2][0][17]$_DFFE_PP0P_
        0.2482  clk          u_ctx_gen[6].u_ctx.clearing$_DFFE_PP1P_                    u_ingest.rpt_ready$_DFF_PP0_

    setup, mbist, slow_1p08V_125C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.1396  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[3][0][44]$_DFFE_PP0P_
        0.1871  clk          u_arbiter.queue[3][0][51]$_DFFE_PP0P_                      u_arbiter.queue[4][0][62]$_DFFE_PP0P_
        0.2015  clk          u_ctx_gen[1].u_ctx.u_ctr_ram.read_data[20]$_DFF_PP0_       u_ctx_gen[1].u_ctx.c3_low_product[15]$_DFF_PP0_
        0.2137  clk          u_arbiter.queue[1][0][48]$_DFFE_PP0P_                      u_arbiter.queue[2][0][17]$_DFFE_PP0P_
        0.2924  clk          u_overhead.rotate_last[2]$_DFFE_PP0P_                      u_overhead.lookup_candidate[0][1]$_DFFE_PP0P_

    setup, shift, slow_1p08V_125C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        5.0678  path         u_ctx_gen[5].u_ctx.u_ctr_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[1]$_DFFE_PP0P_
        6.1125  path         u_ctx_gen[5].u_ctx.u_ctr_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[14]$_DFFE_PP0P_
        6.3022  path         u_ctx_gen[1].u_ctx.u_rpt_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[3]$_DFFE_PP0P_
        6.5077  path         u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[6]$_DFFE_PP0P_
        6.5245  path         u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.fail$_DFFE_PP0P_     u_tap.data_shift[7]$_DFFE_PP0P_

    hold, func, fast_1p32V_m40C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.0740  tck          u_tap_reset_sync.release_stage[0]$_DFF_PN0_                u_tap_reset_sync.release_stage[1]$_DFF_PN0_
        0.0746  tck          u_tap.u_done_sync.sync_stage[0]$_DFF_PP0_                  u_tap.u_done_sync.sync_stage[1]$_DFF_PP0_
        0.0847  clk          rpt_data[6]                                                u_ingest.word[6]$_DFF_PP0_
        0.0899  clk          u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro
        0.0901  clk          u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro

    hold, mbist, fast_1p32V_m40C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.0740  tck          u_tap_reset_sync.release_stage[0]$_DFF_PN0_                u_tap_reset_sync.release_stage[1]$_DFF_PN0_
        0.0746  tck          u_tap.u_done_sync.sync_stage[0]$_DFF_PP0_                  u_tap.u_done_sync.sync_stage[1]$_DFF_PP0_
        0.0847  clk          rpt_data[6]                                                u_ingest.word[6]$_DFF_PP0_
        0.0899  clk          u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro
        0.0901  clk          u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro

    hold, shift, fast_1p32V_m40C
    Slack (ns)  Group        Startpoint                                                 Endpoint
        0.0740  tck          u_tap_reset_sync.release_stage[0]$_DFF_PN0_                u_tap_reset_sync.release_stage[1]$_DFF_PN0_
        0.0746  tck          u_tap.u_done_sync.sync_stage[0]$_DFF_PP0_                  u_tap.u_done_sync.sync_stage[1]$_DFF_PP0_
        0.0860  clk          rpt_data[6]                                                u_ingest.word[6]$_DFF_PP0_
        0.0899  clk          u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro
        0.0901  clk          u_ctx_gen[5].u_ctx.u_rpt_ram.u_collar.bist_select$_DFF_PP0_ u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro

The project's checks
--------------------

Run 13a's ``make signoff`` went on to the project's checks, which failed the electromigration
check on nine slanted segments of the tap fingers (see Left open). After fba7637,
``make -k integration-checks integration-check-faults`` on run 13a's results passed every check,
and every fault case failed on its bad input:

===========================  ========================================================
Check                        Result on release 1.2
===========================  ========================================================
Utilization                  62.9% of the core, bar 60 to 64%
Clock skew, insertion        0.463 ns slow, 0.183 ns fast; insertion 3.070 ns
Electromigration             pass; worst TopMetal2 56.8%, TopVia1 60.4% of the bar
Scan shift                   8 chains, 2,434 shift cycles
Four-state                   5,379 samples of control outputs, none unknown
MBIST fault                  4 runs, the fail bits show exactly the faulty SRAM
Gate watch                   12 runs, no gated edge
Timing correlation           12 of 12 rows within 0.020 ns (on the unfilled database)
Floorplan rules              pass
Reset paths                  pass
Eight-tenant map             2,090 cycles at BURST_LIMIT 8, 2,096 at 4
Views                        pass
Taps                         12 of 12 reach the die edge (release 1.1: 12 items fail)
Boundary                     48 layers inside the die (release 1.1: N-well and pSD fail)
Timing with fill             no negative slack (above)
===========================  ========================================================

The integration report (``make integration-report``) failed on a make variable that its rules
used before it was defined, after every check had passed; 85f366c mends it, and the report was
made again on the same results.

Left open
---------

- Run 13a's ``make signoff`` failed the frozen check on a missing start file, because make
  did not build the release 1.1 final DEF; 085fe4c makes it do so. The whole ``make signoff``
  was not run again from a clean checkout after that fix. The release run 13b judged every
  check, frozen among them, on run 13a's results.
- Run 13a's project checks failed the electromigration check on nine slanted TopMetal2 segments
  of the tap fingers, which it could not match to a shape; fba7637 judges such segments, and
  the checks and their fault cases were run again on run 13a's results. The new path of the
  check has no fault case of its own.
- Activ fill is placed by the project's own KLayout script (flow/frontend_fill.py), with the
  kit's 3.4 um pattern first, not by the kit's generator. The kit's generator fills only inside
  a seal ring. Run in place on a scratch copy with a ring and no-fill over every instance, it
  had not finished after 26 minutes at 9 GB and was stopped.
- Fill margins are thin: Activ is 0.25 points over its 35% floor, and Metal2 1.87 points. The
  1 um least fill size and 0.6 um between fill shapes follow the kit's generator and rule
  values, which the kit's decks do not check.
- 25 of the 85 moved cells went over 30 um, up to 101.6 um, because the rows next to the edge
  were full and every other cell was held. No sign-off slack changed.
- Review cases X2 (no check fails on a tap that feeds nothing) and X7 (the TopMetal2 strap
  pairs are 4 um apart, inside the kit's recommended 5 um) are open.
- The items open in release 1.1 stand: review cases W2, W3 and W4, with the W1 and W4 maps
  failing as listed misses; the response FIFO pointer bit without a proof or test; the walk
  gate mutant, caught only by the project's gate watch; the untimed clear-to-output paths into
  the SRAMs; the four-state bench as sign-off runs it (3 of 12 runs pass, 12 of 12 with every
  contract word written first); global routing overflow; dynamic drop.
- The release run's DRC leaves out the kit's extra rules above 10,000 cells. Run 13a's DRC ran
  them and passed.
