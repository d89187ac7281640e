Runs
====

One row for each run that decided something. Slacks are at the slow corner in mode func with
the flow SDC; hold at the fast corner. Figures before detailed routing are estimates from
placement or global-route parasitics.

=====  ========================  =========  =============  ==========  =========  ===========  =========  ===========  ==============================
Run    Stage reached             TENANTS    WNS / TNS ns   Hold ns     Overflow   Router DRC   Cells      Util.        Record
=====  ========================  =========  =============  ==========  =========  ===========  =========  ===========  ==============================
01     synthesis (count)         7, 8, 9    not timed      not timed   n/a        n/a          88,345     n/a          01_first_count.rst
02a    global route              8          -0.24 / -3.7   not run     13% die    not run      115,491    64.5%        02_trial_layout.rst
02b    global route, regions     8          -0.09 / -0.09  not run     none       not run      124,303    64.1%        02_trial_layout.rst
02c    global route              7          -0.27 / -0.40  +0.07       none       not run      108,218    59%          02_trial_layout.rst
03     global route              7          -1.01 / -7.51  +0.07       2.1% die   not run      102,449    62%          03_seven_tenants.rst
04a    global route              7          +0.03 / 0      +0.06       0.7% die   not run      100,669    62%          04_spine_throats.rst
04b    detailed route            7          -0.238 (s.o.)  -0.912 (s)  0.9% die   0            109,100    62.0%        04_spine_throats.rst
05a    detailed route            7          -0.244 (s.o.)  +0.041      0.9% die   7            n/c        62.5%        05_margins_and_grid.rst
05b    detailed route            7          -1.035 (s.o.)  +0.008      0.6% die   0            107,178    62.0%        05_margins_and_grid.rst
05c    detailed route            7          +0.079 (s.o.)  +0.071      0.6% die   0            107,593    62.0%        05_margins_and_grid.rst
06a    whole sign-off            7          +0.079 (s.o.)  +0.071      0.6% die   0 (8 DRC)    107,593    62.0%        06_first_full_signoff.rst
06b    whole sign-off            7          -0.020 (s.o.)  +0.047      not read   0            n/c        n/c          06_first_full_signoff.rst
06c    whole sign-off            7          -0.068 (s.o.)  +0.068      see note   0            109,048    61.0%        06_first_full_signoff.rst
07a    detailed route, ECO       7          +0.237         +0.075      585 tr.    0            n/c        62.6%        07_closure.rst
07b    slack, clocks, crossings  7          met (s.o.)     met (s.o.)  2,264 tr.  0            n/c        62%          07_closure.rst
07c    whole sign-off            7          +0.213 (s.o.)  +0.050      1,980 tr.  0            108,188    62.6%        07_closure.rst
08a    detailed route, ECO       7          +0.160         +0.074      1,789 tr.  0            n/c        n/c          08_release.rst
08b    whole sign-off            7          +0.206 (s.o.)  +0.074      1,789 tr.  0            110,204    62.8%        08_release.rst
08c    release run               7          +0.206 (s.o.)  +0.074      1,789 tr.  0            110,204    62.8%        08_release.rst
09b    whole sign-off, ECO       7          met (s.o.)     met (s.o.)  n/a        0            n/c        62.7%        09_eco.rst
09c    whole sign-off, ECO       7          +0.205 (s.o.)  +0.074      n/a        0            n/c        62.7%        09_eco.rst
09d    ECO, partial sign-off     7          +0.145         +0.074      n/a        0            n/c        n/c          09_eco.rst
09e    whole sign-off, ECO       7          +0.140 (s.o.)  +0.074      n/a        0            n/c        62.9%        09_eco.rst
09f    release run, ECO          7          +0.140 (s.o.)  +0.074      n/a        0            n/c        62.9%        09_eco.rst
10     bench maps, four states   7, 8       not timed      not timed   n/a        n/a          n/a        n/a          10_bench_maps.rst
11     bench, mutants            7          n/a            n/a         n/a        n/a          n/a        n/a          11_survivors.rst
12     fill, 1.1 layout          7          +0.125 (flow)  +0.074      n/a        0            n/c        n/c          12_fill.rst
13a    whole sign-off, 1.2       7          +0.140 (s.o.)  +0.074      n/a        0            n/c        62.9%        13_integration.rst
13b    release run, 1.2          7          +0.140 (s.o.)  +0.074      n/a        0            n/c        62.9%        13_integration.rst
14a    whole sign-off, 1.2       7          +0.140 (s.o.)  +0.074      n/a        0            n/c        62.9%        14_clean_signoff.rst
14b    release run, 1.2          7          +0.140 (s.o.)  +0.074      n/a        0            n/c        62.9%        14_clean_signoff.rst
15     mutant proof              7          n/a            n/a         n/a        n/a          n/a        n/a          15_fifo_proof.rst
16a    detailed route, 1.3 ECO   7          -3.209         +0.074      n/a        n/c          n/c        n/c          16_refill_rule.rst
16b    detailed route, 1.3 ECO   7          -0.943 / -169  +0.073      n/a        n/c          n/c        n/c          16_refill_rule.rst
16e    detailed route, 1.3 ECO   7          -0.64 / -27.8  +0.074      n/a        18 shorts    n/c        n/c          16_refill_rule.rst
16f    detailed route, 1.3 ECO   7          -0.13 / -0.27  +0.059      n/a        0            n/c        n/c          16_refill_rule.rst
16g    detailed route, 1.3 ECO   7          -0.15 / -1.04  +0.073      n/a        0            n/c        n/c          16_refill_rule.rst
16h    detailed route, 1.3 ECO   7          -0.48 / -4.75  +0.074      n/a        0            n/c        n/c          16_refill_rule.rst
16i    detailed route, 1.3 ECO   7          -0.65 / -10.7  +0.074      n/a        0            n/c        n/c          16_refill_rule.rst
17a    detailed route, 1.3 ECO   7          -0.53 / -18.1  +0.052      n/a        0            n/c        n/c          17_refill_eco.rst
17b    detailed route, 1.3 ECO   7          +0.104 / 0     +0.045      n/a        0            n/c        n/c          17_refill_eco.rst
17c    whole sign-off, 1.3       7          met (s.o.)     met (s.o.)  n/a        5 shorts     n/c        63.2%        17_refill_eco.rst
17d    whole sign-off, 1.3       7          +0.106 (s.o.)  +0.048      n/a        0            n/c        63.2%        17_refill_eco.rst
17e    release run, 1.3          7          +0.106 (s.o.)  +0.048      n/a        0            n/c        63.2%        17_refill_eco.rst
18a    detailed route, 1.4 ECO   7          -1.65 / -367   -0.078      n/a        0            n/c        n/c          18_fix_eco.rst
18b    detailed route, 1.4 ECO   7          -0.020 / -0.02 +0.045      n/a        0            n/c        n/c          18_fix_eco.rst
18c    whole sign-off, 1.4       7          -0.037 (s.o.)  met (s.o.)  n/a        0            n/c        n/c          18_fix_eco.rst
18d    detailed route, 1.4 ECO   7          -0.55 / -18.7  +0.043      n/a        0            n/c        n/c          18_fix_eco.rst
18e    detailed route, 1.4 ECO   7          -0.020 / -0.03 +0.044      n/a        0            n/c        n/c          18_fix_eco.rst
18f    detailed route, 1.4 ECO   7          +0.110 / 0     +0.044      n/a        0            n/c        n/c          18_fix_eco.rst
18g    slack, electrical, frozen 7          +0.057 (s.o.)  +0.046      n/a        n/a          n/c        n/c          18_fix_eco.rst
18h    whole sign-off, 1.4       7          +0.057 (s.o.)  +0.046      n/a        0            114,356    63.65%       18_fix_eco.rst
18i    release run, 1.4          7          +0.057 (s.o.)  +0.046      n/a        0            114,356    63.65%       18_fix_eco.rst
18j    mutants, 1.4 bench        7          n/a            n/a         n/a        n/a          n/a        n/a          18_fix_eco.rst
18k    release run, 1.4          7          +0.057 (s.o.)  +0.046      n/a        0            114,356    63.65%       18_fix_eco.rst
19a    detailed route, 1.5 ECO   7          -0.270 / -0.95 +0.044      n/a        0            n/c        n/c          19_idle_eco.rst
19b    detailed route, 1.5 ECO   7          +0.104 / 0     +0.042      n/a        0            n/c        n/c          19_idle_eco.rst
19c    detailed route, 1.5 ECO   7          +0.103 / 0     +0.042      n/a        0            n/c        n/c          19_idle_eco.rst
19d    slack, electrical, 1.5    7          +0.052 (s.o.)  +0.045      n/a        n/a          n/c        n/c          19_idle_eco.rst
19e    whole sign-off, 1.5       7          +0.052 (s.o.)  +0.045      n/a        0            114,434    63.68%       19_idle_eco.rst
19f    bench record, 1.5 bench   7          n/a            n/a         n/a        n/a          n/a        n/a          19_idle_eco.rst
19g    release run, 1.5          7          +0.052 (s.o.)  +0.045      n/a        0            114,434    63.68%       19_idle_eco.rst
=====  ========================  =========  =============  ==========  =========  ===========  =========  ===========  ==============================

Commits: run 01 at 51732b6 (RTL) with 7911172 for the choice; runs 02a to 02c on the flow up to
df21480 (run 02c); runs 03 to 05c on the flow up to 472f84e, with the RTL of c8ac8ef for 05c.
"s.o." marks a slack from the sign-off command's slack group on the routed layout, "(s)" a hold
miss in mode shift; the other slacks are the flow's own. Overflow is the share of the die that
global routing puts above what detailed routing can fill; no gcell edge was over its real
tracks from run 02b on.

Runs 06a to 06c are whole runs of the sign-off command: 06a on the layout of run 05c, 06b on
the flow and RTL of 761cca6 and bd1b11b, 06c on the frozen RTL of a2e9765 with the flow of the
same commit. "(8 DRC)" marks the DRC misses that the command found where the router saw none.
In run 06c global routing ended with 10,624 tracks over the adjusted capacity on 5,893 gcell
edges, a figure not comparable with the die shares above. Run 06c's utilization is that of the
placed core, as the utilization check reads it.

Runs 07a to 07c: 07a on the flow of 2639214 with the RTL of 684910e, 07b on the flow and RTL
of 2ed0ec0 (its whole run was stopped after crossings failed, with slack and clocks passed),
07c from a clean checkout of 1eb4dad by ``make signoff RECORD=--record``. From run 07a the
overflow is in tracks over the derived capacity, "tr." (see the plan's Routing capacity), and
07a's slacks are the flow's own after the ECO stage, with the extraction of that time.

Runs 08a to 08c: 08a is the flow alone on the floorplan of 7b7f913 in a working copy, with the
flow's own slacks after the ECO stage. 08b is ``make signoff RECORD=--record`` from a clean
checkout of 7b7f913, and 08c the release run (``signoff run --release``) on 08b's results,
which is release 1.0.

Runs 09b to 09d are the functional ECO of release 1.1 on the routed database of release 1.0,
which keeps that database's cells and global routing, so no overflow is given. 09b and 09c are
``make signoff`` from clean checkouts of 68fec1b and fa11d1a. 09b failed mutants (25 of 30),
09c failed equiv, and every other check of both passed. 09d is the ECO that copies every gate
of a cone, in a working copy, with the flow's own slacks after the ECO stage and the partial
sign-off run named in its record. 09e is ``make signoff RECORD=--record`` from a clean checkout
of f4a3afc, the final ECO with its new flops on the scan chains, and passed. 09f is the release
run of release 1.1 (``signoff run --release``) in a clean clone built at 1047070, passed at
c3672d2.

Run 11 changes no RTL or layout. It adds the project's gate watch for the walk clock gate
mutant, runs sign-off's bench and mutant groups on release 1.0, and records the proof
attempts on the response FIFO pointer.

Runs 13a and 13b are the integration ECO of release 1.2 on the release 1.1 database. 13a is
``make signoff RECORD=--record`` from a clean checkout of 2896fde, whose sign-off failed frozen
only for a start file that make did not build, and 13b the release run on 13a's results in a
clone of 085fe4c, which is release 1.2. Run 12's slack is the flow's own, with the fill.

Runs 14a and 14b repeat release 1.2 from a clean checkout of 4d61ed3. 14a is ``make signoff
RECORD=--record``, which passed with its project checks, and 14b the release run on 14a's
results.

Run 15 changes no RTL or layout. It finishes the proofs of the response FIFO pointer mutant,
with the harnesses of 83ba692 run by ``make mutant-proofs``.

Runs 16a to 16i are attempts at the release 1.3 ECO on the release 1.2 database, with the
flow's own extraction. None was signed off, the netlists of 16f to 16i failed the equivalence
check, and 16c and 16d were stopped before routing.

Runs 17a and 17b are the release 1.3 ECO with the plan written from the RTL patch
(eco/refill_plan.py), with the flow's own extraction: 17a with the plan of the working tree
before c0d0e01, routed for timing only, and 17b with the plan of c0d0e01, whose routed netlist
the equivalence check proves equal to the patched RTL. 17c is ``make signoff RECORD=--record``
in a clean clone of fb84001, stopped after its routing check found five shorts of fill against
moved wires (sign-off's, not the router's) and the kernel killed it for memory; 17d the same in
a clean clone of b34148d, which passed, and 17e the release run on 17d's results.

Runs 18a and 18b are the release 1.4 ECO on the rebuilt release 1.3 database, with the flow's
own extraction. 18a used the plan of fea8c7b, whose copied cells stood at one place each and
missed setup by 1.65 ns, and 18b the plan of 9b83ed2, which places them among their
connections and misses setup by 20 ps on one endpoint. Run 18c is the sign-off run of 18b's
database (``signoff run signoff/kolyma_dba_fix.toml -j 12 --record``) in the working tree of
071808d.

Runs 18d to 18f are the release 1.4 ECO with the port terms one gate behind the start's own
nets (eco/fix_plan.py of 8349d90), in the working tree, with the flow's own extraction: 18d
the best of four choices of those nets by order and depth, 18e with the nets chosen by the
start's routed arrival, and 18f the same plan with the ECO stage's settings of 8349d90. Run
18g is ``signoff run signoff/kolyma_dba_fix.toml --only slack,electrical,frozen,clocks,placement
-j 12`` on 18f's database.

Run 18h is ``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` in a clean clone of
8349d90 pulled to 943b892, which commits the views that its first sign-off found stale; it
passed with its project checks. Run 18i is the release run on 18h's results at f8b568d, run
18j sign-off's mutant check on the bench of 4ef52c3 in the working tree, and run 18k the
release run on 18h's results at 4ef52c3.

Runs 19a to 19c are the release 1.5 ECO in the working tree, with the flow's own extraction:
19a with the wait count written as one sum in the RTL, 19b with the late terms selecting among
counts formed from registers and a plan that the proof found not equal, and 19c the same layout
with the plan of c18de19, which was proved. Run 19d is ``signoff run
signoff/kolyma_dba_idle.toml --only slack,electrical -j 6`` on 19c's database. Run 19e is ``make
signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` in a clean clone of 5e3b994, which passed
with its project checks; its 1.5 final DEF and netlist equal 19c's. Run 19f is ``signoff run
--only lock,design,bench --record`` on the bench of b3125b7 in the working tree, and run 19g the
release run on 19e's results at 1e631d1.

