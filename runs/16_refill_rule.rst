Run 16: release 1.3 refill rule and the first ECO attempts
==========================================================

The ECO that these attempts left open was closed in run 17 (runs/17_refill_eco.rst) with a plan
written from the RTL patch; the figures below are those of run 16.

Release 1.3 is to close review cases W1, W2 and W4 (burst continuation) by a functional ECO on
the routed and filled release 1.2 database. Run 16 covers the rule, its review and bench, the
ECO stage, and six ECO attempts on the real change. None of the attempts reached a routed
database with positive setup slack, so no sign-off run of release 1.3 was made, and release
1.2 stays the signed-off release.

The rule
--------

The new rule is in *Kolyma-DBA plan*, "Overhead stage" and "Map-cycle budget", and in
eco/refill_rtl.patch on top of the release 1.1 copy:

- Each lookup of a run earns one wait cycle, up to four in hand, and each held cycle spends
  one. A tenant holds no more after its first rejection in the map.
- A walk stopped for credits or tags reads on while its follow-on level is undecided, in
  cycles where no report word and no ring request waits for the table ports.
- The level drops while deficit write-backs hold a walk with nothing in flight.

The rule was found in trial copies of the RTL with the review maps, from traces of the hold
decisions: the W2 waste came from a walk that had stopped before the index that decides the
level, the W4 splits from the single four-cycle allowance of a run, and most of the W1 excess
from holds behind deficit write-backs. The plan text was then written and reviewed as cases
Y1 to Y9 (*Kolyma-DBA design review*).

Bench figures
-------------

``make refill-bench`` (sign-off's bench on the patched copy, 17 of 17 items passed) and ``make
refill-review-maps``, at 04d50f4. Release 1.1 figures are the same bench run on the release 1.1
RTL in the project's simulator.

=====================================================  ===============  ===============
Figure                                                 Release 1.1      Release 1.3
=====================================================  ===============  ===============
W1, 7 tenants, cycles at BURST_LIMIT 4 / 16            1,833 / 1,926    1,863 / 1,949
W1, 8 tenants (review map), cycles at 4 / 16           2,096 / 2,226    2,096 / 2,202
W2, cycles at BURST_LIMIT 4 / 8                        627 / 845        609 / 609
W4, bursts, one idle index after the 5th, 6th, 7th     111, 111, 111    56, 56, 56
W4, bursts, three idle indices after the 4th           105              56
Refill map, cycles at BURST_LIMIT 4 / 8                1,828 / 1,828    1,829 / 1,828
Worst case for the waits (511 candidates, no reject)   899              972
Workload ``map_cycles``                                1,844            1,844
=====================================================  ===============  ===============

The W1 review map at eight tenants misses its bar at 5.06% (2,202 against 2,096 cycles) after
three attempts on its cause: earned waits alone gave 7.5%, a stop after the tenant's first
rejection 6.6%, and the level drop behind write-backs 5.06%. The rest is 64 holds that keep the
first run of each tenant whole before its slice runs out, and a tail of about 33 cycles in which
the last tenant's walk finishes alone (case Y3). At seven tenants, in sign-off's bench, W1 is
inside the bar (4.62%).

Sign-off's mutant check on the patched copy scored 26 of 30 and 16 of 20, before the read-ahead
was made to yield. Of 38 hand mutants of the changed logic, 23 fail a sign-off bench run, 10 are
caught only by the refill watch (``make refill-watch``, which binds into the block), and five
survive: three that give the same waits in every run, the level drop without its write-back
term (C07, which differs only one cycle after a group of write-backs), and, since the read-ahead
yields the ports, a walk that always reads ahead (C02, which then only adds reads while both
table ports are idle).

The ECO attempts
----------------

The ECO stage (eco/refill.mk, eco/refill_eco.tcl and eco/refill_fill.tcl) plans the changed cones
with eco/functional_eco.py against the release 1.2 netlist, places the new cells in free sites
with every start cell held, routes, repairs, puts back the saved fill that keeps its space and
fills the emptied windows again. On a small trial patch it added 222 cells, moved no start cell
and passed sign-off's frozen, timing, power, ir and rebuilt checks. The real change is larger,
because the read-ahead changes the walk's issue logic in all seven contexts.

=======  ===========================================  =========  ===========  ======================
Attempt  Plan                                         New cells  Start moved  Setup, routed (flow)
=======  ===========================================  =========  ===========  ======================
A        cones copied down to registers               3,243      576          -3.209 ns
B        unchanged gates taken from the start         412        40           -0.943 ns
C        as B, within 40 um of the reader             1,704 (p)  not placed   not routed
D        as B, within 150 um                          1,081 (p)  not routed   -0.699 ns (placement)
E        D, with the read-ahead yielding the ports    2,166      180          -0.629 ns
F        E, within 400 um                             635        160          -0.130 ns
G        F, with 64 care bits at least                622        162          -0.154 ns
H        G, with only the needed loads moved          498        61           -0.483 ns
I        G, with biased signatures                    446        66           -0.653 ns
=======  ===========================================  =========  ===========  ======================

(p) planned cells, before repair buffers. Setup is the flow's own extraction after up to three
rounds of post-route repair on the new cells.

- A: the refill wait count's new next-state logic was copied from the new netlist down to the
  candidate buffers, 17 gates at their synthesized sizes, and placed across 100 um. The path
  from ``read_slot`` to ``refill_wait`` took 10.4 ns.
- B: a new net was taken from a start gate far across the die. A 1.1 ECO gate drove it with
  0.174 pF and 2.07 ns, on the path from ``ring_select`` through the walk issue to
  ``rpt_ready``.
- D: the walk issue feeds the report port's take, and so the ingest's queues and ``rpt_ready``.
  The read-ahead was therefore made a term of its own that takes the ports only when no report
  word and no ring request waits, which leaves the report and ring takes with their release 1.2
  logic (275 changed endpoints where there had been 2,207).
- E: routing left 18 shorts, which the extraction refused, and the rounds of post-route repair
  went from -6.33 ns to -0.63 ns.
- F: the worst path runs from ``alloc_pointer`` through three new gates that rebuild the old walk
  issue for the report take, to ``rpt_ready`` (-0.130 ns, 13 endpoints, TNS -0.265 ns). The plan
  also rectified one tenant's ``candidate_follow`` with an arbiter queue bit whose signature
  matched on the few bits that the endpoint cared about, which cannot be right. ``make
  refill-equivalence`` proved the patched RTL equal to its synthesis, and stopped inconclusive
  on F's routed netlist, with ``candidate_follow`` of tenant 0 and contract address pins of
  tenant 6 differing. The planner now needs 64 care bits for a rectification
  (``--min-care``).
- G: the worst paths are the same as F's, to ``rpt_ready`` and ``u_config.result``
  (-0.154 ns, TNS -1.04 ns). Its routed netlist still differs from the synthesis at contract
  address pins of tenants 5 and 6. The read-ahead is a conjunction of six terms, so in the
  random signatures it is rarely true, the address pins care about few bits, and a net that is
  almost always 0 can match them. Gates taken from the start by signature have the same
  weakness.

The rectification search ran 45 minutes on attempt A. It now judges its candidates in worker
processes (``--jobs``) and took 7.5 minutes for the same plan, with the same plan file, and the
release 1.1 plan comes out byte for byte as before.

.. image:: 16_attempt_g.png

The picture (eco/eco_image.py on attempt G's final DEF) shows the 622 new cells in red, the 182
removed ones in blue, and the wires of new and rerouted nets in orange. The new cells sit in
the seven tenant contexts and at the overhead stage, but the 1,955 rerouted nets cover the die,
because a net whose pins change is routed again whole, reset and scan-enable trees among them.

What is open
------------

The next attempt needs the planner to judge its choices on more than random signatures: words
that make the read-ahead's terms true often (credits at zero with the level undecided), or a
proof of each rectification on its cone before it is taken. The paths to ``rpt_ready`` and the
ring's ``result`` go through rebuilt copies of the old walk issue, because a rectification moves
every load of its point. Attempt H moved only the loads that lead to the endpoints that a
rectification puts right (``--split-loads``). It left fewer cells and start moves, but the
shared start gates on the way to ``rpt_ready`` still had to move, a start register that took new
loads reached 1.36 ns from clock to output, and the netlist differed at SRAM enables, so the
flag is not used by ``make refill-final``.

Attempt I held the read-ahead's terms (level decided, credits, clear, walk end, write-back
slots, report queues and ring requests) near the values that make it true in half of each
signature (``--bias``). The plan then found 330 changed endpoints where G had found 275, which
shows that the earlier plans had missed changes, but its netlist still differs from the
synthesis at the wait count, ``candidate_follow`` and ``c1_valid``, and setup fell to
-0.653 ns. Signatures alone do not carry this change. The next attempt needs a proof of each
rectification on its cone before it is taken, or the whole cones of the changed registers
copied without gates taken by signature, as release 1.1 did, with the placement and repair
work that attempt A showed such copies need. A planner that prefers points near the changed
endpoints, and repair of the start nets that take new loads, would help the timing.


- A 1.3 ECO database with setup met, its equivalence proof, the regenerated frozen exceptions
  and views/1.3 (the committed views come from the trial patch), the whole sign-off with
  density, the project's checks, and the clean ``make signoff`` and release run.
- The W1 review map at eight tenants (5.06%), cases Y1, Y2, Y3, Y7 and Y9, W3, and the mutant
  survivors above.
