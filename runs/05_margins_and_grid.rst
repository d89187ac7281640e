Repair margins, shift constraints, the grid pitch and a routed repair
=====================================================================

Run 05a answered the sign-off findings of run 04b. It added margins of 20% on slew and
capacitance to every design repair, a setup margin of 0.1 ns and a hold margin of 0.1 ns, and a
flow SDC that also times the ring ports and raw resets against ``clk`` with their hold checks.
The spine throats lost their rows instead of carrying soft blockages, so that the grid drops no
via stacks there, and the TopMetal1 straps moved from 60 to 40 um apart for the rails'
electromigration. Run 05b kept all of that except the hold margin (back to 0.05 ns) and the
strap pitch (back to 60 um), for the reasons below. Run 05c kept run 05b's placement, clock
tree and global route, and added to the routing stage a repair on extracted wires with
sign-off's corner scaling. All three used one netlist, synthesized from the RTL of commit
c8ac8ef (the RTL of the final layout), and went through ``make route final``. Sign-off ran
``--only slack,electrical`` on each final DEF.

.. image:: 05_margins_and_grid.png
   :width: 100%

The picture shows the Metal5 wires of run 05b, which run 05c shares but for a few nets. The
throats beside the inner rows hold no cells.

Results
-------

==============================  ===============  ===============  ===============  ===============
Figure                          Run 04b          Run 05a          Run 05b          Run 05c
==============================  ===============  ===============  ===============  ===============
TopMetal1 pitch, hold margin    60 um, 0.05 ns   40 um, 0.1 ns    60 um, 0.05 ns   60 um, 0.05 ns
Cells after placement           101,932          101,477          101,891          101,891
Mean insertion / skew (ns)      3.017 / 0.295    3.061 / 0.323    3.065 / 0.347    3.065 / 0.347
Die over routing's fill         0.9% (132%)      0.9% (131%)      0.6% (129%)      0.6% (129%)
Routed WNS / TNS (ns)           +0.07 / 0        -0.21 / -1.39    -0.44 / -0.61    +0.11 / 0
Routed hold WNS (ns)            +0.02            +0.05            +0.01            +0.07
Router violations               0                7                0                0
Utilization after routing       62.0%            62.5%            62.0%            62.0%
Cells after routing, no fill    109,100          not counted      107,178          107,593
Sign-off setup, func (ns)       -0.238           -0.244           -1.035           +0.079
Sign-off hold (ns)              -0.912 (shift)   +0.041           +0.008           +0.071
Sign-off electrical             14 caps over     4 slews over     8 caps, 2 slews  all met
==============================  ===============  ===============  ===============  ===============

Routed slacks of runs 04b to 05b come from nominal extraction; run 05c reads the slow corner at
1.12 times and the fast corner at 0.88 times the extracted capacitance, as sign-off does.

What the changes did
--------------------

- The flow SDC change cleared every shift miss. Sign-off found no hold or removal miss in any
  mode on run 05a, against 55 removal and 10 hold misses in shift on run 04b.
- The capacitance margin cleared the 14 flop outputs over 300 fF.
- The hold margin of 0.1 ns cleared the SRAM data input, but it padded the new path from
  ``map_ready`` to the map builder's skid registers with 2.2 ns of delay cells. That path has
  4.2 ns after the 3.6 ns input budget, and sign-off then failed 64 of its endpoints::

      fail setup/func/slow_1p08V_125C: -0.24441 ns (at least 0), map_ready to
        u_map.skid[2][44]$_DFFE_PP0P_/D; 64 of 35275 endpoints miss, by 4.597 ns in all

  The same margin also left four MBIST collar ``bist_write`` inputs at 2.75 ns slew, over
  their 2.51 ns limit. Run 05b went back to 0.05 ns.
- With straps 40 um apart the router left seven violations on VSS beside the burst table::

      Violations left: 4 Cut Spacing on TopVia1, 2 Cut Short on TopVia1, 1 Metal Spacing on Metal5.
        4 at ( 1020.63 634.83 ) - ( 1022.13 634.93 ): pins or wires hemmed in by obstructions
        or supply wires

  The burst table's Metal5 straps run some 30 um east of the macro to the next TopMetal1
  strap, and at 40 um that strap also carries a rail stack, so the two TopVia1 arrays stand
  side by side. Run 05b went back to 60 um, where both earlier layouts routed clean. The
  rails' electromigration is left to sign-off's currents (see below).

The setup miss of run 05b is a configuration read path again, at -1.035 ns in sign-off::

    fail setup/func/slow_1p08V_125C: -1.0348 ns (at least 0), u_ctx_gen[5].u_ctx.table_rvalid$_DFF_PP0_/Q
      to u_config.result[9]$_DFFE_PP0P_/D; 4 of 35273 endpoints miss, by 1.961 ns in all
         2  255.7270    1.6007    1.1334    4.7747 ^ rebuffer4985/Y (sg13g2_inv_1)
         1  272.8765    1.7216    1.3659    8.7286 ^ rebuffer7047/X (sg13g2_buf_1)

Its two long nets were driven by the smallest cells with slews of 1.6 and 1.7 ns. Sign-off's
slow SPEF carries ``*C_UNIT 1.12 PF`` and its fast one 0.88, where the flow extracted at
nominal, and the repair margins of 20% had been judged on estimates before routing. Run 05c
therefore extracts after routing, reads a copy of the SPEF scaled as sign-off does for each
corner, repairs limits, setup and hold on it (49 buffers, 141 resized cells and 373 hold
buffers) and routes the changed nets again. Sign-off then passed both groups::

    PASS  electrical   28 of 28 items passed, 356 s
    PASS  slack        63 of 63 items passed, 358 s
    figures: period_ns=8 setup_slack_ns=0.078753 hold_slack_ns=0.070527

The configuration read path still sets the margin (``u_ctx_gen[4].u_ctx.u_rpt_ram.read_data[6]``
to ``u_config.result[6]``, +0.079 ns). Each tenant drives its table read data from registers
next to its SRAMs, and the configuration registers OR the seven buses into ``result`` in the
same cycle, so the path crosses the die and moves by tenths of a nanosecond between layouts.

Electromigration trials
-----------------------

Two trial analyses of run 03's placed DEF (not sign-off data) were run with the scripts'
electromigration check:

- With activity propagated from the inputs, rails in the map channel reached 12 times the bar
  and two-cut stacks 6 times. The cells there are XOR trees of the check code, each drawing
  0.11 to 0.14 mW, because the propagated toggle rate of an XOR sums those of its inputs.
- With every net toggling in 25% of the cycles (198 mW in all), the check passed. The worst
  rail segment, in the arbiter fence, was at 99.8% of the bar and the worst stack at 55%.

Not done or not checked
-----------------------

- No DRC or LVS deck, no IR drop and no electromigration on sign-off's own currents were run;
  the whole sign-off came later, from run 06a.
- Run 05a's cell count without fill was not taken before run 05b replaced its database.
- The configuration read path and the ``map_ready`` path are RTL questions and were not
  changed here.
- Run 05c's layout was not checked with the floorplan rules or the utilization script beyond
  its placement (rules pass) and its final DEF (62.0%, channels 67%, band 51%).
