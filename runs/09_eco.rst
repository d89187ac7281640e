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
netlist. Its report (build/eco/flow/reports/eco.txt) on the final ECO::

    Figure             Before      After
    setup_slow          0.201      0.145
    hold_slow           0.246      0.246
    setup_fast          2.896      2.896
    hold_fast           0.074      0.074
    tns                 0.000      0.000
    slew                    0          0
    capacitance           576        576

    cells added 2023, removed 44, resized 0, moved 0 (fill cells not counted)
    nets rerouted 3375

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

Coverage, mutants, rtl, drc and lvs were not run on the final ECO, and neither were the clock
skew, electromigration and timing correlation checks, which read a whole run's parasitics and
currents. The patched RTL and bench are those of run 09c, where coverage, mutants and rtl
passed, but the layout and netlist differ. No whole run and no release run were made on the
final ECO within the session, so release 1.1 is not signed off.

Before and after
----------------

=============================  ===============  ================  ===============
Figure                         Release 1.0      Run 09c           Run 09d
=============================  ===============  ================  ===============
Review map, BL 8 / BL 4        3,611 / 1,869    1,828 / 1,829     1,828 / 1,829
Eight tenants, BL 8            forced close     2,090 cycles      2,090 cycles
Reset path check               fails            passes            passes
Setup, sign-off (ns)           +0.206           +0.205            +0.139
Hold, sign-off (ns)            +0.074           +0.074            +0.074
Power, workload (mW)           160.81           161.25            161.71
Cells added / removed          n/a              627 / 38          2,023 / 44
Sign-off                       PASS (08b)       29 of 30          partial, all run passed
=============================  ===============  ================  ===============

Left open
---------

- A whole ``make signoff`` and ``make release`` on the final ECO.
- Review cases W2, W3 and W4, and the timing of the clear-to-output paths into the SRAM's
  address and data pins, which change only while the enables are low.
- The 28 new registers are not on the scan chains, so scan does not test the follow-on logic
  or the enable gates' reset term.
- The control survivors of the follow-on logic in run 09c change only waits, and no test holds
  the number of waits.
- The response FIFO pointer mutant has no finished proof.
