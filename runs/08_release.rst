Run 08: well spacing at the macros, sign-off and release 1.0
==============================================================

Run 07c failed DRC on 34 NW.b1 markers and passed every other check of the sign-off command.
Run 08 takes the fix into the floorplan, repeats the whole sign-off from a clean checkout, and
makes the release run on its results.

Cause and fix
-------------

With pair gaps of 30 um a macro pair was 1,231.12 um wide, which is not a whole number of
0.48 um sites. The east pairs and the spine therefore stood off the site grid, and the spine's
rows ended 1.76 um short of the east contract macros, where they had abutted them before. The
cells' N-well reaches 0.24 um past their sites, so 1.52 to 1.76 um of P-well were left beside
the SRAMs' N-well, under the rule's 1.8 um. The one marker in the west pair gap came from a
row below the gap that the well cut ended 2 um short of a macro corner.

- The west channel is now 79.68 um and the pair gaps 29.6 um, so that every macro edge that
  faces a row lies on the site grid, and those rows abut the macros again. The core is
  2,906.40 um wide (6,055 sites), 0.96 um less than before.
- The well cut now reaches 2.4 um past a macro's corners instead of 2 um.
- The supply taps keep their places at one sixth, one half and five sixths of the width (x
  484.40, 1,453.20 and 2,422.00 um), and the views were written again.

Run 08a was the flow alone on that change, in a working copy at 7b7f913. It gave the same
database, byte for byte in the views, as the clean run below, which shows that the flow repeats
at eight threads.

Run 08b, whole sign-off from a clean checkout
-----------------------------------------------

``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` from a clean clone of 7b7f913, with
``build`` a link to an empty folder. The flow took 7 minutes, the command 74 minutes (DRC
4,420 s of it) and the project's checks 3 minutes::

    PASS  lock, rebuilt, design, size, bench, structure, placement, antenna, grid, coverage,
          equiv, crossings, parasitics, electrical, corners, slack, macros, power, gatesim,
          exceptions, constrained, clocks, sdc, routing, ir, mutants, lvs, rtl, drc, goals
    PASS  drc          3 of 3 items passed, 4420 s
    SIGNOFF PASS kolyma_dba: 30 passed; not applicable: frozen, levels, faults, record
    UTILIZATION PASS: core 60.7%, bar 60.0% to 64.0%
    CLOCK SKEW PASS (slow: skew 0.446 ns, mean 3.052 ns; fast: skew 0.180 ns)
    ELECTROMIGRATION PASS
    FOUR STATE PASS: 5379 samples of control outputs, none unknown
    SCAN SHIFT PASS: 8 chains, 2431 shift cycles
    MBIST FAULT PASS: 4 runs, the fail bits show exactly the faulty SRAM
    TIMING CORRELATION FAIL: shift slow setup median -0.034 ns (bar 0.020 ns)

runs/signoff.csv is recorded from this run. ``make signoff`` exits with an error, because the
timing correlation check fails (below), and so it did not reach the fault cases. We ran them on
the same results with ``make check-faults``, and every one failed on its bad input, as it must.
``make floorplan-rules`` (FLOORPLAN RULES PASS) and ``make check-views`` (VIEWS PASS, the
committed views against the final DEF and flat timing at three corners) were run on the same
results too.

Timing correlation miss
-----------------------

The flow's slack is held to sign-off's on the 200 worst endpoints of each mode, corner and check.
Eleven of the twelve rows pass, and the largest median among them is +0.014 ns (shift, slow,
hold). In mode shift at the slow corner the clock period is 40 ns, and the 200 worst setup
endpoints are 19 TAP registers and 181 reset recovery arcs at about 22 ns of slack. On those
arcs the flow reads the reset tree 34 ps slower than sign-off does::

    | shift | slow | setup | 200 | +5.078 | +5.062 | -0.034 | 0.037 | -0.038 |
    worst difference shift slow setup: -0.038 ns at u_map.skid[1][48]$_DFFE_PP0P_/RESET_B

Run 07c's layout passed the same row at +0.012 ns. ``make extraction-fit`` on run 08b gives layer
scales within 0.01 of the present ones (Metal4 capacitance 1.179 against 1.174, the rest closer),
so a new fit would not remove the miss. We timed the worst-differing arc in both sessions, sign-off's
database and SPEF in a timing session of our own (22.547 ns, as sign-off reports) and the flow's
(22.509 ns). The clock paths agree within 3 ps. The data path runs from ``rst_n`` through a
chain of 39 buffers and the test-mode mux across the die, and the flow reads nearly every stage 2 to 9 ps
slower, 43 ps in all. The fit is made on each layer's totals over all nets, which short data
nets dominate, and it does not hold on the long wires of that chain. The miss is listed. It
costs nothing at sign-off, where that mode has 5.08 ns of setup slack.

Release run
-----------

Run 08c is ``signoff run signoff/kolyma_dba.toml --release -j 11`` in the same checkout, on the
results of run 08b, with its own output folder. It took 33 minutes::

    PASS  lock, rebuilt, design, size, placement, bench, structure, grid, antenna, coverage,
          equiv, crossings, parasitics, electrical, corners, slack, macros, routing, gatesim,
          exceptions, clocks, constrained, sdc, power, ir, mutants, drc, lvs, rtl, goals
    PASS  drc          3 of 3 items passed, 1355 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kolyma_dba: 31 passed; not applicable: frozen, levels, faults

The release run compares the figures with runs/signoff.csv, as recorded by run 08b, and all 19
agree. Its DRC ran 590 rules, against 862 with the kit's extra rules in run 08b, which passed
them too. Neither run checked density. The gate-level runs, MBIST and the TAP among them
(``tap_mbist``), passed on the final netlist in both, from three random starts and from all
ones. The power, drop and every other figure equal run 08b's.

Figures
-------

==============================  ================  ================
Figure                          Run 07c           Run 08b
==============================  ================  ================
Commit                          1eb4dad           7b7f913
Sign-off verdict                FAIL              PASS
Checks failed                   drc (34 NW.b1)    none
Setup, all modes (ns)           +0.213            +0.206
Hold, all modes (ns)            +0.050            +0.074
Own skew check, slow (ns)       0.356             0.446
Mean insertion, slow (ns)       3.019             3.052
Overflow (tracks)               1,980             1,789
Power, workload (mW)            159.0             160.8
IR drop, VDD / VSS              0.540% / 0.543%   0.582% / 0.583%
Cells placed (sign-off)         108,188           110,204
Utilization, placed / routed    60.8% / 62.6%     60.7% / 62.8%
Die (mm2)                       5.264             5.262
==============================  ================  ================

Global routing ended with 1,789 tracks over the derived capacity on 876 gcell edges, every one
with free tracks, and detailed routing and the ECO stage's incremental routing ended with no
violation. The hot spots are where they were: the corners of the north spine throat and the
west and east pair gaps of the north inner row (runs/08_congestion.png).

Power since run 06c
-------------------

Run 07c's power was 24 mW below run 06c's, and that had not been traced. We rebuilt run 06c's
layout from a2e9765 and ran the command's power check on it again, which gave its 184.81 mW,
and compared its power by instance with run 08b's, grouped by cell and instance name:

==========================  =========  =========
Group                       Run 06c    Run 08b
==========================  =========  =========
SRAM macros                 53.0 mW    34.4 mW
Registers and latches       84.4 mW    81.5 mW
Clock tree and gates        35.1 mW    35.1 mW
Other logic                 6.3 mW     4.2 mW
Buffers and delay cells     6.0 mW     5.6 mW
Total                       184.8 mW   160.8 mW
==========================  =========  =========

Almost all of the difference is in the 14 report and contract SRAMs of the tenant contexts.
A contract SRAM's memory enable is high for 76% of the workload window in run 06c and 46% in
run 08b, so the SRAMs are selected for fewer cycles. Between the two the RTL gained the table
request copy and the burst refill, which stops a walk from issuing while a deficit write-back
is waiting. Which of the two changes cut the select time was not traced further. The clock
tree's power is unchanged.

After the release commit
------------------------

These commits follow 7b7f913 and change no RTL, constraint, layout script or view (the Makefile
only gains the proof targets):

- Two testbench races were found by running tests with other seeds. The release monitor counted
  the edge before a reset release as edge 1 when ``rst_n`` rose in the monitor's own sample
  step (``early_sync`` failed on 1 seed in 8, the simulator's default seed among them), and the
  reset monitors read the outputs in the step in which ``rst_n`` or ``ring_rst_n`` fell
  (``reset_minimum`` failed on its seeds 1 and 4). Both are fixed in the bench, and the tests
  pass on seeds 1 to 30 and 1 to 12.
- A four-state run of the bench showed the walk reading contract words that no test loads.
  Every test passes in two states from random starts, and with the contract SRAMs preset, so
  the unknowns are the simulator's pessimism (the limit ``min(occupancy, peak)`` is unknown even
  at occupancy 0). Nine of the twelve tests fail in four states. The same run showed that the
  interface did not say that the contract and burst tables hold power-up data until written;
  the interface and integration notes now do.
- Review case U2 is closed in the plan's text. U1 stays open.
- Mutant equivalence proofs (``make mutant-proofs``, k-induction, each harness seen to give a
  counterexample on a non-equivalent mutation of the same signal):

  - ``ring_ack`` without reset: proved.
  - The re-offer load (``second_valid`` stuck at 1): proved in two parts, the context differs
    only on a re-offer bus whose valid is low, and the arbiter ignores such a bus.
  - ``slot_write[2]`` cleared on every allocation: proved, assuming that a tenant's outcomes
    return in allocation order. A proof on the context shows that slot 2's write-back then
    retires in its own cycle. The order is not proved on the arbiter. The RTL assertion
    ``outcome_for_open_slot`` checks in the bench runs that each outcome is for a taken,
    unresolved slot, which is part of it.
  - The response FIFO's read pointer bit: not proved. The invariant it needs, one response word
    in flight, fails when ``ring_rst_n`` pulses between two ``clk`` edges, shorter than the
    interface's least reset length, and with that length assumed the prover did not finish in
    580 s.

Not run or not checked
----------------------

- The timing correlation row above is a miss.
- No whole sign-off run was made on the commits after the release commit, whose bench changed.
  CI ran the bench, mutants and coverage on them.
- A stricter copy of the kit's antenna deck, which gives a gate no credit for a diode that only
  a higher metal joins, run on run 08b's GDS after the release, reports no marker in 40 minutes. It sees the block's side of
  the edge nets only.
- Neither sign-off run checked density. The kit's density deck, run on run 08b's GDS after the
  release (``run_drc.py --density_only``, 29 minutes), fails, since the block has no metal or
  Activ fill: global minimum density on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and
  the 800 um window coverage of Metal1 to Metal5. The integration notes leave fill to the chip.
- Dynamic drop, signal electromigration and the other items that *Kolyma-DBA power integrity*
  lists under "Not checked".
