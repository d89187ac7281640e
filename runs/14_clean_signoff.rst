Run 14: release 1.2 from a clean checkout
=========================================

Run 13a's ``make signoff`` failed the frozen check because make had not built its start file,
and the release run 13b then judged run 13a's results in a clone of a later commit. Run 14
repeats the whole path from a clean checkout of 4d61ed3, which carries that fix and two new
project checks, and makes the release run on its results. No RTL, constraint, layout script or
sign-off configuration changed since release 1.2 (085fe4c).

Changes since run 13
--------------------

- The electromigration check has a fault case for the slanted segments that it judges since
  fba7637 (tests/cases/em_finger.def). A segment across a 10 um pad, a 4 um link and a 20 um
  strap on TopMetal2 is judged at the link. It passes at 84% of the bar with 15 mA, fails at
  112% with 20 mA, which it would not at the pad's width, and fails as not judged when it
  leaves the link.
- A tap share check (scripts/tap_share.py, ``make integration-tap-share``) closes review case
  X2. A feed point that misses its strap feeds nothing, and the drop analysis still finishes
  with the other taps taking its current. The check fails when a feed point lies on no strap
  of its net, or when a tap carries less than half an even share of its rail (8.3% with six
  taps). Its fault case has a tap at 5.3% of its rail and a feed point 0.01 um off its strap.

Runs
----

- Run 14a: ``make signoff THREADS=12 FLOW_THREADS=8 RECORD=--record`` in a clean clone of
  4d61ed3, with an empty build folder. The rebuild of release 1.0 and both ECOs took 21
  minutes, the sign-off 80 minutes (DRC 4,813 s with the kit's main, extra and density rules)
  and the project's checks and their fault cases 31 minutes. make ended with status 0.
- Run 14b: ``signoff run signoff/kolyma_dba_integration.toml --release -j 10`` on run 14a's
  results, in a clone of 4d61ed3 beside the lock folder, with its build folder linked to run
  14a's.

Run 14a's sign-off::

    PASS  frozen       7 of 7 items passed, 989 s
            note: placement: frozen.except allows 85 changes
    PASS  ir           2 of 2 items passed, 1213 s
    PASS  lvs          12 of 12 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 4813 s
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kolyma_dba-integration: 30 passed; not applicable: lock, levels, faults, record

The release run 14b passed every check in 2,034 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 616 s
            note: placement: frozen.except allows 85 changes
    PASS  drc          3 of 3 items passed, 1932 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS kolyma_dba-integration: 32 passed; not applicable: levels, faults

It compared the lock, the frozen release 1.1 layout with the 85 moved cells allowed, density,
and the 36 recorded figures. Release 1.2 is now commit 4d61ed3, where both runs passed.

The final DEF and netlist equal run 13a's byte for byte. The GDS differs only in the time
stamps of its library and of its 337 structures (the BGNLIB and BGNSTR records), as a record by
record comparison of the two files shows. The recorded figures equal the
committed runs/signoff.csv, so that file did not change. Every figure of run 13 therefore
stands: setup +0.140 ns and hold +0.074 ns, 161.69 mW, a drop of 7.73 mV (0.644%), skew 0.463 ns
and insertion 3.070 ns.

Project checks
--------------

Every check of ``make integration-checks`` passed, and each of the 19 fault cases of
``make integration-check-faults`` failed on its bad input. The new lines::

    TAP SHARE PASS
    ELECTROMIGRATION FAIL: 1 segments, vias or layers over the bar or not judged
    ELECTROMIGRATION: failed on the bad input, as it must
    TAP SHARE FAIL: 1 taps under the floor: VDD tap at 80.00 3.00 (5.3%)
    TAP SHARE: failed on the bad input, as it must

The tap shares of run 14a are 14.1 to 18.2% on VDD and 13.8 to 20.5% on VSS, against the floor
of 8.3%, as the power integrity note gives them for run 13a.

Left open
---------

Run 14 closes the clean ``make signoff`` of release 1.2, review case X2 and the missing fault
case of the electromigration check. Every other item that run 13 leaves open stands, review
case X7 among them.
