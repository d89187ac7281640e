Spine throats and the first detailed route
==========================================

Two changes followed run 03. Soft blockages keep cells out of the spine beside each inner macro
row, where every wire between the middle band and a quarter has to pass, and the second repair
round after global routing now repairs design rules and setup as well as hold. Run 04a took the
same netlist as run 03 to global routing. Run 04b took a new netlist through detailed routing
and wrote the final DEF, GDS and netlist (``make route final``). It was synthesized from the RTL
of commit e1c0432 (the map builder builds the next map while the last one streams) with a
change to the tenant context that was not yet committed. Slacks are at the slow corner and
hold at the fast corner. Run 04b's routed figures come from the flow's own extraction.

.. image:: 04_spine_throats.png
   :width: 100%

The picture is run 04a after placement. The hatched spine throats hold no cells.

Results
-------

==============================  ==================  ==================  ==================
Figure                          Run 03              Run 04a             Run 04b
==============================  ==================  ==================  ==================
Cells after placement           102,449             100,669             101,932
Cells in the north throat       1,544               0                   0
Global route WNS / TNS (ns)     -1.01 / -7.51       +0.03 / 0           +0.11 / 0
Global route hold WNS (ns)      +0.07               +0.06               +0.07
Die over what routing can fill  2.1%, worst 147%    0.7%, worst 134%    0.9%, worst 132%
Routed WNS / TNS (ns)           not routed          not routed          +0.07 / 0
Routed hold WNS (ns)            not routed          not routed          +0.02
Router violations               not routed          not routed          0
Antenna violations              not routed          not routed          0
Cells after routing, no fill    not routed          not routed          109,100
Utilization after routing       not routed          not routed          62.0%
==============================  ==================  ==================  ==================

The worst spot moved from the middle of the north throat to its edges: to the 20 um gap between
tenant 3's macros in run 04a and to the east side of the throat in run 04b::

    [INFO GRT-9011] Tightest area (1612.8, 1324.8) (1641.6, 1353.6) um: 132% of what detailed
    routing can fill; 0.9% of the die is above 100%.
    [INFO GRT-9010] 5904 gcell edges exceed the adjusted capacity by 12180 tracks; all have
    free tracks.

The detailed router closed the rest. It started at 6,520 violations and reached none in its
seventh iteration, and its own antenna repair left no violation (377 nets found on the global
routes, cured with 383 jumpers and 4 diodes). Detailed routing took 21 s on eight threads.

Sign-off on run 04b
-------------------

``signoff run signoff/kolyma_dba.toml --only slack,electrical`` on the final DEF failed both
groups::

    fail setup/func/slow_1p08V_125C: -0.23766 ns (at least 0), u_config.table_hot[2]$_DFFE_PP0P_/Q
      to u_config.result[6]$_DFFE_PP0P_/D; 6 of 35219 endpoints miss, by 0.5386 ns in all
    fail hold/func/fast_1p32V_m40C: -0.011996 ns (at least 0), u_ingest.entries[6][0][3]$_DFFE_PP0P_/Q
      to u_ctx_gen[6].u_ctx.u_rpt_ram.u_macro/A_DIN[3]; 1 of 35017 endpoints miss
    fail removal/shift/slow_1p08V_125C: -0.91196 ns (at least 0), ring_rst_n to
      u_ring_reset_sync.release_stage[0]$_DFF_PN0_/RESET_B; 55 of 15846 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.90864 ns (at least 0), ring_in[2] to u_ring.in_byte[2]$_DFF_PP0_/D
    fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_ctx_gen[1].u_ctx.candidate[3]$_DFFE_PP0P_/Q
      358.5 fF (at most 300)

- The setup miss is the configuration read again. The one-hot table select leaves
  ``u_config``, selects a tenant's 64-bit read data next to that tenant and comes back to
  ``u_config.result`` in the same cycle. Its nets were buffered with ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` up to 0.32 pF and slews of 1.0 to 1.4 ns, which the flow's extraction read
  0.3 ns more kindly than sign-off's.
- The capacitance misses are flop outputs driving long nets, 14 of them within 20% of the
  300 fF limit on the flow's own estimate.
- The shift misses come from the flow SDC. In ``shift`` the ring ports and ``ring_rst_n`` are
  timed against ``clk`` through the ring clock mux, whose branch arrives about 0.9 ns after the
  mean of ``clk``. The flow SDC times the ring ports against ``ring_clk`` and takes the hold
  check off the raw resets, so repair never saw these paths.
- The hold miss into an SRAM data pin is 12 ps, with the flow's hold margin of 0.05 ns.

The fixes for run 05 are margins of 20% on slew and capacitance in every design repair, a setup
margin of 0.1 ns and a hold margin of 0.1 ns, and a flow SDC that also times the ring ports and
the raw resets against ``clk`` with their hold checks.

Not done or not checked
-----------------------

- Run 04b's netlist is not run 04a's, so the change of overflow between them is not from the
  flow alone.
- The configuration read path is left to the RTL. A register on the selected data next to
  each tenant, or a read bus shared by a quarter, would take it off the one-cycle path.
- No DRC or LVS deck was run on the GDS.
