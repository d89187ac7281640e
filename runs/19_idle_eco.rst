Run 19: the release 1.5 ECO
===========================

Release 1.5 mends one fault of the release 1.4 RTL: one skipped or empty Alloc-ID inside a run
ended its burst when other tenants were busy. The RTL and bench changes are eco/idle_rtl.patch
and eco/idle_tb.patch, applied after the six earlier patches, and the ECO is planned on the
rebuilt release 1.4 database. Run 19a put the new wait count's adder behind the late lookup
term and missed setup by 270 ps. Run 19b selected among counts formed from registers and met
setup, but its plan reused a start net that the proof found different. Run 19c is the same
layout with the plan that was proved, run 19d its timing and electrical checks at sign-off,
and run 19e the clean ``make signoff``.

Cause
-----

In release 1.4 each lookup of a tenant earns one wait cycle, up to four in hand, and a hold
spends one. The refill after lookups that empty a stopped walk's buffer takes four cycles and
spends all four. While deficit write-backs share the contract port the walk reads one index in
two cycles, so the next candidate after an idle index comes four cycles after the last one,
where one lookup has earned one cycle. The hold ends, and a busy tenant's lookup takes the
port. The review's maps with the other tenants busy never put the idle index right after such
a refill.

RTL and bench
-------------

Each context flags the first index after a candidate that gives none (``candidate_gap``, a
register behind C4, with ``resolved_candidate`` telling whether the last index finished at C4
gave a candidate). The overhead stage adds two wait cycles (GAP_WAIT) for the flag, up to
REFILL_WAIT. The lookup and the hold arrive late in the cycle, so in the RTL of c18de19 they
select among counts formed from the registers and the flag, as release 1.4's count did. The
first form of the change, a sum of all four terms limited to four, gave the same bench results.

Before the RTL was written, a scratch copy of ``busy_run_maps`` with one idle index inside
every run of the long-run tenant (40 layouts, seeds 2 to 4, the tenant's runs behind up to 120
candidates of each other tenant) split 13 runs on release 1.4 and none with the change. The
same scratch bench with two empty indices in a row split 315 runs in 156 maps on release 1.4
and none with the change. These copies are not kept.

The new bench step is ``idle_run_maps`` in ``burst_continuation``: 28 layouts at BURST_LIMIT 8,
16 and 255, in each one tenant with runs of two to eight candidates up to index 200, every run
with one unprovisioned or empty index after one of its first seven candidates, whose report
names the run's ONU or one of ONUs 8 to 15, and the other tenants busy with 40 to 60
candidates each. ``make idle-bench-fault`` runs the 1.5 bench on the release 1.4 RTL, where it
fails::

    ERROR: build/idle/on_1.4/tb/kolyma_dba_tb.sv:79: idle-run layout 5 at BURST_LIMIT 8: run of
      8 candidates of tenant 3 on ONU 0 at indices 137 to 145 with index 144 unprovisioned came
      out in 2 parts, at map entries 397 398 399 400 401 402 403 411

The bench step raises the ``burst_continuation`` watchdog from 4 to 6 ms of simulated time.
On the patched RTL the ``reset_alone`` run failed its sweep check::

    write-back of tenant 0 index 1: deficit last kept at offset 44 and first written at -1 of
      12 to 44

Its map gives every tenant two candidates followed by empty indices, so each tenant now holds
on its gap's two cycles as well, and the last deficit write-back lands at offset 53 in place of
41. The sweep runs to offset 56 in the 1.5 bench.

``make idle-bench`` on the patched copy at c18de19 passed 17 of 17 items (the 12 runs).
Figures of that run against run 18h:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 18h)
     - Release 1.5 RTL
   * - ``idle_run_splits``
     - not measured (the step is new)
     - 0
   * - ``busy_run_splits``, ``busy_run_map_cycles``
     - 0, 696
     - 0, 692
   * - Worst case for the waits, cycles
     - 895
     - 895
   * - W1 at seven tenants, cycles at 4 / 16
     - 1,866 / 1,923
     - 1,866 / 1,923
   * - W2 at 4 / 8, W4 bursts
     - 609 / 609, 56
     - 609 / 609, 56
   * - Workload ``map_cycles``
     - 1,844
     - 1,844

The eight-tenant W1 review map still takes 2,202 cycles against 2,096 (5.06%).

The plan
--------

eco/idle_plan.py adds the 14 new registers to the release 1.4 netlist, each beside its
context's follow-on register, on the nearest clock leaf and reset net that the start's registers
of the same clock and reset read and that has fewer than eight loads. Every endpoint that then
differs from the new netlist on any repair signature set takes the new netlist's cone, with a
start net read in place of a cone gate where it equals the gate on every set nearby. Within
60 um the copies took 1,019 cells, 348 of them a copy of the lookup logic for
``u_overhead.refill_wait[5][0]``, and within 500 um 190. The 500 um plan was proved not equal
to the new netlist::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_overhead.refill_wait[4][2]$_DFF_PP0_:data
      differs, with registers that no name pairs

Where ``rotate_last`` reads past the tenant arrays each synthesis takes a value of its own, and
the start's lookup net differs from the new one only where several terms of the hold meet that
state. The repair sets give every signal the same density in each block of bits, so they seldom
reach it. The plan of c18de19 adds as many sets again in which each signal has a density of its
own::

    ECO CONES: 35 endpoints take the new cones, 203 cells so far
    ECO DEAD: 217 start cells and 1 planned cells drive nothing and go
    ECO CHECK: every endpoint equals the new netlist on 8 signature sets

``make idle-plan-equivalence`` proved it equal to the patched RTL's synthesis in strict mode,
register by register.

Layout and timing
-----------------

The ECO and fill stages of release 1.3 run under the name idle, with the release 1.4 ECO
settings. Figures from the flow's extraction (``build/idle/flow/reports/idle_eco.txt``).
Run 19a, with the sum form of the RTL::

    Figure             Before      After
    setup_slow          0.110     -0.270
    tns                 0.000     -0.950
    cells added 455, removed 234, resized 0, moved 16 (fill cells not counted)

Its five failing endpoints are wait count bits. The worst path runs from ``rotate_last[1]``
through the lookup terms (8.17 ns) and seven gates of the copied adder to
``refill_wait[3][2]`` (10.76 ns against 10.49 ns). Run 19c, with the select form and the proved
plan::

    Figure             Before      After
    setup_slow          0.110      0.103
    hold_slow           0.246      0.246
    setup_fast          2.891      2.891
    hold_fast           0.044      0.042
    tns                 0.000      0.000
    slew                    0          0
    capacitance             0          0

    cells added 295, removed 217, resized 0, moved 54 (fill cells not counted)
    nets routed new 295, rerouted 882

Run 19b, with the select form and the plan that was not proved, gave 0.104 ns (304 cells
added). The ECO's 271 removed and moved start cells are the frozen exceptions of the 1.5
configuration. The abstract equals release 1.4's byte for byte.

``make idle-equivalence`` proved run 19c's routed netlist equal to the patched RTL's synthesis
in strict mode, and that synthesis equal to the patched RTL.

Sign-off
--------

Run 19d is ``signoff run signoff/kolyma_dba_idle.toml --only slack,electrical -j 6`` on run
19c's database, in the working tree of c18de19::

    PASS  electrical   28 of 28 items passed, 308 s
    PASS  slack        63 of 63 items passed, 310 s
    figures: period_ns=8 setup_slack_ns=0.052283 hold_slack_ns=0.045153

Run 19e is ``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` in a clean clone of
5e3b994. It rebuilt release 1.0, applied the five ECOs and ended after 9,526 s with status 0.
The 1.5 final DEF and netlist equal run 19c's byte for byte::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        17 of 17 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 411 s
    PASS  slack        63 of 63 items passed, 664 s
    PASS  frozen       6 of 6 items passed, 799 s
    PASS  gatesim      24 of 24 items passed, 1387 s
    PASS  ir           2 of 2 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  lvs          12 of 12 items passed, 2075 s
    PASS  drc          3 of 3 items passed, 5371 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS kolyma_dba-idle: 31 passed; not applicable: levels, faults, record

The project's checks passed (reset paths, SRAM views, the eight-tenant map, views, abstract
equal to release 1.4's, taps, boundary, Activ fill beside the 295 new cells, tap shares,
timing with fill, equivalence) and each of the 24 fault cases failed on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 18h)
     - Release 1.5 (run 19e)
   * - Setup, hold (sign-off)
     - +0.057 ns, +0.046 ns
     - +0.052 ns, +0.045 ns
   * - Power, workload; static drop
     - 163.30 mW; 7.79 mV (0.649%)
     - 163.41 mW; 7.79 mV (0.649%)
   * - Placed cells; utilization; wire length
     - 114,356; 63.65%; 9.80 m
     - 114,434; 63.68%; 9.83 m
   * - Mutants (sign-off's draw)
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20 (bench of 5e3b994)

The worst setup path at the slow corner is release 1.4's (``u_ctx_gen[0].u_ctx.retire_pointer[2]``
to ``u_config.result[38]``), with 5 ps less slack than in run 18h. Its 65 cells are release
1.4's, with the same masters and places. Where the 5 ps come from was not traced.

Run 19e's bench was that of 5e3b994. The bench steps of 0d3b8ee (the layouts with two busy
tenants, and the idle watch) and b3125b7 (tenant 0's runs around an empty index of another ONU,
which kills sign-off's surviving ``c3_idle`` mutant) change no design file. Run 19f is
``signoff run signoff/kolyma_dba_idle.toml --only lock,design,bench --record -j 8`` on them in
the working tree: 17 of 17 bench items passed, and of the recorded figures only
``bench_idle_run_map_cycles`` moved, from 689 to 806, because the new maps hold about 500
candidates.

Run 19g is ``make release THREADS=12`` in the clone of run 19e pulled to 1e631d1, with the lock
folder copied beside it. It took 2,493 s::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 2463 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       59 of 59 items passed, 0 s
    SIGNOFF PASS kolyma_dba-idle: 32 passed; not applicable: levels, faults

Its mutant draw caught 26 of 30 and 18 of 20 in control logic. The ``c3_idle`` survivor of runs
18h and 19e is caught by the layouts of b3125b7.

Hand mutants
------------

Ten hand mutants of the changed logic were run on the 1.5 bench (``burst_continuation`` and
``reset_alone`` on the bench of c18de19) and on the idle watch (every bench run). The bench of
c18de19 caught four (the gap flag stuck at 0, every idle index flagged, a hold that spends
nothing, a hold at four that spends nothing); the layouts of 0d3b8ee catch the gap earning one
cycle in place of two. The watch caught nine, among them a count that passes four and the flag
left high after the close. The tenth, ``resolved_candidate`` updated on every C4 index in
place of every resolved one, differs only where a flushed index gives no candidate when read
again, which no run produced, and survives both.


``make idle-four-state-bench`` on the bench of 1e631d1 passed the 12 runs in the four-state
simulator, with every contract word written first, and ``make idle-watch`` passed the 12 runs
with no watch fault.

A dry run of .ci/run with an empty HOME in a clean clone of b3125b7 passed in 1,778 s while
run 19e shared the machine.
