First whole sign-off runs and RTL freeze
========================================

Run 06a was the first whole run of the sign-off command, on the routed layout of run 05c (flow
at 472f84e, RTL of c8ac8ef). Its misses led to three RTL changes and two flow changes, and run
06b repeated the whole run on the layout that followed (commit 761cca6, RTL of bd1b11b). Run
06c is the whole run on the frozen RTL (commit a2e9765), with the flow of commit a2e9765,
made by ``make final`` and ``signoff run signoff/kolyma_dba.toml --record``. Every run used
the flow at four or eight threads, and the sign-off command at eight to twelve cores.

.. image:: 06_first_full_signoff.png
   :width: 100%

The picture shows the Metal5 wires of run 06b. Run 06c differs only in the changed tenant and
arbiter logic.

Run 06a on the layout of run 05c
--------------------------------

- Gate simulation failed every bench run at its first check of ``scan_out``::

      fail final/test=workload: ... Assertion failed in kolyma_dba_tb.fail: scan_out 20 in
        functional use, expected 0

  The flow had wired each chain's last flop straight to ``scan_out``, while the interface
  states that ``scan_out`` is 0 in functional use. Power and IR drop could not run, because
  both take their activity from the workload run on the final netlist. The stitching now ends
  each chain on an AND gate with ``test_mode``.
- DRC found eight NW.b1 misses (P-well narrower than 1.8 um between two N-wells), one along
  each SRAM edge of the north quarters. There the row next to the SRAM is less than a row away
  and faces it with its N-well side. The floorplan now cuts such rows along each macro.
- The RTL check failed, partly because the RTL had changed while the run was going (the table
  read registers below). Run 06b showed the rest of the cause.

Run 06b
-------

This layout had the table read data registered next to each tenant's SRAMs and the burst table
(the configuration read path had set the setup margin of run 05c), the scan-out gate and the
well cut. DRC, LVS, gate simulation, power and IR drop passed. Three checks failed:

- Setup in func and mbist, by 0.020 ns on one endpoint::

      fail setup/func/slow_1p08V_125C: -0.02004 ns (at least 0), u_config.min_grant[2]$_DFFE_PP0P_/Q
        to u_ctx_gen[2].u_ctx.reoffer[34]$_DFFE_PP0P_/D; 1 of 36313 endpoints miss

  MIN_GRANT crosses the die to the re-offer compare of the far tenants. Each tenant now keeps
  a copy of it. A trial layout of that RTL (not recorded as a run) met setup by 0.031 ns and
  hold by 0.040 ns in sign-off's slack check.
- Crossings: the entry for paths into ``scan_out`` matched nothing once the gate held
  ``scan_out`` at 0 outside test mode, and was dropped.
- The RTL check::

      fail registers: 153 of 14924 registers' next states differ from the RTL:
        u_arbiter.reoffered[0], u_arbiter.reoffered[1], u_arbiter.reoffered[2],
        u_arbiter.reoffered[4], u_arbiter.reoffered[5] and 148 more

  Tenant 3 was missing from every list. Three one-bit flags of the arbiter were declared as
  unpacked arrays, and synthesis numbered their bits in reverse, so the check paired tenant t
  with tenant 6 - t. As packed vectors they keep their numbers, and the RTL check passed on a
  trial layout of that RTL.

Results
-------

==============================  ================  ================  ================
Figure                          Run 06a           Run 06b           Run 06c
==============================  ================  ================  ================
RTL                             c8ac8ef           bd1b11b           a2e9765
Sign-off verdict                FAIL              FAIL              FAIL
Checks failed                   gatesim, rtl,     rtl, crossings,   slack, clocks
                                drc, power and    slack
                                ir (not run)
Setup, all modes (ns)           +0.079            -0.020            -0.068
Hold, all modes (ns)            +0.071            +0.047            +0.068
DRC                             8 NW.b1           clean             clean
LVS                             clean             clean             clean
Power, workload (mW)            not run           183.9             184.8
IR drop, VDD / VSS              not run           0.58% / 0.57%     0.56% / 0.56%
Cell area, routed (mm2)         1.873             1.914             1.923
==============================  ================  ================  ================

Run 06c
-------

Gate simulation, power, IR drop, DRC, LVS, the RTL check and crossings passed on the frozen
RTL. The command's summary::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        17 of 17 items passed, 56 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  crossings    13 of 13 items passed, 210 s
    PASS  placement    3 of 3 items passed, 216 s
    PASS  coverage     7 of 7 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  antenna      1 of 1 items passed, 358 s
    PASS  electrical   28 of 28 items passed, 441 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  corners      15 of 15 items passed, 446 s
    FAIL  slack        61 of 63 items passed, 447 s
    PASS  grid         7 of 7 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 736 s
    PASS  constrained  26 of 26 items passed, 736 s
    FAIL  clocks       29 of 30 items passed, 736 s
    PASS  sdc          31 of 31 items passed, 737 s
    PASS  gatesim      24 of 24 items passed, 758 s
    PASS  macros       15 of 15 items passed, 782 s
    PASS  power        5 of 5 items passed, 811 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1217 s
    PASS  lvs          12 of 12 items passed, 1364 s
    PASS  rtl          7 of 7 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 4621 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kolyma_dba (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The pending list was written after this run, which is why its verdict reads FAIL. The list now
has a row for each item that failed. Two items of the command failed:

- Setup in func and mbist, on one endpoint::

      fail setup/func/slow_1p08V_125C: -0.068433 ns (at least 0), u_config.table_request[72]$_DFFE_PP0P_/Q
        to u_ctx_gen[2].u_ctx.u_rpt_ram.u_macro/A_WEN; 1 of 36537 endpoints miss

  The write bit of the table request reaches 15 SRAMs across the die. Repair drove it through
  a string of small inverters (``rebuffer2282`` is an ``inv_2`` driving 435 fF, with a
  1.37 ns edge), whose delay sign-off's extraction reads some 0.2 ns longer than the flow's
  own (the flow read +0.12 ns for its worst path). Run 06b, on the same request bus, had met
  this path, so the miss follows the buffering of each layout more than the logic.
- Port skew in shift::

      fail port_skew/shift/slow_1p08V_125C/clk: 1.3313 ns (at most 1.2),
        u_ring.holding[51]$_DFFE_PP0P_/CLK at 4.32, mean 2.989; 518 of 16949 port registers over

  In test mode the ring registers take ``clk`` through the ring clock mux, behind the tree
  that the flow builds for ``ring_clk``. Their arrival depends on where the root tree picks up
  the mux, and this layout put them 1.33 ns after the mean. Run 06b passed this check.

The project's own skew check read 0.652 ns against its 0.6 ns, with a mean insertion of
2.949 ns. The latest leaves are SRAM collar and report registers behind the SRAM rows. Clock
nets that cross a row of SRAMs cannot pass under it on Metal2 or Metal4, and the router takes
them round on Metal5: in a trial layout of this RTL one level-8 net took 1.8 mm of Metal5 for
loads within 200 um. The electromigration check passed, with the worst strap at 64% of its
bar (TopMetal2 beside a north feed point, 22% of the LEF limit).

All four misses stand in signoff/pending.

A trial after run 06c added ``set_max_transition 1.0`` to the flow SDC alone, so that repair
buffers long nets to sharper edges. It was not committed, and only the slack, clocks and
electrical checks ran on it:

==============================  ================  ================
Figure                          Run 06c           Trial
==============================  ================  ================
Setup, all modes (ns)           -0.068            +0.111
Hold, all modes (ns)            +0.068            +0.072
Port skew in shift              1.331 ns, over    met
Own skew check (ns)             0.652             0.909
Cells after routing, no fill    109,048           115,904
==============================  ================  ================

The edge bar cleared both misses of the command but added 6,900 buffers, and the skew of the
register tree grew, with its latest leaves again behind an SRAM row. The next steps are to keep
the tree's nets from crossing SRAM rows (the cause of the skew in both layouts), then to bring
in the edge bar for data nets alone.

RTL freeze
----------

RTL freeze is declared at commit a2e9765. The outline that the specification's 62% utilization
gives from the routed areas of run 06c, at 1.5:1:

=================================  ===================
Figure                             Value
=================================  ===================
Routed cell area (sign-off)        1.923 mm2
Macro area, 17 SRAMs               1.348 mm2
Cells and macros                   3.271 mm2
Core at 62%                        5.277 mm2
Core at 1.5:1                      2,813 x 1,876 um
Die (the core, with no margin)     2,813 x 1,876 um
Drawn core and die                 2,867.52 x 1,810.62 um (5.192 mm2, 1.58:1)
=================================  ===================

The drawn outline is 1.58:1, because the rows of four SRAMs set its width (see the plan's
Outline section). At that outline the same areas give 63.0% utilization.

Not run or not checked
----------------------

- DRC checked no density (the command's note), and the SRAMs are black boxes in DRC and LVS.
- The RTL check rests 228 of 54,735 compare points (map SRAM data inputs) on 20,000 random
  cycles, not on a proof.
- The global route's overflow was not split into adjusted and real capacity for this run.
