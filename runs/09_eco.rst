Run 09: functional ECO and release 1.1
======================================

Release 1.0 left two functional faults open in the review table: the burst refill waits that no
candidate of the burst follows (U1) and the SRAM enables that ``rst_n`` cleared asynchronously
while the SRAM clock ran (R14). Run 09 fixes both as one ECO on the routed release 1.0 database,
signs off the result and makes the release run for release 1.1.

The change
----------

The RTL change is eco/rtl.patch, which make applies to a copy of rtl/ in build/eco.

- Each tenant context drives a follow-on level, set while its next candidate may have the ONU
  of its last one. The overhead stage holds the lookup port for a refill only while the level
  is set and the held tenant has room in its head queue (*Kolyma-DBA plan*, "Overhead stage").
- The core reset synchronizer asserts through its two flops as well, and every SRAM wrapper
  ANDs ``A_MEN`` and ``A_BIST_MEN`` with its reset. The last synchronizer stage then drops the
  enables as data on the edge on which the core enters reset, and the asynchronous clears of
  the flops ahead of the SRAMs act only while no access is taken.

The bench change is eco/tb.patch. It adds the review's refill map at BURST_LIMIT 4 and 8, maps
with idle indices after and inside runs, a map that holds every tenant to exactly 8 bursts,
resets in every cycle of the contract write-backs with a read-back of every contract word, and
an entry monitor for the synchronized reset. The eight-tenant map is its own top,
``make eco-bench-8``, because the sign-off bench overrides no parameter.

The ECO stage (``make eco-final``, eco/functional_eco.py and eco/functional_eco.tcl)
synthesizes the patched RTL and finds the changed endpoints by random signatures of 4,096 bits.
It puts 155 of the 158 changed endpoints right at 35 rectification points and copies the cones
of the rest from the new netlist down to registers, ports and SRAM outputs, sweeps the gates
left without a load, places the new cells in free space with every start cell locked and
untouched, routes incrementally, repairs, fills and writes the ECO's own database, DEF, GDS and
netlist. The 28 new flops are made as scan twins and inserted into the chains
(eco/scan_insert.tcl). Each chain takes its balanced share, and each flop goes in after the
nearest chain flop that is not the chain's last, so the chains grow from 2,174 or 2,175 flops to
2,177 or 2,178. Its report (build/eco/flow/reports/eco.txt) on the final ECO, f4a3afc::

    Figure             Before      After
    setup_slow          0.201      0.129
    hold_slow           0.246      0.246
    setup_fast          2.896      2.894
    hold_fast           0.074      0.074
    tns                 0.000      0.000
    slew                    0          0
    capacitance           576        576

    cells added 2066, removed 44, resized 0, moved 0 (fill cells not counted)
    nets rerouted 3461

The slacks are the flow's own, with the extraction of eco/extraction.tcl, and the capacitance
count includes the 576 SRAM output pins that sign-off holds to the SDC's limits. The 44 removed
cells are listed under the configuration's ``frozen.except``.

.. image:: 09_eco.png

The picture (``make eco-image``) shows the final ECO over the release's layout: new cells in
red, removed cells in blue, SRAMs in grey-blue. The new cells sit in the tenant contexts, at the
overhead stage and at the SRAM enables.

What the trial runs found
-------------------------

Run 09a was a series of partial sign-off runs on the ECO database, each with its own
``--out``. They found four faults of the ECO's own, each fixed before the next run:

- New instance and net names were stored with bare brackets, and the DEF read them as bus bits.
  Sign-off then found 98 nets with partial parasitics and could not fit the parasitics for power
  and IR. The plan now escapes the brackets as the database keeps them.
- Every new register took its reset from one leaf of the reset tree, 2 mm away for tenant 0,
  and the repair hung a chain of 25 buffers on it (-0.356 ns). A net found in the start by its
  signature is now taken from the copy nearest each new cell (+0.157 ns).
- The first follow-on logic compared MIN_GRANT behind the SRAM read registers, and the ripple
  comparators that synthesis gave it missed by up to 3.1 ns in the ECO's placement. The early
  idle test now looks only for a skipped or empty Alloc-ID (review case W3).
- ``frozen`` could not read the router's database schema, so its start is the release 1.0
  final DEF.

Run 09b was a whole ``make signoff`` from a clean checkout of 68fec1b. Every check of the
sign-off command passed but mutants, at 25 of 30 (83.3%, bar 85%). The new survivor was the
last ONU of tenant 5's candidate register, which the follow-on level reads and no bench check
caught. The bench's follow-on map (each tenant held to exactly 8 bursts) kills it. The fault
cases of the four-state and MBIST fault checks did not run on the patched copy, because they
copied the release's rtl/ folder, and the floorplan rules began to rebuild the flow in the
ECO's folder. Both targets were fixed.

R14 found real
--------------

Review case V7 asked whether the reset tree's path through the clear pins into the SRAMs is
timed. A timing session of the router's timer with clear-to-output arcs turned on, run by hand
on the ECO database of 68fec1b with run 09b's slow extraction, timed every path from the last
synchronizer stage through a clear pin to an SRAM input::

    setup 1000 paths, worst slack  -4.009 ns at u_map.u_map_ram_gen[0].u_map_ram.u_macro/A_DIN[5]
    hold  1000 paths, worst slack   1.942 ns at u_overhead.u_burst_ram.u_macro/A_DIN[18]

The synchronized entry alone therefore moved the SRAM input changes to a fixed edge, but the
reset tree and the clears spread them over the next SRAM edge. The enable gate above closes it.
The reset path check (``make eco-reset-paths``) now also holds the last synchronizer stage at
0 and requires all 34 enable pins of the 17 SRAMs to be constant 0. On the release 1.0 netlist
both parts fail, as they must::

    RESET PATHS FAIL: 2619 SRAM input pins reached by rst_n or ring_rst_n without a flop on clk
    RESET PATHS FAIL: 34 SRAM enable pins not held low by u_core_reset_sync.release_stage[1]

The clear-to-output paths into the address and data pins are still not timed by sign-off. They
change only while the enables are low, which the check above shows on the netlist and sign-off's
setup and hold from the last stage to the enables show in time. The session script was not kept.

Run 09c, whole sign-off from a clean checkout
---------------------------------------------

``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` from a clean clone of fa11d1a. It
took 86 minutes (DRC 3,722 s of them)::

    PASS  rebuilt, design, size, placement, bench, structure, grid, antenna, crossings,
          coverage, electrical, parasitics, corners, macros, slack, frozen, clocks, exceptions,
          sdc, constrained, power, routing, gatesim, ir, mutants, lvs, rtl, drc, goals
    FAIL  equiv        5 of 6 items passed, 783 s
          fail registers: 1 of 17474 registers' next states differ from the synthesised
          netlist: u_ctx_gen[5].u_ctx.follow_known
    SIGNOFF FAIL kolyma_dba-eco (not signed off): 29 passed; failed: equiv
    figures: setup_slack_ns=0.20455 hold_slack_ns=0.074033 power_mw=161.25
             refill_map_cycles_ratio=0.99945 bench_map_cycles=1844 synth_cells=90253

Every project check passed on its results (utilization 62.7%, clock skew 0.449 ns and mean
insertion 3.053 ns at the slow corner, electromigration, scan shift, four-state, MBIST fault,
timing correlation with eco/extraction.tcl, floorplan rules, reset paths, the eight-tenant map
and the views), and every fault case failed on its bad input, as it must. Mutants passed at 26
of 30. The control survivors include two of the follow-on logic (``c3_decides`` stuck at 0,
and the occupancy test of ``c3_idle`` inverted), which change only how long a run waits.

The equiv miss is real, and sign-off gave a counterexample. The ECO took a net of the
release's grant logic for the new netlist's ``grant_wanted`` term of tenant 5's follow-on
decision, because their random words matched, and the two differ in a case that none of the
words held. Signatures of 4,096 bits found six more changed endpoints but not this, and the
route step of the project's equivalence check failed on it as well. The plan now takes only
registers, ports and SRAM outputs from the start by signature and copies every gate of a cone
from the new netlist, which makes the ECO larger (2,023 cells against 627) and leaves the
flow's worst setup at +0.145 ns.

Run 09d, the final ECO
----------------------

On the final ECO database, in the working copy at the commit that carries it:
the ECO stage's report above, ``make eco-equivalence`` and two partial runs of the sign-off
command (build/signoff/eco_fix and eco_fix2), which together cover every check but coverage,
mutants, rtl, drc and lvs. The goal on die area erred in eco_fix2 because that run does not
measure it, and eco_fix read 5.262 mm2 against its 5.277 mm2::

    rtl: EQUIVALENT (exit 0) ... mode replace, with registers free
    route: EQUIVALENT (exit 0) ... mode strict, register by register
    PASS  lock, design, placement, equiv, antenna, parasitics, electrical, slack, routing
    figures: setup_slack_ns=0.1385 hold_slack_ns=0.074031 wire_length_um=9.7075e+06
    PASS  rebuilt, size, structure, bench, grid, crossings, frozen, corners, power, macros, ir,
          gatesim, exceptions, clocks, constrained, sdc
    ERROR goals        3 of 4 items passed (die_area_um2 is measured only in the other run)
    figures: power_mw=161.71 refill_map_cycles_ratio=0.99945 (eco_fix: die_area_um2=5.2624e+06)
    UTILIZATION PASS: core 62.9%, bar 60.0% to 64.0%
    SCAN SHIFT PASS: 8 chains, 2431 shift cycles
    FOUR STATE PASS: 5379 samples of control outputs, none unknown
    MBIST FAULT PASS: 4 runs, the fail bits show exactly the faulty SRAM
    FLOORPLAN RULES PASS
    RESET PATHS PASS: ... and every enable is held low from the entry edge
    REFILL MAP PASS: 8 tenants, BURST_LIMIT 8 map of 2090 cycles, below CYCLE_BUDGET 3900
    VIEWS PASS

Coverage, mutants, rtl, drc and lvs were not run on the ECO of run 09d, and neither were the
clock skew, electromigration and timing correlation checks.

Run 09e, scan insertion and whole sign-off
------------------------------------------

The ECO of run 09d left its 28 new flops off the scan chains. They are now made as scan twins
and inserted as described above. A first trial stopped because the chain trace did not pass
the pairs of inverters that timing repair had put behind some flops, and its pattern for the
delay cells missed their names. With both fixed, the trial ECO, a partial sign-off run
(build/signoff/eco_scan, every check but bench, coverage, mutants, rtl, drc and lvs) and the
scan checks passed, and the equivalence proof held::

    scan: chains of 2174, 2174, 2174, 2174, 2174, 2175, 2175, 2175 flops become 2178, 2178, 2178, 2178, 2177, 2178, 2178, 2178
    PASS scan_balance: chain lengths 2178, 2178, 2178, 2178, 2177, 2178, 2178, 2178
    PASS scan_cover: 17423 scan flops, 0 not in exactly one chain
    SCAN SHIFT PASS: 8 chains, 2434 shift cycles
    route: EQUIVALENT (exit 0) ... mode strict, register by register

The farthest insertion is 472 um from its chain neighbour, and the ECO added 43 cells more
than run 09d, mostly for those scan links. The ECO's DEF is the same with four and with eight
threads.

``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` from a clean clone of f4a3afc took
114 minutes (DRC 4,960 s of them, with other work running beside it)::

    PASS  rebuilt, design, size, placement, bench, structure, grid, antenna, coverage,
          crossings, equiv, macros, parasitics, electrical, corners, slack, frozen, gatesim,
          power, exceptions, clocks, sdc, constrained, routing, mutants, ir, lvs, rtl, drc, goals
    N/A   lock (no lock folder beside the clone), levels, faults, record
    figures: setup_slack_ns=0.13964 hold_slack_ns=0.074031 power_mw=161.67
             refill_map_cycles_ratio=0.99945 bench_map_cycles=1844 die_area_um2=5.2624e+06
    SIGNOFF PASS kolyma_dba-eco: 30 passed; not applicable: lock, levels, faults, record

Every project check passed on its results, and every fault case failed on its bad input::

    UTILIZATION PASS: core 62.9%, bar 60.0% to 64.0%
    CLOCK SKEW PASS   slow: skew 0.463 ns, mean insertion 3.070 ns; fast: skew 0.183 ns
    ELECTROMIGRATION PASS
    SCAN SHIFT PASS: 8 chains, 2434 shift cycles
    FOUR STATE PASS: 5379 samples of control outputs, none unknown
    MBIST FAULT PASS: 4 runs, the fail bits show exactly the faulty SRAM
    TIMING CORRELATION PASS: every median within 0.020 ns
    FLOORPLAN RULES PASS
    RESET PATHS PASS
    REFILL MAP PASS: 8 tenants, BURST_LIMIT 8 map of 2090 cycles, below CYCLE_BUDGET 3900
    VIEWS PASS

The mutant check caught 26 of 30 in its first draw and 17 of 20 control mutants. The two
control survivors of the follow-on logic (``c3_decides`` stuck at 0 in tenant 3, and the
occupancy test of ``c3_idle`` inverted in tenant 0) only lengthened waits. The bench map
added after this run (477b68b, ``follow_on_decisions`` in ``burst_continuation``) walks runs
of four, each followed by three indices of another ONU below MIN_GRANT, and then the same map
with one tenant's indices made empty. Such an index below MIN_GRANT decides the follow-on level
and ends the wait, while an empty one is passed over, so each emptied map must take more
cycles (619 against 630 to 632). Both mutants fail it, and a mutant check in a working copy
with it caught 19 of 20 control mutants. The documents give no figure for the difference,
so the map asks only for one cycle more.

Run 09f, the release run
------------------------

``make release THREADS=12 FLOW_THREADS=8`` in a clean clone of 1047070 (f4a3afc with the
follow-on decisions map), placed beside the lock folder so that the lock check compares the
locked limits. The clone rebuilt the release 1.0 database and the ECO from scratch, and its ECO
DEF is byte for byte the one of run 09e. The first release run failed only its record check,
because the new map's eight figures were not in runs/signoff.csv::

    FAIL  record       27 of 28 items passed, 0 s
          fail listed: 8 figures are not in runs/signoff.csv (--record writes them):
          bench_follow_on_decided_cycles, bench_follow_on_empty_cycles_tenant0, ...

A bench-only run with ``--record`` on the same sources wrote them (c3672d2). The clone was
updated to c3672d2, which changes nothing that the build reads, and the release run was made
again on the same build in 29 minutes::

    PASS  lock, rebuilt, design, size, placement, structure, bench, grid, antenna, coverage,
          crossings, equiv, macros, parasitics, electrical, corners, slack, frozen, gatesim,
          exceptions, clocks, constrained, sdc, power, routing, mutants, ir, drc, lvs, rtl,
          goals, record
    N/A   levels, faults
    SIGNOFF PASS kolyma_dba-eco: 32 passed; not applicable: levels, faults

Its mutant check caught 26 of 30 and 19 of 20 control mutants, the two follow-on survivors
among the caught. Its DRC left out the kit's extra rules, which a release run skips above
10,000 cells, while run 09e's DRC ran them.

Before and after
----------------

=============================  ===============  ================  ====================
Figure                         Release 1.0      Run 09c           Runs 09e, 09f
=============================  ===============  ================  ====================
Review map, BL 8 / BL 4        3,611 / 1,869    1,828 / 1,829     1,828 / 1,829
Eight tenants, BL 8            forced close     2,090 cycles      2,090 cycles
Reset path check               fails            passes            passes
Setup, sign-off (ns)           +0.206           +0.205            +0.140
Hold, sign-off (ns)            +0.074           +0.074            +0.074
Power, workload (mW)           160.81           161.25            161.67
Cells added / removed          n/a              627 / 38          2,066 / 44
Scan flops on chains           17,395 of all    17,395, 28 off    17,423 of all
Sign-off                       PASS (08b)       29 of 30          PASS, release PASS
=============================  ===============  ================  ====================

Left open
---------

- Review cases W2, W3 and W4. W4 was traced to the overhead stage's wait count, which is the
  same in release 1.0, and its trial fix changes the plan's bound on map cycles, so it is not
  in release 1.1 (see the review table).
- The clear-to-output paths into the SRAMs' address and data pins are not timed by sign-off.
  They change only while the enables are low.
- Mutant survivors of run 09e without a new test: the response FIFO pointer bit, which has no
  finished proof; ``ring_ack`` never reset, the deficit write-back slot bit (under an assumption
  on outcome order) and the collar's armed flag, which have proofs; and the walk clock gate's
  enable stuck at 1, which has neither. Every register behind that gate either holds by its own
  next-state logic or is read only while its stage's valid bit is set, so it reads as
  equivalent, but a k-induction attempt in a trial harness timed out after 840 s undecided.
  The proofs were first made on release 1.0's RTL. ``make eco-mutant-proofs`` runs them on the
  patched copy, where the seven finished proofs pass and the response FIFO proof stays open,
  and ``make eco-mutant-proofs-fault`` gives a counterexample for each of the nine fault cases.
- As at release 1.0, most bench tests fail in the team's four-state simulator on both releases,
  because they leave contract words unwritten before the first map, which the interface
  forbids, and the SRAM model reads them as unknown. In a trial copy, with every contract word
  written beforehand as 0, as 1 or at random, all of them passed. Sign-off's bench runs in two
  states and passes. The bench was not changed.
- The timing correlation reads func slow setup up to 0.171 ns optimistic in the flow at single
  endpoints (median -0.004 ns).
