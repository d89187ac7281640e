Closure of run 06c's misses
===========================

Run 06c, the whole sign-off run on the frozen RTL, missed setup by 0.068 ns on one endpoint in
func and mbist, port skew in shift (1.331 ns against 1.2 ns), and two of our own figures: clock
skew (0.652 ns against 0.6 ns) and global routing overflow (10,624 tracks). Runs 07a to 07c
took each miss at its cause. All three used the flow at eight threads (07a and 07b at six).

=====  ========================================  =======================================
Run    Commits                                   What changed
=====  ========================================  =======================================
07a    flow 2639214, RTL 684910e                 clock regions, derived routing capacity,
                                                 wider west channel and pair gaps, ECO stage
07b    flow 2ed0ec0, RTL of a9c2eda              burst refill RTL, extraction fitted to
                                                 sign-off's
07c    1eb4dad                                   insertion trim aimed at the routed figure;
                                                 whole sign-off from a clean checkout
=====  ========================================  =======================================

.. image:: 07_congestion.png
   :width: 100%

The picture is global routing's overflow in run 07c, yellow for a few tracks over and red for
a dozen, over the SRAMs in grey-blue. The same map for the layout of run 06c is
07_congestion_before.png.

Clock structure
---------------

Below the centre root, run 06c had one tree over all 16,400 registers. Its nets crossed the SRAM
rows, which block Metal1 to Metal4, and the router took them over the rows on Metal5 with long
detours. The ring registers in shift hung on whatever leaf the tree gave the ring clock mux.

The clock stage now gives each region its own buffer on the root net and its own tree: the
north and the south channel, fed straight up and down the spine, and the two halves of the
middle band. Buffers ahead of the earlier regions balance the region means, the MBIST gate
moves to the root and is split by region the same way, and the ring clock mux takes ``clk``
from the trunk near the ring node (0.49 ns) through a string of buffers that brings the ring
registers to the core mean. The floorplan rules now fail on any clock wire below the trunk over
a macro. In run 07a and later none is left (0 of 2,903 clock nets, SRAM pin landings aside),
and the rule failed on its fault case.

The first routed layout of this tree (run 07b) read a mean insertion of 2.636 ns in our check
with sign-off's slow extraction, where the clock stage's placement estimate read 2.978 ns. The
trim at the root now aims 0.34 ns higher.

======================================  ==============  ==============  ==============
Figure, our check on sign-off's SPEF    Run 06c         Run 07b         Run 07c
======================================  ==============  ==============  ==============
Skew, slow corner (ns)                  0.652           0.345           0.356
Skew, fast corner (ns)                  not run         0.168           0.176
Mean insertion, slow corner (ns)        2.949           2.636           3.019
Port skew in shift (sign-off)           1.331, over     met             met
======================================  ==============  ==============  ==============

The earliest and latest registers at the clock stage, from the placement estimate (SRAM clock
pins left out, as our check leaves them out). In the old tree the earliest were map SRAM
collars and the latest tenant 6's walk registers behind its gate; in run 07c the earliest are
tenant 6's collars on the south MBIST branch, the latest tenant 4's walk registers.

==========================================================  ==========  =================
Register, run 06c layout                                    ns          Branch
==========================================================  ==========  =================
u_map.u_map_ram_gen[1].u_map_ram.u_collar.expected_read     3.014       MBIST gate
u_map.u_map_ram_gen[1].u_map_ram.u_collar.data_bit          3.015       MBIST gate
u_map.u_map_ram_gen[0].u_map_ram.u_collar (8 registers)     3.015-3.017 MBIST gate
u_ctx_gen[6].u_ctx.c3_onu, c4_onu, candidate (10 regs)      3.187       tenant 6 walk gate
==========================================================  ==========  =================

==========================================================  ==========  =================
Register, run 07c layout                                    ns          Branch
==========================================================  ==========  =================
u_ctx_gen[6].u_ctx.u_rpt_ram.u_collar.bist_address (9)      3.286-3.288 MBIST, south
u_ctx_gen[2].u_ctx.c3_valid                                 3.288       north, walk gate
u_ctx_gen[4].u_ctx.c3_base, c3_limit, surplus_operand (10)  3.457       south, walk gate
==========================================================  ==========  =================

Both spreads are 0.17 ns in the estimate. The difference shows only after routing, where the
old tree's crossings of the SRAM rows cost 0.3 ns.

Setup on the table request
--------------------------

The request register in the configuration registers drove 15 SRAMs across the die. Each tenant
now registers its own copy, a cycle after the request is taken and a cycle before its valid,
so the long wire runs from register to register (commit 684910e). An assertion holds the copy
equal to the bus whenever the valid is high. The crossings check then found the request and
select loading from the ring FIFO's word, which joined the FIFO's qualified entry.

The flow's extraction was compared with sign-off's on run 06c's layout, over the 200 worst
endpoints of each mode at both corners (flow minus sign-off, ns; mbist repeats func):

==========  =======  =======  ==============  =============  ===============  ==============
Mode        Corner   Check    Median before   Median after   90% of |d|,      Worst before /
                                                             before / after   after
==========  =======  =======  ==============  =============  ===============  ==============
func        slow     setup    +0.014          -0.009         0.089 / 0.080    +0.226 / -0.153
func        slow     hold     +0.009          +0.016         0.024 / 0.039    -0.051 / +0.075
func        fast     setup    -0.003          +0.008         0.006 / 0.011    -0.009 / +0.013
func        fast     hold     +0.016          +0.002         0.031 / 0.012    +0.074 / +0.025
shift       slow     setup    +0.030          +0.000         0.039 / 0.015    +0.102 / -0.056
shift       slow     hold     +0.010          +0.015         0.044 / 0.038    +0.053 / +0.048
shift       fast     setup    +0.068          -0.000         0.080 / 0.004    +0.096 / -0.017
shift       fast     hold     +0.018          +0.003         0.044 / 0.011    +0.074 / +0.024
==========  =======  =======  ==============  =============  ===============  ==============

The flow had 2 ohms a via cut where the technology LEF and sign-off have 20, and it counted
cell pins and SRAM obstructions beside a wire as metal. With the LEF's vias, no context layers
and a capacitance scale for each layer, the flow read the failing path at -0.071 ns against
sign-off's -0.068 ns. The repair margins (setup 0.1 ns, hold 0.05 ns) stay, as the 90th
percentile of slow setup is still 80 ps.

Routing capacity
----------------

The overflow sat on the wires that cross the north inner row. The blanket adjustments took 65%
of Metal2 everywhere, also in the throats, which hold no cells. The adjustments are now derived
(the plan's Routing capacity section): 15% on every layer for detailed routing, and 52% of
Metal2 for pin access over rows only.

================================================  ===================  =============
Step                                              Overflow (tracks)    Gcell edges
================================================  ===================  =============
Run 06c, blanket adjustments                      10,624               5,893
Derived adjustments, pin access over rows         5,009                2,764
Throats 15 um past their mouths, no gap rows      2,137                1,413
West channel 80 um, pair gaps 30 um (run 07a)     585                  452
Run 07b, burst refill RTL                         2,264                1,267
Run 07c                                           1,980                1,114
================================================  ===================  =============

The router reports every edge still over with free tracks left (GRT-9010), and detailed
routing ends with no violation. The rest is on the two north pair gaps and the corners of the
north throat, where the north quarters' wires reach the band. It went up with the burst
refill RTL. The outline cannot widen the gaps further within the locked 5.277 mm2, so it stays
in the pending list after the three attempts above.

Supply shapes and the ECO stage
-------------------------------

Rows on the die's top and bottom edges put their outer rail and its via stacks up to 0.63 um
past the die. They are left out, and the floorplan rules now fail on any supply shape outside
the die (0 in runs 07a to 07c; the fault case fails). A row that straddled a macro edge in a
pair gap left one same-net Metal5 spacing marker in the first layout with wider gaps, and the
gaps now lose those rows too.

The ECO stage runs after routing on the extracted layout:

======================================  ====================  ====================
Figure, flow timing                     Run 07b before/after  Run 07c before/after
======================================  ====================  ====================
Setup, slow corner (ns)                 +0.144 / +0.155       +0.037 / +0.110
Hold, fast corner (ns)                  -0.007 / +0.075       -0.001 / +0.064
Cells added, resized, removed           1,058, 181, 6         901, 172, 3
Router violations after                 0                     0
======================================  ====================  ====================

Function and test
-----------------

- The burst refill change (commit 7ecb8a8) makes tenant 0's 40 grants open 10 bursts at
  BURST_LIMIT 4 and 5 at 8, against 20 at both, and the workload places 2.79 grants a burst
  (1.00 before). The bench now holds the exact bound. Its review found two moderate open cases
  (U1, U2 in *Kolyma-DBA design review*): a refill wait that no same-ONU candidate follows,
  which can double a map's length at BURST_LIMIT 8, and the map-cycle budget of the plan.
- Memory BIST is now seen to fail, in a check of our own (``make mbist-fault``), since the
  sign-off bench may not reach inside the design: a stuck bit in one SRAM of each size shows
  exactly that SRAM's fail bit through the TAP, and a copy with the collar's armed flag stuck
  at 0 fails the check. The sign-off mutant on that flag still survives, since its bench cannot
  plant the fault.
- Two new mutant survivors (a write flag of slot 2 cleared on every allocation, and
  ``second_valid`` stuck at 1 in the re-offer load) were traced and found equivalent: the first
  flag is only read when its slot is resolved and retiring, and outcomes of one tenant resolve
  slots strictly in allocation order, and the second mutant loads the re-offer bus on more
  edges, but with the same values, and the arbiter reads it only while the valid is high. Both
  arguments rest on reading the RTL and on runs of hand-made mutants that passed all 12 bench
  runs, not on a proof. Mutants are at 26 of 30 and 19 of 20, with 26 of 30 exactly the bar.
- The response FIFO cannot hold two words from the ports (a read is answered busy while one is
  pending), and the ``ring_ack`` reset mutant is hidden by ``ring_down``; both survivors are
  equivalent by the same kind of argument.
- A weakness found on the way: ``second_drop`` stuck at 1 would be caught only by the RTL
  assertion ``outcome_for_open_slot``, since the bench reads contract deficits back at a few
  fixed points.
- ``early_sync`` fails with the simulator's default random seed (``rpt_ready`` first high one
  edge later than stated); sign-off runs seed 1, where it passes. This was not looked into.

Run 07c, whole sign-off
-----------------------

A first whole run from a clean checkout of eb2dc36 passed every check it reached but the RTL
check, and was stopped before DRC ended::

    fail registers: 150 of 15443 registers' next states differ from the RTL: u_overhead.lookup_valid[0],
      u_overhead.lookup_valid[1], u_arbiter.decided, u_arbiter.decided_accept, u_arbiter.decided_credit[0] and 145 more
    note: 1964 registers of the RTL have no partner: head[11], head[12], head[14], head[15], head[16] and 1959 more

The burst refill loads the head queues straight from the lookup's read stage, so the RTL names
those 39 registers after the overhead stage's ``head`` port, while synthesis keeps them as
``u_overhead.lookup_candidate`` and ``lookup_tenant``. Unpaired, they leave the arbiter's next
states undecided. The equivalence proof and sign-off's equiv passed on the same netlist, so the
overhead stage and the arbiter are now listed under ``[[retimed]]``, and what they feed rests on
the check's random runs. Run 07c repeats the whole run from a clean checkout of 1eb4dad.

Run 07c took 8 minutes for the flow at eight threads and about 65 minutes for the command at twelve,
most of it DRC. The command's summary, with the project's checks after it::

    PASS  lock, rebuilt, design, size, placement, structure, bench, grid, antenna, coverage,
          crossings, equiv, macros, parasitics, electrical, corners, slack, exceptions,
          constrained, clocks, sdc, gatesim, routing, power, mutants, ir, lvs, rtl, goals
    FAIL  drc          3 of 4 items passed, 3824 s
            fail rule/NW.b1: 34 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (1675.36, 1803.06) in kolyma_dba, (1675.36, 1795.50) in kolyma_dba,
            (1675.36, 1780.38) in kolyma_dba and 31 more
    SIGNOFF FAIL kolyma_dba (not signed off): 29 passed; failed: drc
    UTILIZATION PASS: core 60.8%, bar 60.0% to 64.0%
    CLOCK SKEW PASS (slow: skew 0.356 ns, mean 3.019 ns; fast: skew 0.176 ns)
    ELECTROMIGRATION PASS
    SCAN SHIFT PASS: 8 chains, 2431 shift cycles
    FOUR STATE PASS: 5379 samples of control outputs, none unknown
    MBIST FAULT PASS: 4 runs, the fail bits show exactly the faulty SRAM
    TIMING CORRELATION PASS: every median within 0.020 ns

Every fault case of the project's checks failed on its bad input, as it must.

Thirty-three of the NW.b1 markers lie along x 1,674.48 to 1,676.24 um, on the rows of the spine
beside the west edges of the outer contract SRAMs of tenants 2 and 6, and one at the corner of
the west pair gap. The pair gaps of 30 um put the east pairs' edges at 1,676.24 um, off the
0.48 um site grid, so the spine's rows now stop short of the SRAM by part of a site, where they
used to abut it, and the P-well between the cells' N-well and the SRAM's is under 1.8 um. The
fix is a pair gap of 29.6 um and a west channel of 79.68 um, which keep every macro edge on the
site grid, or the well cut of the floorplan extended to the macros' side edges. Neither was run:
a layout change needs another whole run, which did not fit in this session. The miss is in the
pending list.

==============================  ================  ================
Figure                          Run 06c           Run 07c
==============================  ================  ================
RTL                             a2e9765           1eb4dad
Sign-off verdict                FAIL              FAIL
Checks failed                   slack, clocks     drc (34 NW.b1)
Setup, all modes (ns)           -0.068            +0.213
Hold, all modes (ns)            +0.068            +0.050
Port skew in shift              1.331 ns, over    met
Own skew check, slow (ns)       0.652             0.356
Mean insertion, slow (ns)       2.949             3.019
Overflow (tracks)               10,624            1,980
Power, workload (mW)            184.8             159.0
IR drop, VDD / VSS              0.56% / 0.56%     0.540% / 0.543%
Electromigration, worst         64% of the bar    56.4% of the bar
Cells placed (sign-off)         102,675           108,188
Die (mm2)                       5.192             5.264
==============================  ================  ================

The power fell by a quarter at the same workload window; we did not trace which share comes
from the burst refill, which changes the workload's map, and which from the clock tree.

Not run or not checked
----------------------

- The release run (``signoff run --release``) was not made.
- DRC checked no density, and the SRAMs are black boxes in DRC and LVS (the command's notes).
- The RTL check rests 2,384 of 34,921 compare points on 20,000 random cycles, and 244 signals
  behind the ``[[retimed]]`` entry never changed in those cycles (among them the burst SRAM's
  read and write enables). The equivalence proof covers the same netlist.
- The stricter antenna deck of the kit was not run on this GDS.
- The extraction fit was made on run 06c's layout and checked on run 07c's by the correlation
  check only.
