Run 17: the release 1.3 ECO, written from the RTL patch
=========================================================

Run 16 left the release 1.3 ECO open after nine attempts: the signature planner either missed
timing or gave netlists that the equivalence check found different from the patched RTL. Run
17 replaces that planner for this change with one that writes each correction from the RTL
patch (eco/refill_plan.py), routes it on the release 1.2 database, and signs it off.

The plan
--------

The RTL change is small, but synthesis merges the walk issue of each context into the address,
enable and data logic of both table ports, and the hold term of the overhead stage into every
register of its grant. So the plan does not look for nets that carry the change. Each changed
endpoint keeps its start logic and gains one gate ahead of its pin::

    endpoint = guard ? value : start logic

The guard holds wherever the new design can differ from the old one, and outside it the start
logic is already the new function:

- Read-ahead, each context: ``walk_state`` is WALK_RUN and ``walk_offset[8]``,
  ``follow_known``, ``clearing``, ``writeback_request``, the report queue's first word and the
  ring's table request are all clear. Outside this guard the walk issue is the release 1.2 walk
  step. The value is a constant or a start net that equals the new endpoint on every signature
  bit where the guard holds (the walk index for the addresses, 1 for the enables, 0 for the
  report RAM's data), else the new netlist's cone with the guard's terms set.
- Walk index and offset, each context: under the guard with ``map_close`` clear the next value
  is ``flush ? flush value : pointer + 1``, built from the start's flush term, which arrives
  late from the grant comparison, so that it drives only the last two muxes as in the start.
- Level drop, each context: ``writeback_request`` with ``c1_valid`` to ``c3_valid`` clear;
  ``candidate_follow``'s next value is then 0.
- Hold term, overhead stage: the two start nets of ``refill_wait != REFILL_WAIT`` take the new
  term, ``refill_wait != 0`` with the tenant not rejected, and the gates of the old term and
  the old next-state logic of ``refill_wait`` (12 cells) go. The wait count gets its next value by the rule from the
  start's lookup, stay and hold nets, and the seven ``refill_rejected`` flags are new scan
  flops with the new netlist's next-state cones.
- Start nets that new cells read from more than 100 um away feed them through one buffer beside
  their driver (127 nets), so that the start's own paths keep their wires.

The RTL's read of the rejection flags at ``rotate_last`` = 7 is x. Synthesis of the patched
RTL folded it onto tenant 3's flag; with 0 there, 45 endpoints of the overhead stage differed
from the new netlist in that state on one signature set, with tenant 3's flag none. Every other read past the end
of the seven-tenant arrays kept release 1.2's value, so the corrected netlist equals the new
one register by register.

The planner checks itself: every endpoint of the corrected netlist against the new netlist on
eight signature sets that its choices did not see, and on three more once the buffers are in.
``make refill-plan-fault`` leaves out one guard (context 0's report RAM enable), and the check
stops the plan there, as it must. ``make refill-plan-equivalence`` proves the planned netlist
against the synthesis of the patched RTL before any layout; it passed in about a minute.

Plan on the release 1.2 netlist (``make refill-plan``, commit fb84001)::

    ECO SIGNATURES: 428 endpoints changed, 14 added
    ECO HOLD TERM: 24 cells for the wait count
    ECO CHECK: every endpoint equals the new netlist on eight signature sets
    ECO TAPS: 127 start nets feed their far new loads through a buffer
    ECO PLAN: 428 endpoints changed, 14 added, 325 guarded, 857 cells added (7 registers),
              12 removed, 1655 nets touched

Of the 325 guarded endpoints, 196 take the read-ahead guard (in each context the address and
enable of both table ports, the report RAM's low data byte, the walk clock gate's enable and
``c1_valid``), 119 are walk index and offset bits, 7 are ``candidate_follow`` and 3 the wait
count. The report RAM's upper 24 data bits are 0 under the guard in both designs and keep their
start logic. The 857 cells are 383 muxes, 127 tap buffers, 66 XOR gates of the pointer increments,
7 flops and small gates.

Layout runs
-----------

=======  ============================================  =========  ===========  =====================
Run      Plan                                          New cells  Start moved  Setup, routed (flow)
=======  ============================================  =========  ===========  =====================
17a      guards; pointer values as cofactor copies     1,463 (p)  234          -0.527 ns
17b      guards; pointers built; wait count by rule;   857 (p)    166          +0.104 ns
         tap buffers on far start nets
=======  ============================================  =========  ===========  =====================

(p) planned cells, before repair buffers.

- 17a: routed for timing only. Its plan still took 0 for the rejection flag at ``rotate_last`` =
  7, so its netlist differed from the new one in that state. The walk pointers' values were
  copies of the new netlist's cones, four gates deep behind the late flush term and placed
  away from it: -0.53 ns at ``walk_offset`` D. The wait count's cone copy (325 cells) was
  3.7 ns short before repair. Paths of start cells alone into ``u_arbiter.queue`` and
  ``u_config.result`` missed by 0.2 to 0.4 ns, through nets of 0.1 to 0.3 pF that were not
  compared with release 1.2's; the run routed 3,507 new nets and rerouted 6,550.
- 17b: the pointers are built as two muxes behind the flush term, the wait count from the start's
  nets by the rule (24 cells), and far loads go through tap buffers. The routed database met
  setup after the first round of repair.

ECO of run 17b (``make refill-final``, 8 threads, plan of c0d0e01)::

    Figure             Before      After
    setup_slow          0.129      0.104
    hold_slow           0.246      0.246
    setup_fast          2.894      2.892
    hold_fast           0.074      0.045
    tns                 0.000      0.000
    slew                    0          0
    capacitance           576        576

    cells added 998, removed 12, resized 0, moved 166 (fill cells not counted)
    nets routed new 989, rerouted 2161

The 998 cells are the 857 planned ones and 141 of repair. 160 new cells found no free site
within 20 um of their planned place, so the start cells near them were let go for a second
legalization, which moved 166 of them; those and the 12 removed ones are the configuration's
frozen exceptions (``make refill-frozen``). Run 17d, with the wire print of b34148d (below),
counts 2,306 rerouted nets for the same routing, and its fill table differs from this one by
a few shapes a layer.

Fill (``build/refill/flow/reports/refill_fill.txt``)::

    layer         before   removed     added     after          um2    % die
    Metal1        103840      1068       301    103073       828655    15.75
    Metal2        133629      2629      2169    133169      1058236    20.11
    Metal3         94313      3029      1893     93177       820646    15.59
    Metal4        101397      4287      4012    101122      1023886    19.46
    Metal5        126817      3914      2501    125404      1498083    28.47
    TopMetal1      30119         0         0     30119      1505950    28.62
    TopMetal2      23976         0         0     23976      1198800    22.78
    windows filled again 1865 (50 um tiles)
    fill shapes outside the die: 0
    fill shapes within their space of new wires or cells: 0

.. image:: 17_refill_eco.png

The picture (``make refill-image``, on run 17d's database) shows the 998 new cells in red, the
12 removed ones in blue and the wires of new and rerouted nets in orange. The cells sit at the
table ports and walk registers of the seven contexts and in the overhead stage.

Equivalence
-----------

``make refill-equivalence`` on run 17b's routed netlist::

    rtl: EQUIVALENT (exit 0): ... mode replace, with registers free ... golden_x: dont_care ...
    route: EQUIVALENT (exit 0): ... mode strict, register by register ...

The patched RTL equals its synthesis, and that netlist equals the routed 1.3 netlist register
by register; the two steps are the proof, as for the earlier releases. A direct proof of run
17a's planned netlist against the patched RTL in mode replace, tried once, found no relation
between the registers in 1,076 s and stopped.

Sign-off
--------

- Run 17c: ``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` in a clean clone of
  fb84001. Its rebuild gave the same plan and ECO report as run 17b. The sign-off command was
  killed by the kernel for memory (16.5 GB) while its DRC ran, because run 17d had started
  beside it, and the run was stopped. Before that its routing check failed with five shorts
  between put-back fill and nets that the ECO had not touched: the router had moved one
  segment of each to the next track with the same length and segment count, which the ECO's
  wire print (length and count) did not see, so the fill stage did not keep its space to
  them. Every other check that had finished passed. Commit b34148d makes the print a sum over
  every wire shape's corners; the ECO then counts 2,306 rerouted nets instead of 2,161.
- Run 17d: the same command in a clean clone of b34148d, with an empty build folder. The rebuild
  of release 1.0 and the three ECOs took 17 minutes and the sign-off 71 minutes (DRC 4,276 s
  with the kit's main, extra and density rules). make then ended with status 1: the project's
  checks passed up to ``make refill-report``, whose release 1.2 worst paths read a release 1.2
  sign-off run that a clean build does not have, and the fault cases did not run in that call
  (see "Project checks").
- Run 17e: ``signoff run signoff/kolyma_dba_refill.toml --release -j 10`` on run 17d's results,
  in a clone of cf9a8b1 beside the lock folder with its build folder linked to run 17d's.
  cf9a8b1 adds run 17d's recorded figures to runs/signoff.csv and the documents.

Run 17d's sign-off::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        17 of 17 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  slack        63 of 63 items passed, 479 s
    PASS  frozen       6 of 6 items passed, 574 s
            note: placement: frozen.except allows 178 changes
    PASS  gatesim      24 of 24 items passed, 919 s
    PASS  power        5 of 5 items passed, 969 s
    PASS  routing      6 of 6 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1142 s
    PASS  lvs          12 of 12 items passed, 1366 s
    PASS  rtl          7 of 7 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 4276 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS kolyma_dba-refill: 31 passed; not applicable: levels, faults, record

All 31 applicable checks passed, among them lock, design, coverage, crossings, structure,
placement, grid, antenna, macros, parasitics, electrical, corners, clocks, sdc, constrained and
exceptions, in the modes func, shift and mbist at the slow, typical and fast corners, and DRC
with the kit's main, extra and density rules.

==============================================  ====================  ====================
Figure (sign-off)                               Release 1.2 (14a)     Release 1.3 (17d)
==============================================  ====================  ====================
Setup slack, worst mode and corner              +0.140 ns             +0.106 ns
Hold slack                                      +0.074 ns             +0.048 ns
Power, workload                                 161.69 mW             162.78 mW
Static drop, VDD / VSS                          7.73 / 7.72 mV        7.77 / 7.76 mV
Synthesized cells                               90,253                90,377
Cell area                                       1.9633 mm2            1.9766 mm2
Wire length                                     9.728 m               9.856 m
Workload ``map_cycles``                         1,844                 1,844
Refill map ratio, BURST_LIMIT 8 against 4       0.99945               0.99945
W1 ratio (seven tenants), goal at most 1.05     n/a                   1.0462
W2 ratio, goal at most 1.05                     n/a                   1.000
W4 maps, bursts against the map without idle    n/a                   1.000 on all four
Worst case for the waits, cycles (goal 3,900)   n/a                   972
==============================================  ====================  ====================

The worst setup path is ``u_ctx_gen[4].u_ctx.c3_low_product[15]`` D in modes func and mbist at
the slow corner, a multiplier path that the ECO did not change; the worst hold path is
``u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro/A_ADDR[6]`` at the fast corner, where the read-ahead
mux now takes the walk index straight from its register.

Sign-off's mutant check drew 30 mutants over all modules and 20 in control logic; the benches
caught 26 and 17, against bars of 26 and 14 (release 1.1, run 09f: 26 and 19). The control
score is lower than release 1.1's, a miss against the release's aim of unchanged or better scores; the draw
comes from the RTL's text, which the patch changes. Of the seven
survivors, six survived earlier draws too (runs 09 and 11): the walk gate enable stuck at 1,
caught by ``make gate-watch``; the response FIFO pointer bit, proved in run 15; ``ring_ack``
never reset, ``slot_write[2]`` stuck at 0 and the collar's armed flag, which have proofs; and
``c3_decides`` stuck at 0 in tenant 3. The new one is ``refill_hold`` stuck at 1 as the
condition of the wait count's decrement (mutant 103). Mutant 103 is a mutant of the
changed logic. Every run of sign-off's bench passes with it in place; the project's refill watch, which binds into the overhead
stage, fails on it in ``burst_continuation`` with 103 faults (run on a copy of the patched RTL
of b34148d with the mutation applied by hand).

The release run 17e passed every check in 2,183 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 529 s
            note: placement: frozen.except allows 178 changes
    PASS  drc          3 of 3 items passed, 2183 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       53 of 53 items passed, 0 s
    SIGNOFF PASS kolyma_dba-refill: 32 passed; not applicable: levels, faults

It compared the lock, the frozen release 1.2 layout with the 178 excepted cells, density, the
goals and the 53 recorded figures. Release 1.3 is commit cf9a8b1; later commits change only records and documents.

Project checks
--------------

Run 17d's ``make refill-checks`` passed every check up to the report::

    UTILIZATION PASS: core 63.2%, bar 60.0% to 64.0%
    ELECTROMIGRATION PASS
    SCAN SHIFT PASS: 8 chains, 2435 shift cycles
    FOUR STATE PASS: 5379 samples of control outputs, none unknown
    MBIST FAULT PASS: 4 runs, the fail bits show exactly the faulty SRAM
    GATE WATCH PASS: 12 runs, gates closed over 116496 cycles, no edge passed
    TIMING CORRELATION PASS: every median within 0.020 ns
    FLOORPLAN RULES PASS
    RESET PATHS PASS: no path from rst_n or ring_rst_n reaches an SRAM input without passing a flop on clk, ...
    REFILL MAP PASS: 8 tenants, BURST_LIMIT 8 map of 2090 cycles, below CYCLE_BUDGET 3900 (2096 at BURST_LIMIT 4)
    VIEWS PASS
    ABSTRACT PASS: equal to release 1.2's
    TAP CHECK PASSED: 3 taps a rail on each of the north and south edges reach the die edge
    BOUNDARY CHECK PASSED: every shape of all 48 layers lies inside the die
    ACTIV CLEAR PASS: no Activ fill within 1.1 um of the 998 new cells
    TAP SHARE PASS
    FILL TIMING PASS: no negative setup or hold slack in any mode at either corner

and the equivalence proof after the report passed (rtl and route, as above). The clock skew
check passed at both corners. The report stopped at its release 1.2 worst paths: ``worst paths:
build/signoff/kolyma_dba-integration/timing does not exist``. Commit 585994a makes the report run
release 1.2's timing checks alone when the build holds no release 1.2 sign-off run. On run 17d's
build, at cf9a8b1, ``make refill-check-faults`` then passed, each of its 23 fault cases failing
on its bad input (the plan's own check among them), and ``make refill-report`` then passed, with its own timing run of release 1.2
(setup +0.140 ns and hold +0.074 ns, as run 14a).

Excerpts of that report. Densities (``flow/density.py`` on the GDS of release 1.2 and 1.3)::

    Density before and after (%), global and the least and most covered 800 um window
                        global    least window     most window
    layer        before  after   before  after   before  after  limits
    Activ         35.25  35.29    32.79  32.83    37.06  37.13  global 35.0..55.0, window 25.0..65.0
    Metal1        45.24  45.21    41.07  41.03    49.53  49.53  global 35.0..60.0, window 25.0..75.0
    Metal2        36.87  36.76    28.21  28.11    51.12  51.01  global 35.0..60.0, window 25.0..75.0
    Metal3        37.61  37.49    29.07  28.98    50.24  50.06  global 35.0..60.0, window 25.0..75.0
    Metal4        40.87  40.59    28.57  28.52    55.12  54.99  global 35.0..60.0, window 25.0..75.0
    Metal5        45.13  44.92    31.33  31.31    62.68  62.39  global 35.0..60.0, window 25.0..75.0
    TopMetal1     48.35  48.35    47.51  47.51    49.38  49.38  global 25.0..70.0
    TopMetal2     47.30  47.30    47.05  47.05    47.32  47.32  global 25.0..70.0

Worst slack in the flow's extraction with the fill (ns), release 1.2 / 1.3::

    func  slow  setup +0.125 / +0.085   hold +0.246 / +0.246
    func  fast  setup +2.905 / +2.904   hold +0.074 / +0.047
    shift slow  setup +5.058 / +5.047   hold +0.246 / +0.246
    shift fast  setup +6.732 / +6.728   hold +0.074 / +0.047
    mbist slow  setup +0.111 / +0.085   hold +0.246 / +0.246
    mbist fast  setup +2.905 / +2.904   hold +0.074 / +0.047

Sign-off's worst paths, func mode (mbist gives the same rows)::

    release 1.2, setup, slow
        0.1396  u_arbiter.queue[1][0][48] -> u_arbiter.queue[3][0][44]
        0.1871  u_arbiter.queue[3][0][51] -> u_arbiter.queue[4][0][62]
        0.2015  u_ctx_gen[1].u_ctx.u_ctr_ram.read_data[20] -> u_ctx_gen[1].u_ctx.c3_low_product[15]
    release 1.3, setup, slow
        0.1057  u_ctx_gen[4].u_ctx.u_ctr_ram.read_data[18] -> u_ctx_gen[4].u_ctx.c3_low_product[15]
        0.1167  u_arbiter.queue[1][0][48] -> u_arbiter.queue[3][0][44]
        0.1843  u_ctx_gen[1].u_ctx.u_ctr_ram.read_data[20] -> u_ctx_gen[1].u_ctx.c3_low_product[15]
    release 1.2, hold, fast
        0.0740  u_tap_reset_sync.release_stage[0] -> release_stage[1]   (tck)
        0.0847  rpt_data[6] -> u_ingest.word[6]
        0.0899  u_ctx_gen[4].u_ctx.u_rpt_ram.u_collar.bist_select -> u_ctx_gen[4].u_ctx.u_rpt_ram.u_macro
    release 1.3, hold, fast
        0.0483  u_ctx_gen[5].u_ctx.walk_index[6] -> u_ctx_gen[5].u_ctx.u_rpt_ram.u_macro
        0.0740  u_tap_reset_sync.release_stage[0] -> release_stage[1]   (tck)
        0.0837  u_ctx_gen[6].u_ctx.walk_index[2] -> u_ctx_gen[6].u_ctx.u_ctr_ram.u_macro

None of these setup paths goes through a new logic cell. The arbiter queue path and context
1's multiplier path lost 23 and 17 ps, which the record does not trace further. Context 4's
multiplier path, above 0.248 ns in release 1.2 and now the worst at 0.106 ns, starts at
``u_ctx_gen[4].u_ctx.u_ctr_ram.read_data[18]``: the ECO's scan insertion put the new flag
``u_overhead.refill_rejected[5]`` after that register in its chain, so its output now also runs
to the overhead stage and carries 176 fF, with a 1.1 ns slew at the register (sign-off's slow
corner). Choosing a chain position near each new flop would remove that load. The new
worst hold paths run from the walk index straight into the read-ahead mux at the SRAM address.
The shift mode's setup paths are the MBIST fail flags into the TAP, 5.06 ns and more in both.
