Run 18: the release 1.4 ECO
===========================

Release 1.4 mends three faults of the release 1.3 RTL (the grant gaps, the refill hold among
busy tenants, the ring reset's assertion) and gives the SRAM read pins their 64 fF limit. The
RTL and bench changes are eco/fix_rtl.patch and eco/fix_tb.patch, applied after the four
earlier patches, and the ECO is planned on the rebuilt release 1.3 database. Runs 18a to 18c
copied whole cones of the new netlist for the changed terms and missed setup at sign-off by
37 ps. Runs 18d to 18f put each contract port term one gate behind the start's own nets, and
run 18f's database meets setup by 57 ps at sign-off (run 18g). Run 18h is the clean ``make
signoff`` of that plan, runs 18i and 18k its release runs before and after a bench step for a
surviving mutant, and run 18j sign-off's mutant check on that bench.

RTL and bench
-------------

- Grant gaps: ``c4_limit_gap`` and ``c4_floor_gap`` are formed in 18 bits with the sign in bit
  17. Bits 15 to 0 keep their function and bit 16 is no longer read, so the ECO renames each
  context's bit 16 register to bit 17 and changes only its next state. The reference model
  already followed the 18-bit rule.
- Refill hold: the wait cycles are kept per tenant, up to four, a run holds from its first
  lookup within its first eight, the walk and a waiting deficit write-back take the contract
  port in turn when the walk read nothing in the last cycle, and the follow-on level no longer
  drops while write-backs hold the walk.
- Ring reset: ``u_ring_reset_sync`` asserts through its two flops, as ``u_core_reset_sync``
  does. The ring domain enters reset on the second ``ring_clk`` edge after the fall.

The new bench steps are ``large_entitlement_maps`` in ``fairness_poll`` (the entitlements of
70,000, 66,535, 131,073, 65,630, 65,640 and 144,414 words and four more) and
``busy_run_maps`` in ``burst_continuation`` (four layouts of runs of two to eight candidates
among busy tenants, at BURST_LIMIT 8 and 255). ``make fix-bench-fault`` runs the 1.4 bench on
the release 1.3 RTL, where both fail::

    ERROR: ... entitlement 70000 (assured 30000, weight 0, SURPLUS 0, deficit 40000), peak 65535,
      occupancy 1000, MIN_GRANT 16, slice 65535: 0 entries, expected Alloc-ID 1029 StartTime 20
      GrantSize 1000
    ERROR: ... layout 0 at BURST_LIMIT 8: run of 4 from index 152 of tenant 6 came out in 2
      parts, at map entries 451 452 453 457

The reset path check has a ring rule: every path from ``ring_rst_n`` to the clear of a flop
that feeds the request FIFO must pass a flop on ``ring_clk``. On the release 1.3 final
netlist it fails (``make fix-reset-paths-fault``)::

    RESET PATHS FAIL: 94 clears of flops that feed u_ring.u_request_fifo.storage*
      u_ring.u_request_fifo.write_* reached by ring_rst_n without a flop on ring_clk

On the patched copy (commit 44f58f6), ``make fix-bench`` passed 17 of 17 items (the 12 runs),
and ``make fix-four-state-bench`` passed the 12 runs four-state. Figures of that bench run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 17d)
     - Release 1.4 RTL
   * - ``busy_run_splits``
     - not measured (the step is new)
     - 0
   * - Worst case for the waits, cycles
     - 972
     - 895
   * - W1 at seven tenants, cycles at 4 / 16
     - 1,863 / 1,949
     - 1,866 / 1,923
   * - W2 at 4 / 8, W4 bursts
     - 609 / 609, 56
     - 609 / 609, 56
   * - Workload ``map_cycles``
     - 1,844
     - 1,844

The eight-tenant W1 review map (``make fix-review-maps``) still takes 2,202 cycles against
2,096 (5.06%), as in release 1.3.

SRAM read pins
--------------

The flow platform's copies of the 256x64 and 512x64 SRAM views give ``A_DOUT`` a limit of
``"6.4e-14"`` in libraries whose unit is 1 pF, where the kit's give 0.064, and are otherwise
equal to them. The 1.4 synthesis, ECO stage and sign-off configuration read the kit's views
(``SRAM_LIBERTY=kit``), and the A_DOUT waiver is gone from the 1.4 configuration. ``make
fix-sram-views`` checks that all 18 views that the 1.4 stages and configuration read give 64 fF,
and fails on the platform's copies and on the 1.3 configuration. Sign-off itself mends the
platform's value in its own timing sessions: a ``--only slack,electrical`` run of the release
1.3 configuration on the rebuilt release 1.3 database read the worst read pin at 46.43 fF at
the slow corner (``u_ctx_gen[0].u_ctx.u_rpt_ram``, bit 23), so no read pin of release 1.3 is
over its limit. The flow's count of capacitance violations on the release 1.3 database is 576
with the platform's views and 0 with the kit's.

The plan
--------

Four plans were tried on the renamed release 1.3 netlist, in which the new synthesis differs
at 3,208 endpoints (the contract port's rule reaches the table pins, the report queues and
the ingest entries):

- Release 1.1's signature search (eco/functional_eco.py): 114 points, 1,694 cells. It never
  took the hold net, whose context endpoints also change with the port rule, and put the
  lookup registers right one by one. The routed result missed setup by 4.3 ns on a copied
  lookup cone into the new wait count.
- The same with the hold put right first, the new cones on the rectified start nets and each
  choice held to a second signature set: 83 to 102 points, 763 to 1,633 cells. On further
  signature sets 3 to 51 endpoints of the contract port still differed, because its conditions
  are rare.
- The plan of fea8c7b (eco/fix_plan.py): the hold and, in each context, the write-back
  request, the walk step and the retire condition are found in the start by the RTL's terms,
  and every start net of an old term moves its loads to a copy of the new term's whole cone.
  The write-back request takes the new write-back take, which equals the new port rule
  wherever the request is read. The 45 endpoints left (gap signs, follow level, the new wait
  count and the ring reset synchronizer) take whole cones of the new netlist, with start gates
  reused only where equal on eight signature sets within 60 um::

      ECO HOLD: eco_net_2083 _003872_ _003882_ take _047511_ of the new netlist
      ECO CONES: 45 endpoints take the new cones, 933 cells so far
      ECO DEAD: 878 start cells and 1 planned cells drive nothing and go, 2 scan chain joins
      ECO CHECK: every endpoint equals the new netlist on 4 signature sets

  ``make fix-plan-equivalence`` proved the planned netlist equal to the patched RTL's
  synthesis in strict mode, register by register.
- The same with whole cones of the new netlist's own structure for the 849 endpoints that
  missed setup: 8,478 cells, given up.
- The plan of 9b83ed2 (run 18b): the plan of fea8c7b with each new cell placed at the mean
  place of the cells that it connects to, in 20 rounds from the start's placement, in place of
  its term's first root; the copied terms drive their loads with no merge buffer; a delay cell
  ahead of the ring reset synchronizer's first flop; and a buffer beside the flop on each scan
  link longer than 300 um from a flop with logic loads (11 links, among them context 4's
  ``read_data[18]``, the start of release 1.3's worst path)::

      ECO CONES: 45 endpoints take the new cones, 933 cells so far
      ECO SCAN TAPS: 11 scan links of flops with logic loads take a buffer beside the flop
      ECO DEAD: 874 start cells and 1 planned cells drive nothing and go, 2 scan chain joins
      ECO CHECK: every endpoint equals the new netlist on 4 signature sets

Layout and timing
-----------------

The ECO and fill stages of release 1.3 run under the name fix (eco/refill_eco.tcl with
``ECO_NAME=fix``). Run 18a is the plan of fea8c7b, run 18b the plan of 9b83ed2 (flow
extraction, ``build/fix/flow/reports/fix_eco.txt``). Run 18a::

    Figure             Before      After
    setup_slow          0.104     -1.647
    hold_slow           0.246     -0.147
    setup_fast          2.892      2.892
    hold_fast           0.045     -0.078
    tns                 0.000   -367.400
    capacitance             0          0

    cells added 2812, removed 885, resized 0, moved 300 (fill cells not counted)
    nets routed new 2811, rerouted 4053

Of the 849 endpoints that miss setup, 652 are report queue entries of the ingest, 64 the
configuration's read result and the rest lookup registers, the new wait count and table
pins. The copied terms sit in the middle of start paths that were timed without them: the
worst path runs from ``retire_pointer`` of context 4 through 17 gates of the copied retire
condition and back into the start's ring read logic to ``u_config.result[53]`` (12.10 ns
against 10.45 ns). Release 1.3's plan met timing because each changed endpoint kept its start
path and gained one gate ahead of its pin. The next attempt should keep that form here: the
write-back request as the guard of the contract port's endpoints, and the hold term's copies
within the overhead stage only.

Placing each copied cell among its connections took setup to -0.021 ns. The ring reset's new
path into the synchronizer's first flop then missed hold by 0.147 ns, in shift mode from the
port with no input delay, which the delay cell mends. Run 18b::

    Figure             Before      After
    setup_slow          0.104     -0.020
    hold_slow           0.246      0.246
    setup_fast          2.892      2.892
    hold_fast           0.045      0.045
    tns                 0.000     -0.020
    slew                    0          2
    capacitance             0          0

    cells added 2642, removed 885, resized 0, moved 280 (fill cells not counted)
    nets routed new 2642, rerouted 3307

The one endpoint that misses is ``u_overhead.head_credit[5][2]`` (-0.020 ns). The ECO's 1,165
removed and moved start cells are the frozen exceptions of the 1.4 configuration.

Sign-off
--------

Run 18c is ``signoff run signoff/kolyma_dba_fix.toml -j 12 --record`` on run 18b's database, in
the working tree of 071808d::

    PASS  rebuilt      4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   16 of 28 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst fix_cone_cell_657/A2 2.7 ns (at most 2.507)
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst fanout23580/X 26 (at most 8),
                 clkbuf_leaf_318_clock_region_band_west26726/X 24 (at most 8)
    OPEN  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.036832 ns (at least 0),
                 u_ctx_gen[1].u_ctx.retire_pointer[0]$_DFFE_PP0P_/Q to u_config.result[38]$_DFFE_PP0P_/D;
                 6 of 37538 endpoints miss, by 0.0986 ns in all
    PASS  clocks       30 of 30 items passed
    PASS  frozen       6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed

The same slew, fanout and slack items fail in shift and mbist. The fanout misses come from the
plan: the 21 new wait count flops take the clock leaf and the reset net of the old count, so
the leaf drives 24 sinks and the reset buffer 26 loads, against 8. They need leaves and reset
buffers of their own, as release 1.1's ECO gave its new flops. The slack, slew and fanout items
stand in the pending list, and runs/signoff.csv holds the run's figures. The run ended::

    PASS  drc          3 of 3 items passed, 5981 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF FAIL kolyma_dba-fix (not signed off): 29 passed; failed: electrical; open: slack;
      not applicable: levels, faults, record

DRC covered the kit's main, extra and density rules. The goals include the W1, W2 and W4 maps,
the worst case for the waits and ``busy_run_splits`` (0). The electrical rows were added to the
pending list after the run had started, so the run counts electrical as failed.

The project's checks run on run 18b's database (``make fix-reset-paths``, ``fix-boundary``,
``fix-activ``, ``fix-bench-8``, ``fix-abstract``, ``fix-taps``) passed. Both rules of the reset
path check pass on the routed 1.4 netlist, the Activ fill keeps 1.1 um from all 2,642 new
cells, and the eight-tenant map closes in 2,090 cycles. Of their fault cases,
``fix-abstract-fault``, ``fix-taps-fault``, ``fix-activ-fault`` and ``fix-reset-paths-fault``
failed on their bad inputs as they must. ``fix-boundary-fault`` did not run, because its bad
input, release 1.1's final DEF, was not in this build.

The plan of 8349d90
-------------------

Run 18c's late paths ran from a retire pointer through the copied write-back take, about 12
gates deep, into the start's paths to the configuration's read result, which release 1.3 met
with 0.33 ns to spare behind the old request. With ``base`` the walk step's terms other than
the request (walk state, offset, credits, table full, clearing), the old walk step was
``base & !request`` and the new one is ``base & !(request & c1_valid)``. With
``late = base & !c1_valid``:

- write-back take = ``request & !late``;
- walk step = ``base & !(request & c1_valid)``;
- retire = old retire ``& !(request & late)``.

The plan of 8349d90 builds each as one gate behind the start's own net of the request and of
the retire condition, and ``base`` anew from the registers in two-input gates (the start's
nets of ``base`` were formed off the critical path: read from the start, the take arrived
2.2 ns late). Start gates on the way to those inputs keep their old functions, among them the
request's own gate, which reads the old retire condition and would otherwise close a loop.
Where the start has several nets of a term, the plan reads the one with the earliest arrival
in the start's routed timing (eco/arrivals.tcl, ``build/fix/start_arrivals.tsv``): release
1.1's ECO left slower copies of the request and retire terms, and read from those the take
missed by 0.55 ns. Each gate's function is checked against the RTL rule's word before the
plan goes on, and the finish checks every endpoint as before::

    ECO PORT request_1: 32 start nets, roots eco_net_3060 _029761_ _029777_, one gate fix_port_net_139
    ECO PORT: 1002 start gates ahead of the one-gate terms keep their inputs
    ECO CONES: 45 endpoints take the new cones, 933 cells so far
    ECO DEAD: 635 start cells and 1 planned cells drive nothing and go, 2 scan chain joins
    ECO CHECK: every endpoint equals the new netlist on 4 signature sets

The 21 new wait count flops now take the nearest clock leaves and reset nets, among those that
registers of the same new clock or reset read, with room under the fanout limit of 8 (six
leaves and 13 reset nets), so no leaf or reset buffer gains more than it has room for.

Layout and timing, runs 18d to 18f
----------------------------------

Flow extraction, ``build/fix/flow/reports/fix_eco.txt``:

- 18d: the one-gate terms with inputs chosen by the start's order, then with ``base`` built
  anew, then by fewest gates behind each input: setup -2.158, -1.505 and -0.553 ns, all on
  paths through an input that release 1.1's ECO had formed off the critical path.
- 18e: inputs chosen by the start's routed arrival: setup -0.020 ns
  (``u_overhead.head_credit[5][2]``, whose start path now passes the buffers that the repair
  put on ``rotate_last[1]`` for the copied hold cone), TNS -0.031 ns.
- 18f: the ECO stage of 8349d90 under the fix name: repair to 80 ps (``ECO_MARGIN``) in up to
  five rounds after routing (``ECO_ROUNDS``), at an area price of 100 (``ECO_AREA_PER_PERIOD``;
  at 20 the repair left -0.011 ns, at 80 +0.011 ns), with the start's signal nets on paths
  below the margin free to be buffered (``ECO_PATH_NETS``, 57 nets in the first round), and
  slew violators repaired after routing as well as capacitance violators
  (``ECO_REPAIR_SLEW``). Release 1.3's run of the stage leaves these unset and is unchanged::

      Figure             Before      After
      setup_slow          0.104      0.110
      hold_slow           0.246      0.246
      setup_fast          2.892      2.891
      hold_fast           0.045      0.044
      tns                 0.000      0.000
      slew                    0          0
      capacitance             0          0

      cells added 1790, removed 646, resized 0, moved 190 (fill cells not counted)
      nets routed new 1790, rerouted 2960

The router's reports after each detailed route are empty. Of the 610,034 fill shapes, the fill
stage left out 17,899 near new wires and cells and added 13,698 in the 2,307 windows that it
filled again, with no shape within its space of a new wire or cell. The 836 removed and moved start cells are the frozen exceptions of the 1.4
configuration (1,165 in run 18b). The proof of the routed netlist against the patched RTL's
synthesis passed in strict mode.

.. image:: 18_fix_eco.png

The picture (``make fix-image``) shows the 1,790 new cells in red, the 646 removed ones in
blue and the new and rerouted wires in orange: the copied hold cone in the overhead stage at
the middle left, and the port terms, gap cones and scan taps in the seven contexts.

Run 18g, sign-off's timing groups on 18f's database, in the working tree of 8349d90 before its
pending rows were removed::

    PASS  placement    3 of 3 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 836 changes
    PASS  clocks       30 of 30 items passed
    figures: ... setup_slack_ns=0.057479 hold_slack_ns=0.046288

Slack and electrical failed only on their pending rows, which no longer had anything to
cover; 8349d90 removes them. Setup is +0.057 ns in func and mbist at the slow corner, and hold
+0.046 ns at the fast corner.

Clean sign-off, run 18h
-----------------------

Run 18h is ``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` in a clean clone of
8349d90 with an empty build folder. It rebuilt releases 1.0 to 1.3 and the 1.4 ECO. The
release 1.4 final DEF and netlist equal run 18f's byte for byte, and so do the ECO's change
list and the plan's arrival table, so the rebuilt release 1.3 database is the one that runs 18d
to 18f started from. Its first sign-off failed only ``rebuilt``: the committed timing views were
still run 18b's. That run was stopped during DRC, 943b892 commits the views that make had just
written, and the same ``make signoff`` in the same clone, pulled to 943b892, ran the sign-off
and the project's checks on the build. It took 113 minutes and ended with status 0::

    PASS  rebuilt      4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  frozen       6 of 6 items passed
    PASS  clocks       30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 4581 s
    PASS  goals        16 of 16 items passed
    SIGNOFF PASS kolyma_dba-fix: 31 passed; not applicable: levels, faults, record

Every other check (lock, design, size, placement, structure, antenna, grid, crossings,
coverage, parasitics, corners, macros, exceptions, constrained, sdc) passed as well. Setup is
+0.057 ns (``u_ctx_gen[0].u_ctx.retire_pointer[2]`` to ``u_config.result[38]``, func and
mbist, slow), hold +0.046 ns (fast), power 163.30 mW on the workload, static drop 7.79 mV
(0.649%), utilization 63.65%. runs/signoff.csv holds the run's figures (f8b568d).

The project's checks then passed: scan chains, floorplan rules, both rules of the reset path
check, the SRAM views, the eight-tenant map (2,090 cycles), views, abstract (equal to release
1.3's but for ``ring_rst_n``'s antenna figures), taps, boundary, Activ clearance of the 1,790
new cells, tap shares, clock skew, electromigration, utilization (63.4% of the core within
60 to 64%), scan shift, four-state, MBIST fault, gate watch, timing correlation, timing with
fill (+0.093 ns setup, +0.046 ns hold; release 1.3: +0.085 and +0.047), the report and both
proofs of the routed netlist (RTL against synthesis in replace mode, synthesis against the
routed netlist in strict mode). Each of the 24 fault cases failed on its bad input, among them
``fix-boundary-fault`` on release 1.1's final files, which this build made.

Sign-off's mutant draw left four of 30 and four of 20 control mutants alive (bars 26 and 14):
the walk gate enable stuck at 1, the collar's armed flag stuck at 0, the response FIFO's read
pointer synchronizer inverted and ``slot_write[2]`` stuck at 0, which survived earlier draws;
and in control logic ``c3_decides`` stuck at 0 and ``ring_ack`` never reset (earlier draws
too), ``!c4_floor_gap[17]`` stuck at 0 in context 2's ``below_floor`` and
``report_read.occupancy == 16'd0`` inverted in context 0's ``c3_idle``. The floor mutant is in
the changed logic: no map of the bench had an entitlement under MIN_GRANT with occupancy and
peak above it. e3dbcd6 gave tenant 0 such entitlements, which the release run 18i showed too
narrow (the mutant is in context 2), and 4ef52c3 gives them to index 5 of every tenant: 15
words at MIN_GRANT 16 (no entry, deficit kept), then 16 (an entry of 16). ``make fix-bench``
passes 17 of 17 items, and ``make fix-bench-mutant`` runs ``fairness_poll`` on a copy of the
patched RTL with the mutation in context 2 alone, where it fails::

    ERROR: ...: entitlement 15 (assured 10, weight 0, SURPLUS 0, deficit 5), peak 65535,
      occupancy 1000, MIN_GRANT 16, slice 65535, tenant 2: 1 entries, expected none below MIN_GRANT

Run 18j, ``signoff run signoff/kolyma_dba_fix.toml --only mutants -j 4`` on the bench of
4ef52c3, drew the same mutants and left three of 20 control mutants alive (17 of 20; 26 of 30
over all modules): the floor mutant is caught. The ``c3_idle`` mutant, in release 1.3's
follow-on logic, has no test: the bench's empty indices of another ONU inside runs
(``follow_on_of_each_tenant``, the W4 maps) do not catch it, and its effect was not worked out.

Release run, run 18i
--------------------

Run 18i is ``signoff run signoff/kolyma_dba_fix.toml --release -j 12`` on run 18h's results, in
the clean clone pulled to f8b568d (run 18h's recorded figures) beside the lock folder, after
``make fix-sources``. It took 36 minutes (DRC 2,165 s) and ended::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        16 of 16 items passed
    PASS  record       56 of 56 items passed
    SIGNOFF PASS kolyma_dba-fix: 32 passed; not applicable: levels, faults

with every other check passed as in run 18h. Its mutant draw kept the floor mutant alive,
which 4ef52c3 answers (above).

Run 18k is the same release run on run 18h's results in the clone pulled to 4ef52c3, after
``make fix-sources``. It took 37 minutes (DRC 2,173 s) and ended with **SIGNOFF PASS**: 32
checks passed, the lock, the rebuilt views, the frozen release 1.3 layout, the goals and the
56 recorded figures among them. Its mutant draw left 26 of 30 and 17 of 20 caught, the floor
mutant among the caught ones, with the same survivors as run 18j. Release 1.4 is commit 4ef52c3.
A dry run of .ci/run with an empty HOME in a clean clone of 4ef52c3 passed in 27 minutes.

Not run
-------

- Mutants of the changed logic beyond sign-off's own draw were not run on the 1.4 copy.
- Runs 18d and 18e were made with versions of eco/fix_plan.py in the working tree before
  8349d90; only run 18f's plan is committed.
