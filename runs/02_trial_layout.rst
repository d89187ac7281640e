Trial layout to global routing
==============================

We took the complete RTL through the layout flow (``make route``) to global
routing, first at eight tenants and then at seven, once the first count had
set ``TENANTS``. Every run used the flow SDC, four threads and the slow and
fast corners, with parasitics estimated from placement or from the global
routes. Nothing was detail-routed or extracted, so every slack below is an
estimate.

Results at seven tenants
------------------------

============================  ==============  ==============  ==============
Figure                        Placement       Clock tree      Global route
============================  ==============  ==============  ==============
Cells (no macros)             101,687         not counted     108,218
Utilization                   57.2%           not counted     59%
Setup WNS / TNS (ns)          +0.41 / 0       +0.01 / 0       -0.27 / -0.40
Hold WNS (ns)                 -0.64 (ideal)   +0.05           +0.07
Gcell edges over tracks                                       0
============================  ==============  ==============  ==============

Synthesis gave 88,576 cells with 16,357 registers. The eight chains hold
2,038 or 2,039 flops each. The clock tree gives a mean insertion of 3.007 ns
and a skew of 0.388 ns at the slow corner over 15,805 clk registers, with one
root buffer added to reach the target::

    clk registers 15805, mean insertion 3.007 ns, skew 0.388 ns (slow corner), 1 trim buffers

The two endpoints that miss at global routing are in tenant 1's multiplier
(``c3_high_product``). The run before the last grid change, with the same
placement and tree, met at +0.02 ns: global routing and its repair move the
result by about 0.3 ns between runs. The floorplan rules pass on the placed
DEF, and the early sign-off run on it passes lock, sdc, exceptions and
constrained in all three modes.

Arbiter region over the burst table
-----------------------------------

The first placement at eight tenants missed by 0.91 ns in the merge
arbiter's loop. Its fence, sized from the arbiter's registers, came out
457 um square and covered a corner of the burst table, which sat at the
south spine mouth. The region is now sized first and the burst table placed
a channel west of it. The loop then missed by 0.24 ns. The floorplan rules
did not catch this, since they checked macros only against each other; a
rule for a region over a macro was added and failed on that database::

    FAIL arbiter_fence_clear: 1 macros under a fence u_overhead.u_burst_ram.u_macro

Logic across the macro rows
---------------------------

Global routing of that placement overflowed on 13% of the die, up to 914%
at the arbiter's west edge. A count of registers by region showed 1,057 of
tenant 4's registers in the middle band, although its SRAM pins face the
south channel. The macros block Metal1 to Metal4 and Metal5 runs east and
west, so a net from the band to the channel has no way across the row and
must go round through a spine. The placer does not see that.

Gates carry no module path after synthesis, so the floorplan now labels each
gate with the unit of its nearest registers and gives every cell a region
for the first global placement: the tenants of a quarter their channel, the
arbiter the core centre, and all other logic the middle band and spines.

Kept through repair and legalization, the regions moved cells by up to
1.3 mm and left 26 ns of negative slack, because repair buffers belong to no
region. The regions are therefore removed right after the first global
placement.

==========================  ================  ===================  ===================
Eight tenants               Free placement    Regions kept         Regions removed
==========================  ================  ===================  ===================
Placement WNS / TNS (ns)    -0.24 / -3.7      -26.5 / -3,402       -0.09 / -0.09
Largest legalizing move     not measured      1,288 um             95 um
Routing over capacity       13% of the die    not routed           none over tracks
==========================  ================  ===================  ===================

Floorplan rules seen to fail
----------------------------

- A DEF of the stand-in netlist with one report table turned from R0 to MX
  (``FS`` in the DEF) fails macro orientation and nothing else::

      FAIL macro_orientation: u_ctx_gen\[2\].u_ctx.u_rpt_ram.u_macro MX, pins at y 1905.12

- The arbiter region over the burst table, above.
- The chain-end rule failed two chains on the seven-tenant layout. The
  register named ended in a NAND4 whose input is called D, which the rule
  took for a flip-flop's; the rule now counts only flip-flop D pins, and the
  stitcher follows buffers and inverters when it looks for a register behind
  a chain's last flop.
- The utilization rule failed at eight tenants (64.1% against 62%) and passes
  at seven (57.2%).

Not done or not checked
-----------------------

- No detailed routing, extraction, DRC or sign-off timing; the flow stops at
  global routing.
- The SRAMs' read data pins carry a Liberty capacitance limit of 6.4e-14 in
  picofarads, which no net meets; repair reports 640 such pins and puts a
  buffer at each. Sign-off's electrical check will flag them unless they are
  listed as macro pins.
- Setup at global routing is within 0.3 ns of zero either way, before
  extraction; the arbiter's one-cycle loop, the configuration read path and
  the context multipliers hold the worst endpoints.
