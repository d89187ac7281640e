Floorplan for seven tenants
===========================

We redrew the floorplan for ``TENANTS = 7`` and took the full RTL through synthesis, placement,
the clock tree and global routing (``make groute``, eight threads). Tenant 6, alone in the
southeast quarter, sits in the outer row at the south edge with its pins up, and the freed inner
row joins the east end of the middle band. The logic channels shrink from 400 to 352 um, so the
core is 2,867.52 x 1,810.62 um. Every figure below is an estimate from placement or global-route
parasitics, at the slow corner with the flow SDC.

.. image:: 03_seven_tenants.png
   :width: 100%

Results
-------

==============================  ===================  ===================
Figure                          Run 02c (old plan)   Run 03 (this run)
==============================  ===================  ===================
Core (um)                       2,867.52 x 1,905.12  2,867.52 x 1,810.62
Cells after placement           101,687              102,449
Utilization, placed / routed    57.2% / 59%          60.2% / 62%
Placement WNS (ns)              +0.41                +0.38
Mean insertion / skew (ns)      3.007 / 0.388        3.024 / 0.316
Global route WNS / TNS (ns)     -0.27 / -0.40        -1.01 / -7.51
Global route hold WNS (ns)      +0.07                +0.07
Die over what routing can fill  not measured         2.1%, worst 147%
==============================  ===================  ===================

The floorplan rules pass. The channel densities after placement are 63% for the three paired
channels and 32% for tenant 6 alone.

Overflow at the spine throats
-----------------------------

The router's verbose summary points at the north spine, just above the middle band::

    [INFO GRT-9011] Tightest area (1569.6, 1209.6) (1598.4, 1238.4) um: 147% of what detailed
    routing can fill; 2.1% of the die is above 100%.

Beside the inner macro rows every wire between the band and the quarters on that side must pass
the spine, the west channel or a 20 um pair gap, because the rows block Metal1 to Metal4 and
Metal5 runs east-west. A count on the placed DEF gives 1,262 signal nets across the north
inner row and 941 across the south one. The placer had also put 1,544 cells into the north
throat (245 of them configuration registers, most of the rest gates of the read data select)
and 1,303 into the south one, and their pins take Metal2 where the wires need it.

Lowering the Metal2 adjustment from 0.65 to 0.4 was tried on the same clock tree database. It
halved the overflow against the adjusted capacity, but the router's own measure grew to 2.6% of
the die at 148%, so the adjustment stays. The fix that followed is a soft blockage over each
throat (run 04).

Configuration read path
-----------------------

The setup miss at global routing is a configuration read::

    Startpoint: u_ctx_gen[0].u_ctx.ring_read_contract$_DFF_PP0_
    Endpoint: u_config.result[57]$_DFFE_PP0P_
         5    0.449    2.228    1.707    6.459 v _090717_/Y (sg13g2_nand2_2)
                                   -1.235   slack (VIOLATED)

The repair after global routing had reached -0.17 ns. Rerouting its nets lengthened this select
net to 0.45 pF, and the second incremental round repaired only hold, so the slew of 2.2 ns was
left. The second round now repairs design rules and setup as well as hold. The path crosses
from the northwest channel to the configuration registers, which take the 64-bit table read
data of each tenant separately (256 of the nets across the north row). A read bus shared by
the tenants of a quarter would halve that; this is an RTL question and was not changed here.

Not done or not checked
-----------------------

- No detailed routing, extraction or sign-off timing in this run.
- Before any repair the global routes put setup at -4.32 ns (TNS -63 ns); detours around the
  throats cost that much.
- Run 04a used the same RTL. The map builder changed in commit e1c0432 before run 04b, so
  that run has another netlist.
