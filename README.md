# Kolyma-DBA

Kolyma-DBA (`kolyma_dba`) is the dynamic bandwidth allocation engine of one XGS-PON port of an
OLT MAC. It takes upstream buffer reports from the framer, builds one upstream bandwidth map
a frame for up to `TENANTS` operators sharing the PON, and streams the map back to the framer.
Contracts and the ONU burst table are loaded over an 8-bit register ring, and a test access
port runs memory BIST. It is one flat block in IHP SG13G2 at 125 MHz, with seven tenants and
17 SRAMs.

![Release 1.2 GDS on Metal3 to Metal5 and TopMetal2, without fill](runs/13_whole.png)

## Release 1.5

Release 1.5 mends one fault of the release 1.4 RTL by a fourth functional ECO on the release 1.4
database: one skipped or empty Alloc-ID inside a run no longer ends its burst while other
tenants are busy. runs/19_idle_eco.rst holds the record.

- Gap behind a candidate: the refill after lookups that empty a stopped walk's buffer spends
  every wait cycle in hand, and an index without a candidate then costs the walk two cycles that
  no lookup has earned. Each context now flags the first index after a candidate that gives none
  (`candidate_gap`), and the overhead stage adds two wait cycles for it, up to the four in hand
  (*Kolyma-DBA plan*, "Overhead stage" and "Map-cycle budget"). Review case Y8 is closed in the
  RTL for one idle index with the other tenants busy.

The RTL and bench changes are eco/idle_rtl.patch and eco/idle_tb.patch, the plan
eco/idle_plan.py, and the configuration signoff/kolyma_dba_idle.toml. The new bench step,
`idle_run_maps` in `burst_continuation`, builds 31 layouts with one idle index in every run of
one tenant: 16 with every other tenant busy and 12 with two busy tenants, each at BURST_LIMIT 8,
16 and 255, and 3 in which tenant 0's runs have an empty index of another ONU while tenants 1
to 5 have single candidates. It fails on any split run (`FIGURE idle_run_splits`). On the
release 1.4 RTL it splits 153 runs (`make idle-bench-fault`), on a copy in which the gap earns
one cycle 31, and on sign-off's surviving mutant of `c3_idle` in context 0 nine (`make
idle-bench-mutant`). The idle watch (`make idle-watch`, eco/idle_watch.patch) runs every
sign-off bench run with a model of the hold rule bound into the block, and judges the stage's
wait count, every held cycle and every gap flag. It fails on the copy with one cycle a gap
(`make idle-watch-fault`). The plan adds each context's two new registers on clock leaves and
reset nets with room under the fanout limit, and copies the new netlist's cones of the 35
changed endpoints with start nets reused within 500 um. `make signoff` rebuilds release 1.0, applies the five ECOs and signs off
release 1.5; `make signoff-1.4` and `make release-1.4` reproduce release 1.4. Every earlier
ECO's scripts and patches still run in the 1.5 build.

`make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record` in a clean clone of 5e3b994 (run 19e)
rebuilt release 1.0, applied the five ECOs and ended with **SIGNOFF PASS**: 31 checks passed,
DRC with the kit's main, extra and density rules among them (5,371 s), in the modes func, shift
and mbist at the slow, typical and fast corners. Its 1.5 final DEF and netlist equal those of
the working-tree run 19c byte for byte. The project's checks then passed, and each of the 24
fault cases failed on its bad input; the whole run took 159 minutes. Its bench was that of
5e3b994. The bench steps of 0d3b8ee and b3125b7 change no design file, and `signoff run --only
lock,design,bench --record` on them (run 19f) renewed the one recorded figure that they move
(`bench_idle_run_map_cycles`, 689 to 806). The release run on run 19e's results (run 19g),
`signoff run --release` in the clone pulled to 1e631d1 beside the lock folder, ended with
**SIGNOFF PASS**: 32 checks passed, with the lock, the frozen release 1.4 layout, the goals and
the 59 recorded figures compared. **Release 1.5 is commit 1e631d1 and the signed-off
release**; later commits change only records and documents.

| Figure | Release 1.4 (run 18h) | Release 1.5 |
|---|---|---|
| Setup, hold (flow's extraction, no fill) | +0.110 ns, +0.044 ns | +0.103 ns, +0.042 ns (run 19c) |
| Setup, hold (sign-off) | +0.057 ns, +0.046 ns | +0.052 ns, +0.045 ns (run 19e) |
| Power, workload; static drop | 163.30 mW; 7.79 mV (0.649%) | 163.41 mW; 7.79 mV (0.649%) (run 19e) |
| Placed cells; utilization | 114,356; 63.65% | 114,434; 63.68% (run 19e) |
| ECO size | 1,790 cells added, 646 removed, 190 moved | 295 cells added, 217 removed, 54 moved; 271 frozen exceptions (run 19c) |
| `idle_run_splits` (bench of the 1.5 copy) | 153 on the release 1.4 RTL (four-state, seed 1) | 0 |
| `busy_run_splits`, worst wait map, W1 at seven tenants (4 / 16) | 0, 895, 1,866 / 1,923 | 0, 895, 1,866 / 1,923 |
| W2 at 4 / 8, W4 bursts, workload `map_cycles` | 609 / 609, 56, 1,844 | 609 / 609, 56, 1,844 |
| W1 review map at eight tenants (4 / 16) | 2,096 / 2,202 (5.06%) | 2,096 / 2,202 (5.06%) |
| Abstract | equal to release 1.3's but for `ring_rst_n`'s antenna figures | equal to release 1.4's |
| Equivalence | routed netlist proved equal to the patched RTL's synthesis | planned and routed netlists proved equal to the patched RTL's synthesis (strict), which is proved equal to the RTL |

Bench figures of release 1.5 come from the record of runs 19e and 19f, those of release 1.4
from run 18h, and the splits on release 1.4 from `make idle-bench-fault` (the four-state
simulator, seed 1). The W1 review map at eight tenants comes from `make idle-review-maps`.

Open in release 1.5:

- Two or more idle indices in a row can still end a run (case Y1), and runs longer than eight
  are still cut (case Y2). In a simulation outside the bench, two empty indices in a row among
  busy tenants split no run on release 1.5; the review's own maps of case Y1 were not run again.
- C3 still takes an index with occupancy or peak below MIN_GRANT as one that may give a
  candidate (case W3). By the plan's follow-on rule one such index of another ONU may then end
  a run while other tenants are busy. This comes from reading the rule; no bench step has such
  an index inside a run.
- A wait can now last six cycles, four in hand and the two that a gap earns during it, where
  release 1.4 held at most four. A tenant whose last candidate is followed only by empty
  indices holds on the gap's two cycles as well. In the reset_alone map, where every tenant's
  two candidates are followed by empty indices, the last deficit write-back moved from offset
  41 to 53, and the run's sweep was widened to 56.
- Sign-off's mutant draw leaves 26 of 30 and 18 of 20 caught on the bench of 1e631d1 (run
  19g), against 17 of 20 on the bench of 5e3b994 (run 19e). The `c3_idle` mutant is caught
  now. The survivors are the known ones: the walk gate enable, the collar's armed flag, the
  response FIFO's read pointer synchronizer, `slot_write[2]`, `c3_decides` stuck at 0 and
  `ring_ack` never reset. Hand mutants of the changed logic were run on the bench and the idle
  watch (runs/19_idle_eco.rst); one (`resolved_candidate` updated on every C4 index) changes
  nothing that the runs can observe and survives both.
- The items open in release 1.4 stand: the W1 review map at eight tenants (case Y3), the
  other surviving mutants listed below, cases Y7 and W3, and global routing overflow.

## Release 1.4

Release 1.4 mends three faults of the release 1.3 RTL and gives the SRAM read pins their
characterised limit, as a third functional ECO on the release 1.3 database. runs/18_fix_eco.rst
holds the record.

- Grant gaps: an entitlement of 65,536 words or more no longer loses its grant. C4 forms the
  limit and floor gaps in 18 bits with the sign in bit 17 (*Kolyma-DBA interface*, "Frame sync
  and the map").
- Refill hold: a run of up to eight candidates of one ONU stays one burst with the other
  tenants busy. The wait cycles are kept per tenant, a run holds from its first lookup within
  its first eight, the walk and a waiting write-back take the contract port in turn, and the
  follow-on level no longer drops during write-backs (*Kolyma-DBA plan*, "Overhead stage" and
  "Map-cycle budget"). Review case Y9 is closed in the RTL.
- Ring reset: `ring_rst_n` is asserted through its synchronizer, so the ring domain enters
  reset just after a `ring_clk` edge and no request can be invented across the crossing. The
  entry edge is in *Kolyma-DBA interface*, "Resets".
- SRAM read pins: the 1.4 synthesis, ECO stage and sign-off configuration read the kit's SRAM
  views, whose `A_DOUT` limit is 64 fF, in place of the flow platform's copies, which give
  6.4e-14 pF. The A_DOUT waiver is gone from the 1.4 configuration.

The RTL and bench changes are eco/fix_rtl.patch and eco/fix_tb.patch, the plan eco/fix_plan.py,
and the configuration signoff/kolyma_dba_fix.toml. The plan puts each context's write-back
take, walk step and retire condition one gate behind the start's own nets of the request and
retire condition and a new net of the walk step's other terms, copies the new netlist's cone
of the refill hold and of the 45 endpoints left, and puts the new wait count's flops on clock
leaves and reset nets with room under the fanout limit. `make signoff` rebuilds release 1.0,
applies the four ECOs and signs off release 1.4; `make signoff-1.3` and `make release-1.3`
reproduce release 1.3. Every earlier ECO's scripts and patches still run in the 1.4 build.

`make signoff` in a clean clone of 8349d90 (run 18h) rebuilt release 1.0, applied the four ECOs
and, once 943b892 had committed the timing views that the rebuild wrote, ended with **SIGNOFF
PASS**: 31 checks passed, DRC with the kit's main, extra and density rules among them, in the
modes func, shift and mbist at the slow, typical and fast corners. The 1.4 final DEF and
netlist equal those of the working-tree run 18f byte for byte. The project's checks then
passed, and each of the 24 fault cases failed on its bad input. The release run on its results
(run 18k), `signoff run --release` in the clone pulled to 4ef52c3 beside the lock folder, ended
with **SIGNOFF PASS**: 32 checks passed, with the lock, the frozen release 1.3 layout, the goals
and the 56 recorded figures compared. Release 1.4 is commit 4ef52c3; the commits after it up to
the release 1.5 work change only records and documents. An earlier release run at f8b568d
(run 18i) passed too, before the bench step that catches a surviving mutant (below).

| Figure (run 18h unless named) | Release 1.3 (run 17d) | Release 1.4 |
|---|---|---|
| Setup, hold (sign-off) | +0.106 ns, +0.048 ns | +0.057 ns, +0.046 ns |
| Setup, hold (flow's extraction, no fill) | +0.104 ns, +0.045 ns | +0.110 ns, +0.044 ns |
| ECO size | 998 cells added, 12 removed, 166 moved | 1,790 cells added, 646 removed, 190 moved; 836 frozen exceptions |
| Power, workload; static drop | 162.78 mW; 7.77 mV (0.65%) | 163.30 mW; 7.79 mV (0.649%) |
| Utilization; wire length | 63.2%; n/c | 63.65%; 9.80 m |
| Mutants (sign-off's draw) | 26 of 30, 17 of 20 | 26 of 30, 16 of 20; 17 of 20 on the bench of 4ef52c3 (run 18j) |
| `busy_run_splits`, worst wait map, W1 at seven tenants (4 / 16) | not measured, 972, 1,863 / 1,949 | 0, 895, 1,866 / 1,923 |
| W2 at 4 / 8, W4 bursts, workload `map_cycles` | 609 / 609, 56, 1,844 | 609 / 609, 56, 1,844 |
| SRAM read pins | waived for a false reason | checked at 64 fF; `make fix-sram-views` |
| Ring reset rule of the reset path check | not checked | pass; fails on release 1.3's netlist (94 clears) |
| Equivalence | proved | routed netlist proved equal to the patched RTL's synthesis (strict), which is proved equal to the RTL |
| DRC (main, extra and density rules), LVS, frozen | pass, pass, pass | pass, pass, pass |

Open in release 1.4:

- Sign-off's draw on release 1.4 leaves four mutants of 30 and, on the bench of 4ef52c3,
  three of 20 in control logic (run 18j). `!c4_floor_gap[17]` stuck at 0 in context 2's
  `below_floor`, in the changed logic, survived runs 18h and 18i; fairness_poll now gives
  every tenant entitlements of 15 and 16 words at MIN_GRANT 16, which catch it, and `make
  fix-bench-mutant` shows the run failing with the mutation. `report_read.occupancy == 16'd0`
  inverted in `c3_idle` (release 1.3's follow-on logic) has no test yet. The others
  (`c3_decides` stuck at 0, `ring_ack` never reset, the walk gate enable, the collar's armed
  flag, `slot_write[2]`, the response FIFO's read pointer synchronizer) survived earlier draws
  too.
- Mutants of the changed logic beyond sign-off's own draw were not drawn on the 1.4 copy.
- The W1 review map at eight tenants still takes 5.06% more cycles at BURST_LIMIT 16 (case Y3).
  Review cases Y1, Y2, Y3, Y7 and W3 stay open, with the items listed for release 1.3 below.

## Release 1.3

Release 1.3 closes review cases W2 and W4, in which a tenant's burst was split or delayed at
BURST_LIMIT above four, by a functional ECO on the routed and filled release 1.2 database. W1,
the same delay at eight tenants, goes from 6.2% to 5.06% more cycles at BURST_LIMIT 16 and still
misses its 5% (4.6% at the block's seven tenants). runs/16_refill_rule.rst holds the rule, its
review and bench, and runs/17_refill_eco.rst the ECO and its sign-off.

The new refill rule is in *Kolyma-DBA plan*, "Overhead stage" and "Map-cycle budget", and in
eco/refill_rtl.patch, with its bench in eco/refill_tb.patch. Each lookup of a run earns one
wait cycle, up to four in hand, a tenant stops waiting after its first rejection in the map, a
stopped walk reads ahead while its follow-on level is undecided, and the level drops while
deficit write-backs hold an empty walk. The plan bounds the waits by the accepted offers and the
lookup port's cycles at seven tenants by 3,612. Cases Y1 to Y9 of *Kolyma-DBA design review* come
from a review of the rule.

The ECO's plan (eco/refill_plan.py) is written from the RTL patch: each changed endpoint keeps
its release 1.2 logic behind one gate whose select holds wherever the new design can differ,
and start nets that new cells read from afar feed them through a buffer at their driver. The
planned netlist is proved equal to the patched RTL's synthesis before the layout, and the
routed one after it. `make signoff` rebuilds release 1.0, applies the 1.1, 1.2 and 1.3 ECOs and
signs off the result with signoff/kolyma_dba_refill.toml, which checks density, freezes the
release 1.2 layout with the ECO's 178 removed and moved cells excepted, and sets goals on the
W1, W2 and W4 maps.

`make signoff` from a clean checkout of b34148d (run 17d) rebuilt release 1.0, applied the three
ECOs and ended with **SIGNOFF PASS**: 31 checks passed, DRC with the kit's main, extra and
density rules among them, in the modes func, shift and mbist at the slow, typical and fast
corners. The project's checks then passed up to the ECO report, which stopped for want of a
release 1.2 sign-off run in a clean build, so that make ended with status 1 before the fault
cases. 585994a makes the report run release 1.2's timing checks itself; on run 17d's build the
report then passed, and each of the 23 fault cases failed on its bad input. The release run on
run 17d's results (run 17e), `signoff run --release` in a clone of cf9a8b1 beside the lock
folder, ended with **SIGNOFF PASS**: 32 checks passed, with the lock, the frozen release 1.2
layout, density, the goals and the 53 recorded figures compared. Release 1.3 is commit
cf9a8b1; later commits change only records and documents. A clean `make signoff` of 585994a
or later, with the report's own timing run, has not been made.

| Figure (sign-off's bench on the patched copy at 04d50f4, the same in run 17d; the eight-tenant map from `make refill-review-maps`) | Release 1.1 and 1.2 | Release 1.3 |
|---|---|---|
| W2 map, cycles at BURST_LIMIT 4 / 8 (at most 5% apart) | 627 / 845 | 609 / 609 |
| W4 maps, bursts (56 expected) | 111, 111, 111 and 105 | 56 on each |
| W1 map, seven tenants, cycles at 4 / 16 | 1,833 / 1,926 | 1,863 / 1,949 (4.6%) |
| W1 review map, eight tenants, cycles at 4 / 16 | 2,096 / 2,226 (6.2%) | 2,096 / 2,202 (5.06%, misses) |
| Workload `map_cycles`, refill map at 4 / 8 | 1,844; 1,828 / 1,828 | 1,844; 1,829 / 1,828 |
| Worst case for the waits (511 candidates) | 899 | 972 |

| Target | Release 1.2 (run 14a) | Release 1.3 (run 17d) |
|---|---|---|
| W2, W4 maps (sign-off goals) | fail (`make eco-review-maps`) | pass: W2 ratio 1.000, W4 bursts 1.000 of the map without idle indices on all four |
| W1 at seven tenants (goal at most 1.05) | 1.051 | 1.046 |
| Refill ratio of release 1.1, eight-tenant BURST_LIMIT 8 map | 0.99945; 2,090 cycles | 0.99945; 2,090 cycles |
| Worst case for the waits (goal below 3,900) | 899 | 972 |
| Workload `map_cycles` (at most 4,000) | 1,844 | 1,844 |
| ECO size | 85 moved (1.2 ECO) | 998 cells added, 12 removed, 166 moved, 989 nets new, 2,306 rerouted |
| Equivalence | proved | planned and routed netlists proved equal to the patched RTL's synthesis, which is proved equal to the RTL |
| Setup, hold (sign-off) | +0.140 ns, +0.074 ns | +0.106 ns, +0.048 ns |
| Power, workload; static drop | 161.69 mW; 7.73 mV (0.644%) | 162.78 mW; 7.77 mV (0.65%) |
| Mutants (sign-off's draw) | 26 of 30, 19 of 20 (run 09f, release 1.1) | 26 of 30, 17 of 20 |
| DRC (main, extra, density), LVS, frozen | pass, pass, pass | pass, pass, pass (178 excepted cells) |

Figures of run 17d are from sign-off's record of that run and its project checks, and those of
release 1.2 from run 14a's, except the W1 and worst-wait figures of the release 1.1 RTL (run
16's record), and the eight-tenant map and mutant figures of release 1.1 (run 09), whose logic
release 1.2 keeps.


Open in release 1.3:

- The W1 review map at eight tenants misses its bar at 5.06% (2,202 against 2,096 cycles) after
  three attempts on its cause (case Y3): 64 holds that keep each tenant's first run whole and
  a tail of about 33 cycles in which the last tenant's walk finishes alone. At seven tenants,
  the block's count, W1 is inside the bar and a sign-off goal.
- Review cases Y1, Y2, Y3, Y7 and Y9 (runs of eight split by two idle indices, longer runs cut by
  write-backs, W1 at eight tenants, the budget's idle port cycles, runs split when other
  tenants are busy), and W3 (the early idle test sees only zero entitlement or occupancy, not
  values below MIN_GRANT; the same change does not cover it).
- Two hand mutants of the changed logic survive every bench run (C02 and C07 in run 16's
  record); of the others, ten are caught only by the refill watch (`make refill-watch`).
- The router moved segments of nets that the ECO did not touch (2,306 rerouted nets against 989
  new ones), and the ECO moved 166 start cells where its new cells found no free site within
  20 um. Scan insertion put `refill_rejected[5]` after a register of context 4, whose output
  now runs to the overhead stage and carries 176 fF; that path is the worst setup path at
  +0.106 ns (runs/17_refill_eco.rst).
- Sign-off's mutant 103 (`refill_hold` stuck at 1 as the condition of the wait count's
  decrement) survives sign-off's bench; the refill watch catches it. The bench has no test
  for it yet. The control-logic score is 17 of 20 against release 1.1's 19 of 20 (bar 14), on
  a draw that the changed RTL moves: the other two control survivors, `c3_decides` stuck at 0
  and `ring_ack` never reset, survived earlier draws too (runs 09 and 11).
- The items open in release 1.2 stand: review case X7, the untimed clear-to-output paths into
  the SRAMs, the walk gate mutant caught only by the project's gate watch, global routing
  overflow, dynamic drop, Activ fill from the project's own script and the thin fill margins,
  and the four-state bench as sign-off runs it.

## Release 1.2

Release 1.2 is an integration ECO on the routed release 1.1 database, with no functional change.
It carries the twelve supply taps to the die edges on TopMetal2, so that the chip can feed the
block by wires on its top layer, keeps every shape of the GDS inside the die, and adds the
block's own fill. The ECO is eco/integration_eco.tcl and flow/fill.tcl, run by
`make integration-final` after the release 1.1 ECO. `make signoff-1.2` (until release 1.3,
`make signoff`) rebuilds release 1.0, applies both ECOs and signs off the result with
signoff/kolyma_dba_integration.toml, which checks
density and freezes the release 1.1 layout. runs/13_integration.rst holds the record.

`make signoff` from a clean checkout of 4d61ed3 (run 14a) rebuilt release 1.0, applied both ECOs
and ended with **SIGNOFF PASS**: 30 checks passed, DRC with the kit's main, extra and density
rules among them, in the modes func, shift and mbist at the slow, typical and fast corners. The
project's checks then passed, and each of their 19 fault cases failed on its bad input. The
release run on its results (run 14b), `signoff run --release` with
signoff/kolyma_dba_integration.toml in a clone of 4d61ed3 beside the lock folder, ended with
**SIGNOFF PASS** as well, with 32 checks passed and the lock, the frozen release 1.1 layout,
density and the 36 recorded figures compared. Release 1.2 is commit 4d61ed3. It was first signed
off at 085fe4c by the release run 13b on the results of run 13a, a clean run of 2896fde whose
frozen check failed only for a start file that make did not build. Between 085fe4c and 4d61ed3
only the project's checks, the records and the documents changed, and run 14a's final DEF and
netlist equal run 13a's byte for byte. runs/14_clean_signoff.rst holds the record.

| Target | Release 1.2 (runs 13a and 14a) |
|---|---|
| Taps (own check on the abstract) | all 12 reach the die edge with no obstruction; release 1.1's abstract fails with 12 items |
| Boundary (own check on the GDS) | every shape of all 48 layers inside the die; release 1.1's GDS fails on N-well and pSD |
| Density (kit's rules in sign-off) | pass, no marker (release 1.1 fails 13 rules) |
| Fill, global density | Activ 35.25%, Metal1 to Metal5 36.9 to 45.2%, TopMetal1 48.4%, TopMetal2 47.3% |
| ECO size | 0 cells added, 0 removed, 85 moved off the row ends (up to 101.6 um), 227 nets rerouted |
| Setup, hold (sign-off, which leaves the fill out) | +0.140 ns, +0.074 ns |
| Setup, hold (flow's extraction with the fill) | +0.111 ns (mbist, slow), +0.074 ns (fast) |
| Power, workload; static drop | 161.69 mW; 7.73 mV (0.644%), against 1.6% |
| Electromigration (own check) | pass; worst TopMetal2 segment 56.8% of the bar, taps 23.2 to 34.5 mA at 1.25 times the workload |
| Tap share (own check on the drop analysis) | each tap carries 13.8 to 20.5% of its rail, floor 8.3% |
| Scan shift, skew, four-state, MBIST, gate watch, reset paths, eight-tenant map, views, correlation | pass (skew 0.463 ns, insertion 3.070 ns) |
| DRC (main, extra and density rules), LVS | pass, pass |

Open in release 1.2:

- Activ fill is placed by the project's own KLayout script (flow/frontend_fill.py), with the
  kit's 3.4 um pattern first, not by the kit's generator. The kit's generator fills only inside
  a seal ring. Run in place on a scratch copy with a ring and no-fill over every instance, it
  had not finished after 26 minutes at 9 GB and was stopped.
- Fill margins are thin: Activ is 0.25 points over its 35% floor, and Metal2 1.87 points. The
  1 um least fill size and 0.6 um between fill shapes follow the kit's generator and rule
  values, which the kit's decks do not check.
- 25 of the 85 moved cells went over 30 um, up to 101.6 um, because the rows next to the edge
  were full and every other cell was held. No sign-off slack changed.
- Review case X7 is open: the TopMetal2 strap pairs are 4 um apart, inside the kit's
  recommended 5 um, which the kit's decks do not check.
- The items open in release 1.1 stand: review cases W2, W3 and W4, with the W1 and W4 maps
  failing as listed misses; the walk gate mutant, caught only by the project's gate watch; the
  untimed clear-to-output paths into the SRAMs; the four-state bench as sign-off runs it (3 of
  12 runs pass, 12 of 12 with every contract word written first); global routing overflow;
  dynamic drop.
- The response FIFO pointer bit, open since release 1.0, has a finished proof since run 15
  (`make mutant-proofs`), on the same RTL and under the interface's clock ratio. Sign-off's
  mutant check still counts it as a survivor, because it runs only its own bench.
- The release run's DRC leaves out the kit's extra rules above 10,000 cells. The DRC of runs
  13a and 14a ran them and passed.

## Release 1.1

Release 1.1 is a functional ECO on the routed release 1.0 database. It fixes review cases U1
(refill waits that no candidate of the burst follows) and R14 (SRAM enables cleared
asynchronously by `rst_n`) without moving or resizing any cell of release 1.0, and removes 44
gates and buffers that drive nothing after the change. Its 28 new flops are made as scan flops
and join the eight chains, which stay balanced. The RTL and bench changes are patches in eco/ that make applies to a copy. `make signoff-1.1`
rebuilds the release 1.0 database, applies the ECO (`make eco-final`) and signs off the result
with signoff/kolyma_dba_eco.toml (`make release-1.1` makes its release run). runs/09_eco.rst
holds the record.

`make signoff` from a clean checkout of f4a3afc (run 09e) ends with **SIGNOFF PASS**: all 30
applicable checks of the sign-off command pass in the modes func, shift and mbist at the slow,
typical and fast corners, and every check of the project passes on its results, with every
fault case failing on its bad input. The release run, `signoff run --release` (run 09f), was
made in a clean clone of 1047070, which adds the bench map for the follow-on mutants to f4a3afc,
built from scratch there to the same ECO DEF, and updated to c3672d2, which adds only documents
and the record. It ends with SIGNOFF PASS: 32 checks passed, with the locked limits and the
recorded figures compared. Release 1.1 is commit c3672d2, and it is signed off.

| Target | Release 1.1 (run 09e) |
|---|---|
| U1: review map, BURST_LIMIT 8 against 4 | 1,828 against 1,829 cycles (goal ratio 0.9995, at most 1.05) |
| `burst_continuation` bounds | 10 bursts at BURST_LIMIT 4, 5 at 8 |
| Workload `map_cycles` | 1,844 (at most 4,000) |
| Eight tenants, BURST_LIMIT 8 (`make eco-bench-8`) | 2,090 cycles, below CYCLE_BUDGET 3,900 (release 1.0: forced close) |
| R14 reset path check | passes on the ECO netlist, fails on release 1.0's |
| ECO size | 2,066 cells added, 44 removed, 0 resized, 0 moved, 3,461 nets rerouted |
| Scan | 17,423 flops in eight chains of 2,177 or 2,178, the 28 new flops among them |
| Setup, hold (sign-off) | +0.140 ns, +0.074 ns |
| Power, workload; static drop | 161.67 mW; 7.03 mV (0.59%) |
| Clock skew, mean insertion (slow) | 0.463 ns, 3.070 ns |
| Mutants, coverage | 26 of 30 and 19 of 20 in run 09f (survivors in runs/09_eco.rst), pass |
| DRC, LVS, equivalence | pass (no waiver), pass, proved |

Open in release 1.1:

- Review cases W2, W3 and W4 (follow-on level and refill waits with idle indices) are open.
  W4 is the overhead stage's wait count, the same in release 1.0. See doc/design_review.rst.
  The maps of W1 and W4 (`make eco-review-maps`) fail on release 1.1: W1 takes 2,226 cycles at
  BURST_LIMIT 16 against 2,096 at 4 (6.2% more, 5% allowed), and the W4 maps open 111, 111, 111
  and 105 bursts where 56 are expected (run 10 record).
- The address, data and other non-enable SRAM inputs are still cleared through asynchronous
  clears, up to a cycle after the reset's entry edge. The enables are held low then, which the
  reset path check shows, but sign-off does not time the clear-to-output paths.
- Mutant survivors: the response FIFO pointer bit has no finished proof and no test. The walk
  clock gate's enable stuck at 1 is caught by the project's gate watch (`make gate-watch`, see
  the record "Run 11: two mutant survivors"), which binds into the gate cells and so cannot be
  part of sign-off's bench, where it stays a survivor. The others have proofs, run on the
  patched RTL by `make eco-mutant-proofs`.
- The release run's DRC leaves out the kit's extra rules above 10,000 cells. Run 09e's DRC ran
  them and passed. Density is not checked, as for release 1.0.
- Timing correlation: the ECO's extraction (eco/extraction.tcl) passes all twelve rows, and
  reads func slow setup up to 0.171 ns optimistic at single endpoints.
- The items of release 1.0 below that no change above touches (global routing overflow, taps,
  fill, dynamic drop) stand. In the four-state simulator all 12 bench runs pass on both
  releases once every contract word is written before the first map (`make
  four-state-bench`, `eco-four-state-bench`). Run as sign-off runs them, 9 of 12 still fail
  there on both releases.

## Release 1.0

Release 1.0 is commit 7b7f913. `make signoff` from a clean checkout of that commit (run 08b in
runs/) ends with **SIGNOFF PASS**: all 30 checks of the sign-off command pass in the modes
func, shift and mbist at the slow, typical and fast corners, and four are not applicable
(frozen, levels, faults, record). The release run, `signoff run --release` on the same results
(run 08c), also ends with SIGNOFF PASS, 31 checks passed with the recorded figures compared.
The block is signed off.

The project's own checks pass on that run (utilization, clock skew and insertion,
electromigration, floorplan rules, scan shift, four-state, MBIST fault, views), with one
exception: the timing correlation check fails on one of its twelve rows (the flow reads the
reset tree in mode shift 34 ps slower than sign-off, where that mode has 5 ns of slack), so
`make signoff` itself exits with an error. Every fault case of the project's checks failed on
its bad input. runs/08_release.rst holds the record, with what remains open.

Open at the release:

- Global routing ends with 1,789 tracks over the derived capacity, every edge with free tracks,
  after three attempts at its cause. Detailed routing is clean. It stands in signoff/pending.
- The timing correlation miss above.
- Mutants stand at 26 of 30, exactly at the bar. Of the survivors, the `ring_ack` reset and the
  re-offer load are proved equivalent (`make mutant-proofs`), and the slot write flag too, but
  only under the assumption that a tenant's outcomes return in allocation order, which is not
  proved on the arbiter. The response FIFO pointer bit is not proved, and the BIST collar's armed
  flag is caught only by the project's MBIST fault check. `make mutant-proofs` therefore fails
  and lists the open proof.
- Review case U1 (refill waits that no candidate of the burst follows, at BURST_LIMIT above
  four) is open. R14 is open. See doc/design_review.rst.
- Nine of the twelve supply taps can be met only from above in the abstract.
- In the four-state simulator, 9 of the 12 bench tests fail, because the walk reads contract
  words that no test loads and the simulator cannot resolve `min(occupancy, peak)` at occupancy
  0. Every test passes in two states from random starts and with the contract SRAMs preset.
- The block has no metal or Activ fill, and the kit's density deck, run on its GDS after the
  release, fails the minimum densities (doc/integration.rst, "Metal fill"). Sign-off does not
  check density.
- Dynamic drop and signal electromigration were not checked.

Commits after 7b7f913 change no RTL, constraint, layout script or view, and the Makefile only
gains the proof targets. They fix two testbench races found with other seeds, add the mutant
proofs, and bring the documents and records to the release run.

## Targets and results

Figures from run 08b, `make signoff` from a clean checkout of commit 7b7f913, and its release
run 08c (runs/08_release.rst).

| Target | Specification | Measured |
|---|---|---|
| Map length (FIGURE map_cycles) | at most 4,000 cycles | 1,844 |
| Burst continuation (FIGURE grants_per_burst) | to BURST_LIMIT | 2.79 grants a burst in the workload |
| Testbench runs, RTL and final netlist | all pass | 12 of 12, and 24 of 24 gate runs |
| Mutants (general, control) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 |
| Coverage (lines, branches) | 90%, 90% | 100%, 100% |
| Cells | about 105,000 | 110,204 placed, 83,722 logic cells synthesized |
| Setup, all modes and corners | 0 ns or better | +0.206 ns (func and mbist, slow corner) |
| Hold, all modes and corners | 0 ns or better | +0.074 ns (all modes, fast corner) |
| Port register skew | 1.2 ns | met in every mode |
| Slew, capacitance, fanout | Liberty and SDC limits | met |
| Router violations, antennas | none | 0, 0 |
| Core skew (own check) | at most 0.6 ns | 0.446 ns slow, 0.180 ns fast |
| Insertion delay (own check, slow corner) | 3.0 ns within 0.3 ns | 3.052 ns |
| Utilization (own check) | 62% within 2 points | 60.7% placed, 62.8% routed |
| Die area (goal) | at most 5.277 mm2 | 5.262 mm2 (2,906.40 x 1,810.62 um) |
| Global routing overflow (own figure) | none at the derived capacity | 1,789 tracks on 876 gcell edges, all with free tracks (pending) |
| Power, workload | no limit | 160.8 mW |
| IR drop | 1.6% at the workload's power | 0.582% (VDD), 0.583% (VSS) |
| Electromigration (own check) | 35% of the LEF DC limit at 1.25x | at most 56.2% of that bar (TopMetal2) |
| DRC, LVS | clean | clean, clean |
| Equivalence, RTL to routed netlist | proved | proved (equivalence, and sign-off's equiv and rtl) |
| Scan shift, four-state, MBIST fault (own checks) | pass | pass, pass, pass |
| Flow against sign-off timing (own check) | median within 20 ps | fails: shift, slow setup, median -0.034 ns; the other 11 rows pass |

The tenant count is 7, not the planned 8: the first cell count set it (runs/01_first_count.rst),
so the block holds 17 SRAMs. Skew and insertion come from the project's clock check at the
slow and the fast corner with the sign-off run's extraction, and electromigration from its
check on the sign-off run's supply currents. The RTL changed twice after the freeze at a2e9765,
each time for a reason named in runs/07_closure.rst: the table request copy (setup of run 06c)
and the burst refill (review case T3).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and
the layout flow through detailed routing to the final DEF, GDS and netlist, the early sign-off
run on the placed DEF, the floorplan and scan rules, and the equivalence check of the placed
and routed netlists against the RTL (through the synthesized netlist), the bench of the
patched release 1.1 copy with its eight-tenant map and that map's fault case, the bench of
the release 1.3 copy with its forced close, refill watch and their fault cases, and the bench
of the release 1.4 copy with its new steps failing on the release 1.3 RTL and on the floor
mutant, the bench of the release 1.5 copy with its new step failing on the release 1.4 RTL and
on the c3_idle mutant, the idle watch with its fault case, and the check of the SRAM views that
the 1.4 and 1.5 stages read. A dry run of .ci/run with an empty HOME, in a clean clone of
b3125b7, passed in 30 minutes on this machine while a whole sign-off run shared it.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off command |
| `make synth`, `floorplan`, `grid`, `scan`, `place`, `cts`, `groute`, `route`, `final` | the flow's stages, each from the last one whose inputs changed; `final` writes the DEF, GDS and netlist |
| `make early` | early sign-off run on the placed DEF |
| `make floorplan-rules` | utilization, keep-outs, pin sides, macro orientation, chains and layers |
| `make equivalence` | the placed netlist against the RTL |
| `make checks`, `make check-faults` | the project's own checks, and each one on its bad input |
| `make signoff` | release 1.5: the release 1.0 flow, the five ECOs, the whole sign-off run of the 1.5 configuration, then the project's checks and their fault cases on its results |
| `make release` | the release run (`signoff run --release`) of the 1.5 configuration |
| `make signoff-1.4`, `make release-1.4` | the same for release 1.4, with the fix configuration |
| `make idle-bench`, `idle-four-state-bench`, `idle-bench-fault`, `idle-review-maps`, `idle-watch`, `idle-watch-fault` | the 1.5 bench as sign-off runs it and four-state, the new bench step failing on the release 1.4 RTL, the W1, W2 and W4 maps of the 1.5 copy, and every bench run with the idle watch, with its fault case |
| `make idle-plan`, `idle-plan-equivalence` | the release 1.5 ECO plan with its own check of every endpoint, and the proof of the planned netlist before layout |
| `make idle-final`, `idle-equivalence`, `idle-image`, `idle-report`, `idle-frozen`, `idle-views-commit` | the release 1.5 ECO on the release 1.4 database, its proof, picture and report, the frozen exceptions of its configuration, and its views (views/1.5) |
| `make idle-checks`, `idle-check-faults` | the project's checks on the 1.5 database and their fault cases |
| `make signoff-1.3`, `make release-1.3` | the same for release 1.3, with the refill configuration |
| `make fix-bench`, `fix-four-state-bench`, `fix-bench-fault`, `fix-bench-mutant`, `fix-review-maps` | the 1.4 bench as sign-off runs it and four-state, the new bench steps failing on the release 1.3 RTL, fairness_poll failing on sign-off's floor mutant, and the W1, W2 and W4 maps of the 1.4 copy |
| `make fix-plan`, `fix-plan-equivalence` | the release 1.4 ECO plan with its own check of every endpoint, and the proof of the planned netlist before layout |
| `make fix-final`, `fix-equivalence`, `fix-image`, `fix-report`, `fix-frozen` | the release 1.4 ECO on the release 1.3 database, its proof, picture and report, and the frozen exceptions of its configuration |
| `make fix-checks`, `fix-check-faults`, `fix-reset-paths`, `fix-sram-views` | the project's checks on the 1.4 database with the ring reset rule and the SRAM views, and their fault cases |
| `make signoff-1.2`, `make release-1.2` | the same for release 1.2, with the integration configuration |
| `make refill-plan`, `refill-plan-equivalence`, `refill-plan-fault` | the release 1.3 ECO plan with its own check of every endpoint, the proof of the planned netlist before layout, and the plan's check failing with one guard left out |
| `make refill-final`, `refill-report`, `refill-image`, `refill-equivalence`, `refill-views`, `refill-frozen` | the release 1.3 ECO on the release 1.2 database, its report with fill and densities, its picture, its equivalence proof, its views (views/1.3), and the frozen exceptions of its configuration |
| `make refill-checks`, `refill-check-faults` | the project's checks on the 1.3 database and their fault cases |
| `make refill-bench`, `refill-review-maps`, `refill-forced-close`, `refill-watch` | the patched bench as sign-off runs it, the W1, W2 and W4 maps (W1 at eight tenants fails), the forced close at eight tenants, and the refill watch on every run; each but the maps with a fault case |
| `make signoff-1.1`, `make release-1.1` | the same for release 1.1, with the ECO configuration |
| `make integration-final`, `integration-views`, `integration-views-commit`, `integration-images` | the integration ECO and fill on the release 1.1 database, its views (views/1.2), and pictures of the whole GDS, a tap of each net and a west row end |
| `make integration-checks`, `integration-check-faults` | the project's checks on the 1.2 database, with the tap check on its abstract, the boundary check on its GDS, the tap shares of the drop analysis, the densities and the timing with fill, and their fault cases |
| `make integration-report` | the ECO's edits, fill, densities before and after, timing tables and the worst paths of the sign-off run |
| `make signoff-1.0` | the flow to GDS, the whole sign-off run of release 1.0, then the project's checks and their fault cases |
| `make eco-final`, `eco-views`, `eco-views-commit`, `eco-image` | the functional ECO on the release 1.0 database, its views (views/1.1), and its picture with the new cells marked |
| `make eco-bench`, `eco-bench-8`, `eco-equivalence` | the patched bench, the eight-tenant refill map, and the equivalence proof of the ECO's netlist against the patched RTL |
| `make eco-checks`, `eco-check-faults` | the project's checks on the ECO database, the reset path check among them, and their fault cases |
| `make four-state-bench`, `eco-four-state-bench` | the sign-off bench's twelve runs in the four-state simulator, with every contract word written before the first map, on release 1.0 and on the patched copy; `BENCH_PRESET=` leaves the words unwritten, as sign-off's runs do |
| `make review-maps`, `eco-review-maps` | the maps of review cases W1 and W4 on release 1.0 and on the release 1.1 copy; both fail on both releases and are not part of `make ci` |
| `make eco-mutant-proofs`, `eco-mutant-proofs-fault` | the mutant equivalence proofs and their fault cases on the patched RTL |
| `make views` | the hand-off views from the routed database (below) |
| `make views-commit` | copies the built LEF and Liberty files into views/ |
| `make check-views`, `make check-views-fault` | the views against the final DEF and flat timing, and the check on a moved pin and a changed arc |
| `make eco` | the ECO stage on the routed database: repair on the extracted wires and incremental routing, with a report of what changed |
| `make timing-correlation`, `make extraction-fit` | the flow's slack against a sign-off run on the same layout, and the extraction's layer scales fitted again |
| `make power-report` | the tables of the power integrity note from a sign-off run |
| `make mutant-proofs`, `make mutant-proofs-fault` | equivalence proofs of surviving mutants, and each proof harness on a mutation that must give a counterexample |
| `make gate-watch`, `make gate-watch-fault` | every bench run with a watch on each clock gate cell, which fails on a gated edge between a map's end and the next `frame_sync`, and the same on RTL whose walk gates are always enabled |
| `make route-image`, `supply-image`, `congestion-image` | pictures of the routed layout, of its supply straps, and of global routing's overflow |

## Hand-off views

`make views` writes the views that the chip reads from the routed database, into build/views
beside the final GDS and netlist of `make final`:

| View | File | Committed |
|---|---|---|
| Abstract | `kolyma_dba.lef` | views/ |
| Timing models, mode func | `kolyma_dba_slow.lib`, `_typical.lib`, `_fast.lib` | views/ |
| Parasitics, the flow's own extraction | `kolyma_dba_slow.spef`, `_typical.spef`, `_fast.spef` | no |
| Constraints as the chip reads them | `kolyma_dba_func.sdc`, `_shift.sdc`, `_mbist.sdc` | no |

The abstract has the die as its outline and every signal pin at its DEF place and layer. Its
supply pins are the six taps a rail on TopMetal2 that sign-off feeds, and every layer from
Metal1 to TopMetal2 is obstructed over the die, with the taps cut out on TopMetal2.

Each timing model is written in a session of its own, with only its corner's cell and SRAM
libraries and its corner's extraction loaded, from the func SDC less its set_driving_cell
lines. Three points matter to the chip:

- The clock pins' min and max clock tree paths carry the mean early and late arrival at the
  block's registers, which is where the port budgets count from. The model writer gives the
  least and greatest arrival over all sinks, SRAMs included, so flow/timing_model.py moves
  the tables onto the means.
- Every arc carries the block's 5% derates. The writer leaves them out of the clock-to-output
  delays, which are scaled to match, so the chip must not derate the block's cell again.
- The raw resets appear as recovery checks against their clocks. Their SDC bound
  (set_max_delay -ignore_clock_latency) is not in the models but stands in the chip SDC.

The chip SDCs keep the clocks, port delays, loads, drivers and the exceptions on ports and
clocks. Derates and the case analysis on the MBIST enable register are left out, so the func and
mbist files differ only in their header.

Each new routed database needs `make views views-commit` and a commit of views/. Sign-off's
rebuilt check then holds the committed views to the built ones, and `make check-views` holds
the built ones to the DEF and to flat timing at each corner.

## Tools

tools/README.rst names the team's tools and the step that each one runs. The project needs the machine's `signoff` command (version 1.6d) for sign-off, the team's
synthesis, layout, simulation and equivalence tools (tools/README.rst names them, with
versions and the step each runs), OpenROAD for pictures, Yosys and Verilator for the scan
shift check, SymbiYosys with Yices for the mutant proofs, and the IHP SG13G2 kit in `$PDK_ROOT`. The block is one flat level, so no flat
timing across a hierarchy is needed.

## Documents

- doc/plan.rst: the specification's plan, with floorplan and clocking
- doc/interface.rst: ports, registers, formats and the outcome of every collision
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/integration.rst: what the chip needs from the block: pins, clock, budgets, supply, resets, test and views
- doc/power_integrity.rst: power, static drop, electromigration and taps, with what was not checked
