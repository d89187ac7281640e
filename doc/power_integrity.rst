Kolyma-DBA power integrity
==========================

Kolyma-DBA is supplied over a grid of Metal1 rails, Metal5 straps over the SRAM rows, TopMetal1
straps at a 60 um pitch and TopMetal2 straps at a 49.85 um pitch, described in *Kolyma-DBA
plan*, "Power grid". Each rail is fed by six taps on the TopMetal2 edge straps, three on the
south edge and three on the north edge. This note gives the block's power, static drop and
supply electromigration on the workload, and the current at each tap.

Release 1.1 (run 09) adds about 2,000 cells to this layout in free space and changes no strap
or tap. Run 09e, the whole sign-off of the final ECO (``make signoff`` from a clean checkout of
f4a3afc), read 161.67 mW on the same workload window against 160.81 mW here. Its ir check
passed on both rails with a worst drop of 7.01 mV (0.584%) on VDD and 7.03 mV (0.586%) on VSS,
at the same two cells as below, and the project's electromigration check passed on its
currents. The tables below were not made again for release 1.1.

Release 1.2 (run 13) carries the taps to the die edges (*Kolyma-DBA plan*, "Edge straps and
taps"). The taps move by up to 77 um, and the inner net of each edge is fed through fingers, so
the current spreads differently near the taps. Run 13a, ``make signoff`` from a clean checkout
of 2896fde, read 161.69 mW and a worst drop of 7.73 mV on VDD and 7.72 mV on VSS (0.644%, 40%
of the limit), at the same two cells as in release 1.1, against 7.01 and 7.03 mV there. The
table gives its taps, from ``python3 scripts/power_integrity.py`` on that run.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 22 22 20

   * - Rail
     - Edge
     - Tap x (um)
     - Workload (mA)
     - 1.25 times (mA)
     - Share of the rail
   * - VDD
     - south
     - 485, 1,445, 2,405
     - 24.47, 21.88, 23.50
     - 30.59, 27.35, 29.38
     - 18.2, 16.2, 17.4%
   * - VDD
     - north
     - 485, 1,445, 2,405
     - 23.07, 18.99, 22.82
     - 28.84, 23.74, 28.53
     - 17.1, 14.1, 16.9%
   * - VSS
     - south
     - 425, 1,385, 2,345
     - 18.54, 19.54, 21.18
     - 23.18, 24.43, 26.47
     - 13.8, 14.5, 15.7%
   * - VSS
     - north
     - 425, 1,385, 2,345
     - 24.21, 23.67, 27.60
     - 30.26, 29.59, 34.50
     - 18.0, 17.6, 20.5%

Release 1.3 (run 17) adds about 1,000 cells and seven flops in free sites and changes no strap,
tap or finger. Run 17d, ``make signoff`` from a clean checkout of b34148d, read 162.78 mW on the
same workload window and a worst drop of 7.77 mV on VDD and 7.76 mV on VSS (0.65%), against
161.69 mW and 7.73 and 7.72 mV in run 13a. The project's tap share check on its drop analysis
read each tap current 0.12 to 0.20 mA above the table's, the largest 27.80 mA (20.5%)
at the north VSS tap at x 2,345 um, and its electromigration check passed. The tables at the
end of this note were not made again for release 1.3.

A feed point that misses its strap would feed nothing while the analysis still finishes, so
``make integration-tap-share`` fails when a feed point lies on no strap of its net or when a tap
carries less than half an even share of its rail (8.3%). Run 14a, ``make signoff`` from a clean
checkout of 4d61ed3, passed it with the shares above.

The south VDD taps and the north VSS taps are fingers. A finger's link carries its tap's whole
current, at most 34.50 mA at 1.25 times the workload in 10 um, which is 3.45 mA/um or 62% of the
TopMetal2 bar. The worst segment of each layer on the run's currents, at 1.25 times the
workload, against the bar of the electromigration check:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Layer
     - Place (um)
     - Density
     - Of the bar
   * - TopMetal2
     - VSS strap beside the north finger at 2,345, 2,350 to 2,365
     - 3.18 mA/um
     - 56.8%
   * - TopVia2
     - VDD array at 460, 1,807.60
     - 1.17 mA a cut
     - 33.4%
   * - TopMetal1
     - VSS strap at 1,410, 3 to 52.85
     - 1.28 mA/um
     - 24.4%
   * - TopVia1
     - VDD SRAM strap at 460, 1,780.84
     - 0.30 mA a cut
     - 60.4%
   * - Metal5
     - VDD SRAM strap at 462 to 468, 1,780.84
     - 0.35 mA/um
     - 49.7%
   * - Metal4
     - VDD SRAM pin at 456.94, 1,774 to 1,781
     - 0.33 mA/um
     - 46.9%
   * - Metal1
     - VSS rail at 1,410, 907.20
     - 0.17 mA/um
     - 48.6%

Every strap and via stays under its bar. The figures near the taps rose against release 1.1
(TopVia1 60.4% against 40.5%, TopVia2 33.4% against 25.1%), as the review of the arrangement
expected (design review, case X5). The tables at the end of this note were not made again for
release 1.2.

The figures in the text and the tables at the end come from run 08b, the whole sign-off run made
by ``make signoff`` from a clean checkout of commit 7b7f913, which is release 1.0: the power and
ir checks of the sign-off command (version 1.6d) on its routed layout, and the project's
electromigration bar applied to the currents of that ir check. The release run judged the same
results again and read the same power and drop.

Analysis
--------

- Power is computed by the sign-off command in mode ``func`` at the typical corner (1.20 V,
  25 C), with the extracted parasitics of the layout and the SDC's loads and drivers.
- Activity comes from the gate-level run of the workload on the final netlist, counted over the
  window below. That run has no cell delays, so glitch power is not counted.
- The static drop of each rail is solved with ideal sources at the six taps of the rail
  (the ``[power]`` sources of the sign-off configuration), with the kit's layer and via
  resistances. It counts from the taps down to the cell pins.
- The electromigration bar is the one of the project's own check (``make electromigration``),
  and the worst lists are drawn with that check's code, so the two agree segment by segment.
  That check passes on the same currents.

Workload
--------

The peak workload is a full remap with every tenant re-offering and both map SRAMs active, as
*Kolyma-DBA plan*, "Electromigration", sets it. Its activity comes from the sustained testbench
run (``workload``) over its map window, which the bench reports as the figures
``workload_start_ns`` and ``workload_end_ns`` and which the ``[power]`` table names as
``from_ns`` and ``to_ns``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 08b, commit 7b7f913
   * - Window
     - 739,212 to 803,573 ns (64.361 us)
   * - Maps in the window
     - four maps of 1,791 or 1,792 candidates and 284 to 286 entries each, every one closed
       complete with a timeline of 24,500 words
   * - Pins annotated
     - 402,218 of 402,218 (100%, the check asks for 95%)
   * - Clocks
     - ``clk`` 8 ns, ``ring_clk`` 32 ns, ``tck`` 50 ns, as signed off in mode ``func``

The maps, candidates and entries are those that the bench run reports for the window. The
bench holds ``map_ready`` low at times (114 stall cycles over the run), so that the stream of one
map overlaps the building of the next and both map SRAMs are active, as case R12 of *Kolyma-DBA
design review* asks.

Power
-----

The block draws 160.8 mW on the workload in run 08b, and 201.0 mW at 1.25 times it. Internal
power is 133.4 mW of the total and switching power 27.4 mW. By kind, the sequential cells take
81.5 mW, the clock network 35.7 mW, the SRAMs 34.4 mW and the other logic 9.2 mW. Leakage is
0.03 mW at 25 C. Run 06c read 184.8 mW on its own layout. Rebuilt and read again, it differs
from run 08b almost wholly in the tenant contexts' report and contract SRAMs (53.0 against
34.4 mW), whose memory enable is high for 76% of the window in run 06c and 46% in run 08b. The
clock tree's power is the same in both (run 08 record in the runs folder).

The rail current is 134.0 mA on each rail at the workload (the sum of the tap currents, which
matches 160.8 mW at 1.20 V), and 167.5 mA at 1.25 times it. *Kolyma-DBA plan*,
"Electromigration", bounds the peak rail current near 320 mA.

Static drop
-----------

The specification allows 2% static drop on each rail at 1.25 times the peak power. The drop is
linear in current, so the locked limit is 1.6% at the workload's own power.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - Rail
     - Worst drop, workload
     - At 1.25 times
     - Of the 1.6% limit
     - Worst cell (um)
   * - VDD
     - 6.98 mV, 0.582%
     - 0.727%
     - 36%
     - ``rebuffer19734`` (1,450.19, 911.31)
   * - VSS
     - 7.00 mV, 0.583%
     - 0.729%
     - 36%
     - ``clock_trim_727497`` (1,451.28, 907.59)

Both worst cells sit at the core centre, in the middle band beside the clock root, about 900 um
from the nearest edge strap and so from the taps. The drop counts from the taps. The chip grid
above them needs its own share at chip level, which *Kolyma-DBA integration notes*, "IR drop
budget", discusses.

Electromigration
----------------

Straps and vias must stay under 70% of the technology LEF's DC limit after that limit is halved
for a 15-year life at a 125 C junction, which is 35% of ``DCCURRENTDENSITY``, with the currents
taken at 1.25 times the workload's:

#. Take the LEF's ``DCCURRENTDENSITY`` of the layer (Metal1 1 mA/um, Metal2 to Metal5 2 mA/um,
   TopMetal1 15 mA/um, TopMetal2 16 mA/um, Via1 to Via4 0.4 mA a cut, TopVia1 1.4 mA a cut,
   TopVia2 10 mA a cut).
#. Halve it for 15 years at 125 C.
#. Allow 70% of that. The bar is then 35% of the LEF value (0.35 mA/um on Metal1, 5.6 mA/um on
   TopMetal2, 3.5 mA a cut on TopVia2).
#. Multiply each segment's current from the ir check by 1.25, sum the currents of the grid
   resistors that one via stands for, and share them among its cuts.
#. Divide by the segment's width or the via's cuts and compare with the bar.

The cut layers take the same factor on the value that the LEF gives them. Supply segments
inside standard cells (Metal1 between a cell's own nodes) are counted but not judged, because
the kit has set the cells' own limits.

The worst segment of each layer, from the tables at the end (run 08b, commit 7b7f913):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Layer
     - VDD, of the bar
     - VSS, of the bar
     - Where
   * - Metal1
     - 44.8%
     - 47.8%
     - rail segments beside a stack, in the map channel at the east edge (VDD) and beside
       the clock root at the core centre (VSS)
   * - Via1 to Via3
     - 19.9%
     - 20.1%
     - stacks to the rails in the middle band, near the core centre
   * - Metal4
     - 32.7%
     - 36.8%
     - SRAM supply pins of the outer macro rows, near the taps at x 2,422.00
   * - Via4
     - 19.9%
     - 20.1%
     - stacks to the rails in the middle band, near the core centre
   * - Metal5
     - 42.6%
     - 36.8%
     - SRAM straps of the outer macro rows, within 25 um of the taps at x 2,422.00
   * - TopVia1
     - 39.3%
     - 40.2%
     - vias of those SRAM straps
   * - TopMetal1
     - 16.7%
     - 17.8%
     - a strap between its edge strap and the next TopMetal2 strap
   * - TopVia2
     - 23.8%
     - 25.0%
     - the via 8.00 um (VSS) or 18.00 um (VDD) east of the tap at x 2,422.00
   * - TopMetal2
     - 53.0%
     - 56.2%
     - the edge strap between that tap and that via

Every strap and via is under its bar. The highest share is 56.2% of the bar (the VSS edge strap
beside the north tap at x 2,422.00), where run 06c's check had read 64.0% on TopMetal2. Metal2 and Metal3 carry no supply
segment of their own. The stacks pass them as vias only.

Taps
----

Each tap sits on its 6 um TopMetal2 edge strap between two TopMetal1 straps of its net. The
strap carries the tap's current both ways to the TopVia2 arrays of those straps, each of nine
cuts, between 8.00 and 52.00 um away. In run 08b each tap delivers 20.3 to 24.8 mA at the
workload (15% to 19% of its rail), and at most 31.0 mA at 1.25 times it. The most loaded taps are
the north ones at x 2,422.00. The strap beside a tap carries at most
18.9 mA at 1.25 times the workload, against the 33.6 mA that a 6 um TopMetal2 strap may carry.

*Kolyma-DBA integration notes*, "Supply", gives the taps as the chip sees them in the abstract.

Not checked
-----------

- Dynamic drop. The analysis is static, on the average current over the window. No vectorless
  or time-based drop analysis was run, and no decoupling capacitance was sized or counted.
- Signal electromigration. Only the VDD and VSS grids are judged. Clock and signal nets, and
  their average, RMS and peak currents, were not analysed.
- Supply segments inside standard cells (68,767 on VDD and 65,247 on VSS in run 08b), which
  are left to the kit's cell limits.
- Other corners. Power and drop are at the typical corner only. Leakage at 125 C, and the slow
  corner's drop, were not computed.
- Other workloads. The peak is taken as the functional remap. A memory BIST run, which runs all
  17 SRAMs at once on every ``clk`` cycle, and scan shift were not analysed for power or drop,
  so the 1.25 times margin is not shown to cover them.
- The factor of 1.25 is applied to the workload's average. No peak was measured.
- Glitch power, because the activity comes from a run without cell delays.
- The chip's side. The drop counts from ideal sources at the taps. The chip grid, the package
  and the joining of the chip's wires to the taps were not modelled, and nine of the twelve taps
  cannot be reached from outside the die as the abstract stands (*Kolyma-DBA integration notes*,
  "Supply").

Tables
------

The block below is the output of ``make power-report`` (scripts/power_integrity.py) for the
release run 08c on the results of run 08b, read at commit 7b7f913. Its figures equal run 08b's
line for line. To regenerate it from another sign-off run, run::

   make power-report EM_RUN=<run folder> EM_LAYOUT=<its routed DEF> POWER_LABEL="run <name>, commit <hash>"

and replace the block between the two comments with build/checks/power_integrity.txt. The
script fails with a message on a missing file or a line that it cannot read.

.. Generated by make power-report from build/checks/power_integrity.txt. Do not edit by hand.

::

   Power integrity of release run 08c (release 1.0), commit 7b7f913

   Sign-off 1.6d run in build/signoff/release (power pass, ir pass), layout
   build/flow/final/kolyma_dba.def

   Workload

   Mode  Bench run      From (ns)  To (ns)  Length (us)                Pins annotated
   ----  -------------  ---------  -------  -----------  ----------------------------
   func  test=workload    739,212  803,573       64.361  402,218 of 402,218 (100.00%)

   Power (mW), at the workload and at 1.25 times it

   Part           Workload   1.25x
   -------------  --------  ------
   internal         133.35  166.69
   switching         27.43   34.29
   leakage            0.03    0.03
   clock             35.70   44.62
   sequential        81.49  101.86
   combinational      9.18   11.47
   macro             34.44   43.05
   total            160.81  201.01
   Internal, switching and leakage add up to the total. Clock, sequential, combinational and macro
   split it again.

   Static drop, supply 1.20 V, counted from the taps

   Rail  Worst (mV)  Workload (%)  Limit (%)  1.25x (%)  Spec (%)  Of limit  Worst cell (um)
   ----  ----------  ------------  ---------  ---------  --------  --------  -----------------------------------
   VDD         6.98         0.582       1.60      0.727      2.00       36%  rebuffer19734 (1450.19, 911.31)
   VSS         7.00         0.583       1.60      0.729      2.00       36%  clock_trim_727497 (1451.28, 907.59)
   The locked limit is 1.6% at the workload, the specification's 2.0% at 1.25 times the peak scaled
   down by 1.25, since the drop is linear in current.

   Electromigration bar, layer by layer

   Layer      Unit    LEF DC limit  x 0.5, 15 years  Share    Bar
   ---------  ------  ------------  ---------------  -----  -----
   Metal1     mA/um              1              0.5    70%  0.350
   Via1       mA/cut           0.4              0.2    70%  0.140
   Metal2     mA/um              2                1    70%  0.700
   Via2       mA/cut           0.4              0.2    70%  0.140
   Metal3     mA/um              2                1    70%  0.700
   Via3       mA/cut           0.4              0.2    70%  0.140
   Metal4     mA/um              2                1    70%  0.700
   Via4       mA/cut           0.4              0.2    70%  0.140
   Metal5     mA/um              2                1    70%  0.700
   TopVia1    mA/cut           1.4              0.7    70%  0.490
   TopMetal1  mA/um             15              7.5    70%  5.250
   TopVia2    mA/cut            10                5    70%  3.500
   TopMetal2  mA/um             16                8    70%  5.600
   The LEF's DCCURRENTDENSITY is halved for 15 years at a 125 C junction, and 70% of that is allowed,
   35% of the LEF value. Currents are taken at 1.25 times the workload's, the peak margin of the static
   drop.

   Worst straps and vias of VDD, 10 a layer

   Layer      Judged  Rank  Place (um)                             Size  Workload   1.25x  Density    Bar  Of bar
   ---------  ------  ----  ----------------------------------  -------  --------  ------  -------  -----  ------
   Metal1     494157     1  2812.86 865.62 to 2812.93 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         2  2812.60 865.62 to 2812.86 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         3  2808.35 865.62 to 2811.01 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         4  2808.09 865.62 to 2808.35 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         5  2805.47 865.62 to 2805.92 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         6  2805.21 865.62 to 2805.47 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         7  2803.02 865.62 to 2803.62 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         8  2802.76 865.62 to 2803.02 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         9  2798.22 865.62 to 2800.50 865.62    0.44 um     0.055   0.069    0.157  0.350   44.8%
                        10  2621.46 835.38 to 2621.91 835.38    0.44 um     0.054   0.068    0.154  0.350   44.0%
   Via1         8028     1  1480.00 910.98                       2 cuts     0.045   0.056    0.028  0.140   19.9%
                         2  2860.00 865.62                       2 cuts     0.041   0.051    0.026  0.140   18.3%
                         3  2800.00 865.62                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         4  2860.00 835.38                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  2800.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2860.00 850.50                       2 cuts     0.035   0.044    0.022  0.140   15.6%
                         7  2080.00 669.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         8  2860.00 858.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         9  2740.00 835.38                       2 cuts     0.033   0.041    0.021  0.140   14.7%
                        10  2860.00 895.86                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Via2         8028     1  1480.00 910.98                       2 cuts     0.045   0.056    0.028  0.140   19.9%
                         2  2860.00 865.62                       2 cuts     0.041   0.051    0.026  0.140   18.3%
                         3  2800.00 865.62                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         4  2860.00 835.38                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  2800.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2860.00 850.50                       2 cuts     0.035   0.044    0.022  0.140   15.6%
                         7  2080.00 669.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         8  2860.00 858.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         9  2740.00 835.38                       2 cuts     0.033   0.041    0.021  0.140   14.7%
                        10  2860.00 895.86                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Via3         8028     1  1480.00 910.98                       2 cuts     0.045   0.056    0.028  0.140   19.9%
                         2  2860.00 865.62                       2 cuts     0.041   0.051    0.026  0.140   18.3%
                         3  2800.00 865.62                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         4  2860.00 835.38                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  2800.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2860.00 850.50                       2 cuts     0.035   0.044    0.022  0.140   15.6%
                         7  2080.00 669.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         8  2860.00 858.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         9  2740.00 835.38                       2 cuts     0.033   0.041    0.021  0.140   14.7%
                        10  2860.00 895.86                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Metal4       5880     1  2443.26 1773.96 to 2443.26 1780.84  2.81 um     0.515   0.644    0.229  0.700   32.7%
                         2  2443.26 29.00 to 2443.26 36.66      2.81 um     0.498   0.622    0.221  0.700   31.6%
                         3  2432.01 1773.96 to 2432.01 1780.84  2.81 um     0.431   0.539    0.192  0.700   27.4%
                         4  2432.01 29.00 to 2432.01 36.66      2.81 um     0.417   0.522    0.186  0.700   26.5%
                         5  456.94 29.00 to 456.94 36.66        2.81 um     0.404   0.505    0.180  0.700   25.7%
                         6  456.94 1773.96 to 456.94 1780.84    2.81 um     0.402   0.503    0.179  0.700   25.6%
                         7  2454.49 1773.96 to 2454.49 1780.84  2.81 um     0.378   0.472    0.168  0.700   24.0%
                         8  2495.43 1773.96 to 2495.43 1780.84  2.81 um     0.375   0.469    0.167  0.700   23.8%
                         9  2454.49 29.00 to 2454.49 36.66      2.81 um     0.368   0.460    0.164  0.700   23.4%
                        10  2375.82 1773.96 to 2375.82 1780.84  2.81 um     0.358   0.448    0.159  0.700   22.8%
   Via4        13908     1  1480.00 910.98                       2 cuts     0.045   0.056    0.028  0.140   19.9%
                         2  2860.00 865.62                       2 cuts     0.041   0.051    0.026  0.140   18.3%
                         3  2800.00 865.62                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         4  2860.00 835.38                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  2800.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2860.00 850.50                       2 cuts     0.035   0.044    0.022  0.140   15.6%
                         7  2080.00 669.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         8  2860.00 858.06                       2 cuts     0.033   0.042    0.021  0.140   14.9%
                         9  2740.00 835.38                       2 cuts     0.033   0.041    0.021  0.140   14.7%
                        10  2860.00 895.86                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Metal5       7669     1  2440.42 1780.84 to 2443.26 1780.84  2.00 um     0.477   0.597    0.298  0.700   42.6%
                         2  2440.42 29.00 to 2443.26 29.00      2.00 um     0.465   0.582    0.291  0.700   41.5%
                         3  2432.01 1780.84 to 2437.90 1780.84  2.00 um     0.448   0.560    0.280  0.700   40.0%
                         4  2432.01 29.00 to 2437.90 29.00      2.00 um     0.440   0.549    0.275  0.700   39.2%
                         5  2432.01 1800.84 to 2437.90 1800.84  2.00 um     0.436   0.545    0.273  0.700   38.9%
                         6  2432.01 9.00 to 2437.90 9.00        2.00 um     0.423   0.528    0.264  0.700   37.7%
                         7  2440.42 1800.84 to 2443.26 1800.84  2.00 um     0.416   0.520    0.260  0.700   37.1%
                         8  2440.42 9.00 to 2443.26 9.00        2.00 um     0.400   0.500    0.250  0.700   35.7%
                         9  462.10 29.00 to 468.18 29.00        2.00 um     0.308   0.385    0.193  0.700   27.5%
                        10  462.10 9.00 to 468.18 9.00          2.00 um     0.301   0.376    0.188  0.700   26.8%
   TopVia1      9170     1  2440.00 1780.84                      6 cuts     0.925   1.156    0.193  0.490   39.3%
                         2  2440.00 29.00                        6 cuts     0.905   1.131    0.189  0.490   38.5%
                         3  2440.00 1800.84                      6 cuts     0.852   1.064    0.177  0.490   36.2%
                         4  2440.00 9.00                         6 cuts     0.823   1.028    0.171  0.490   35.0%
                         5  460.00 29.00                         6 cuts     0.771   0.964    0.161  0.490   32.8%
                         6  460.00 1780.84                       6 cuts     0.754   0.943    0.157  0.490   32.1%
                         7  460.00 9.00                          6 cuts     0.718   0.897    0.150  0.490   30.5%
                         8  460.00 1800.84                       6 cuts     0.711   0.889    0.148  0.490   30.2%
                         9  2380.00 1780.84                      6 cuts     0.676   0.845    0.141  0.490   28.8%
                        10  2380.00 29.00                        6 cuts     0.662   0.827    0.138  0.490   28.1%
   TopMetal1    9000     1  2440.00 1757.75 to 2440.00 1807.60  6.00 um     4.216   5.270    0.878  5.250   16.7%
                         2  1480.00 1757.75 to 1480.00 1807.60  6.00 um     4.109   5.136    0.856  5.250   16.3%
                         3  520.00 1757.75 to 520.00 1807.60    6.00 um     4.009   5.011    0.835  5.250   15.9%
                         4  1480.00 13.00 to 1480.00 62.85      6.00 um     3.999   4.999    0.833  5.250   15.9%
                         5  520.00 13.00 to 520.00 62.85        6.00 um     3.951   4.939    0.823  5.250   15.7%
                         6  2440.00 13.00 to 2440.00 62.85      6.00 um     3.711   4.639    0.773  5.250   14.7%
                         7  1420.00 1757.75 to 1420.00 1807.60  6.00 um     3.566   4.458    0.743  5.250   14.2%
                         8  460.00 1757.75 to 460.00 1807.60    6.00 um     3.507   4.384    0.731  5.250   13.9%
                         9  1420.00 13.00 to 1420.00 62.85      6.00 um     3.470   4.338    0.723  5.250   13.8%
                        10  460.00 13.00 to 460.00 62.85        6.00 um     3.441   4.301    0.717  5.250   13.7%
   TopVia2      1779     1  2440.00 1807.60                      9 cuts     5.993   7.491    0.832  3.500   23.8%
                         2  2440.00 13.00                        9 cuts     5.439   6.799    0.755  3.500   21.6%
                         3  460.00 1807.60                       9 cuts     4.973   6.216    0.691  3.500   19.7%
                         4  460.00 13.00                         9 cuts     4.929   6.161    0.685  3.500   19.6%
                         5  2380.00 1807.60                      9 cuts     4.396   5.495    0.611  3.500   17.4%
                         6  1480.00 1807.60                      9 cuts     4.160   5.200    0.578  3.500   16.5%
                         7  1480.00 13.00                        9 cuts     4.028   5.035    0.559  3.500   16.0%
                         8  520.00 1807.60                       9 cuts     4.009   5.011    0.557  3.500   15.9%
                         9  2380.00 13.00                        9 cuts     3.984   4.980    0.553  3.500   15.8%
                        10  520.00 13.00                         9 cuts     3.951   4.939    0.549  3.500   15.7%
   TopMetal2   10730     1  2422.00 1807.60 to 2435.00 1807.60  6.00 um    14.240  17.800    2.967  5.600   53.0%
                         2  2422.00 13.00 to 2435.00 13.00      6.00 um    12.570  15.712    2.619  5.600   46.8%
                         3  475.00 1807.60 to 484.40 1807.60    6.00 um    11.730  14.663    2.444  5.600   43.6%
                         4  465.00 1807.60 to 475.00 1807.60    6.00 um    11.730  14.663    2.444  5.600   43.6%
                         5  455.00 1807.60 to 465.00 1807.60    6.00 um    11.730  14.663    2.444  5.600   43.6%
                         6  475.00 13.00 to 484.40 13.00        6.00 um    11.600  14.500    2.417  5.600   43.2%
                         7  465.00 13.00 to 475.00 13.00        6.00 um    11.600  14.500    2.417  5.600   43.2%
                         8  455.00 13.00 to 465.00 13.00        6.00 um    11.600  14.500    2.417  5.600   43.2%
                         9  505.00 1807.60 to 515.00 1807.60    6.00 um    11.390  14.238    2.373  5.600   42.4%
                        10  495.00 1807.60 to 505.00 1807.60    6.00 um    11.390  14.238    2.373  5.600   42.4%
   Currents in mA. Density and bar at 1.25 times the workload, in mA/um of width for straps and in mA a
   cut for vias. A strap appears once for each segment of the solver's mesh.
   Metal1: 68767 segments inside standard cells, not judged

   Worst straps and vias of VSS, 10 a layer

   Layer      Judged  Rank  Place (um)                             Size  Workload   1.25x  Density    Bar  Of bar
   ---------  ------  ----  ----------------------------------  -------  --------  ------  -------  -----  ------
   Metal1     476619     1  1409.86 907.20 to 1411.01 907.20    0.44 um     0.059   0.074    0.167  0.350   47.8%
                         2  1411.26 907.20 to 1412.09 907.20    0.44 um     0.059   0.073    0.167  0.350   47.6%
                         3  1411.01 907.20 to 1411.26 907.20    0.44 um     0.059   0.073    0.167  0.350   47.6%
                         4  1413.37 907.20 to 1413.95 907.20    0.44 um     0.058   0.073    0.166  0.350   47.4%
                         5  1413.11 907.20 to 1413.37 907.20    0.44 um     0.058   0.073    0.166  0.350   47.4%
                         6  1417.71 907.20 to 1417.84 907.20    0.44 um     0.058   0.073    0.165  0.350   47.2%
                         7  1417.45 907.20 to 1417.71 907.20    0.44 um     0.058   0.073    0.165  0.350   47.2%
                         8  1421.53 907.20 to 1421.94 907.20    0.44 um     0.058   0.072    0.164  0.350   46.9%
                         9  1424.46 907.20 to 1424.92 907.20    0.44 um     0.057   0.072    0.163  0.350   46.5%
                        10  1424.20 907.20 to 1424.46 907.20    0.44 um     0.057   0.072    0.163  0.350   46.5%
   Via1         8134     1  1470.00 907.20                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         2  2850.00 861.84                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         3  2850.00 839.16                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2790.00 839.16                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  1530.00 907.20                       2 cuts     0.035   0.043    0.022  0.140   15.4%
                         6  1410.00 907.20                       2 cuts     0.034   0.043    0.021  0.140   15.2%
                         7  2850.00 899.64                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2730.00 839.16                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                         9  2850.00 892.08                       2 cuts     0.033   0.041    0.020  0.140   14.6%
                        10  2850.00 854.28                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Via2         8134     1  1470.00 907.20                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         2  2850.00 861.84                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         3  2850.00 839.16                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2790.00 839.16                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  1530.00 907.20                       2 cuts     0.035   0.043    0.022  0.140   15.4%
                         6  1410.00 907.20                       2 cuts     0.034   0.043    0.021  0.140   15.2%
                         7  2850.00 899.64                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2730.00 839.16                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                         9  2850.00 892.08                       2 cuts     0.033   0.041    0.020  0.140   14.6%
                        10  2850.00 854.28                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Via3         8134     1  1470.00 907.20                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         2  2850.00 861.84                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         3  2850.00 839.16                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2790.00 839.16                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  1530.00 907.20                       2 cuts     0.035   0.043    0.022  0.140   15.4%
                         6  1410.00 907.20                       2 cuts     0.034   0.043    0.021  0.140   15.2%
                         7  2850.00 899.64                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2730.00 839.16                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                         9  2850.00 892.08                       2 cuts     0.033   0.041    0.020  0.140   14.6%
                        10  2850.00 854.28                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Metal4       5944     1  2426.39 1751.23 to 2426.39 1756.84  2.81 um     0.578   0.723    0.257  0.700   36.8%
                         2  2437.64 1751.23 to 2437.64 1756.84  2.81 um     0.500   0.625    0.223  0.700   31.8%
                         3  2426.39 1756.84 to 2426.39 1776.84  2.81 um     0.436   0.545    0.194  0.700   27.7%
                         4  2448.88 1751.23 to 2448.88 1756.84  2.81 um     0.408   0.510    0.181  0.700   25.9%
                         5  2370.20 1751.23 to 2370.20 1756.84  2.81 um     0.399   0.498    0.177  0.700   25.3%
                         6  451.31 1751.23 to 451.31 1756.84    2.81 um     0.398   0.498    0.177  0.700   25.3%
                         7  2501.05 1751.23 to 2501.05 1756.84  2.81 um     0.394   0.492    0.175  0.700   25.0%
                         8  2415.16 1751.23 to 2415.16 1756.84  2.81 um     0.393   0.492    0.175  0.700   25.0%
                         9  2426.39 45.00 to 2426.39 59.39      2.81 um     0.390   0.488    0.174  0.700   24.8%
                        10  2437.64 1756.84 to 2437.64 1776.84  2.81 um     0.388   0.485    0.173  0.700   24.7%
   Via4        14078     1  1470.00 907.20                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         2  2850.00 861.84                       2 cuts     0.045   0.056    0.028  0.140   20.1%
                         3  2850.00 839.16                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2790.00 839.16                       2 cuts     0.036   0.045    0.022  0.140   16.0%
                         5  1530.00 907.20                       2 cuts     0.035   0.043    0.022  0.140   15.4%
                         6  1410.00 907.20                       2 cuts     0.034   0.043    0.021  0.140   15.2%
                         7  2850.00 899.64                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2730.00 839.16                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                         9  2850.00 892.08                       2 cuts     0.033   0.041    0.020  0.140   14.6%
                        10  2850.00 854.28                       2 cuts     0.033   0.041    0.020  0.140   14.6%
   Metal5       7770     1  2426.39 5.00 to 2428.74 5.00        2.00 um     0.412   0.514    0.257  0.700   36.8%
                         2  2426.39 1776.84 to 2428.74 1776.84  2.00 um     0.409   0.511    0.255  0.700   36.5%
                         3  2426.39 1796.84 to 2428.74 1796.84  2.00 um     0.386   0.482    0.241  0.700   34.4%
                         4  2490.42 1776.84 to 2501.05 1776.84  2.00 um     0.381   0.477    0.238  0.700   34.0%
                         5  2431.26 1776.84 to 2437.64 1776.84  2.00 um     0.371   0.463    0.232  0.700   33.1%
                         6  2431.26 5.00 to 2437.64 5.00        2.00 um     0.366   0.458    0.229  0.700   32.7%
                         7  2490.42 1796.84 to 2501.05 1796.84  2.00 um     0.350   0.438    0.219  0.700   31.3%
                         8  2415.16 5.00 to 2426.39 5.00        2.00 um     0.350   0.437    0.219  0.700   31.2%
                         9  2415.16 1796.84 to 2426.39 1796.84  2.00 um     0.346   0.433    0.216  0.700   30.9%
                        10  2431.26 1796.84 to 2437.64 1796.84  2.00 um     0.346   0.432    0.216  0.700   30.9%
   TopVia1      9276     1  2430.00 1776.84                      6 cuts     0.947   1.183    0.197  0.490   40.2%
                         2  2430.00 5.00                         6 cuts     0.945   1.182    0.197  0.490   40.2%
                         3  2430.00 1796.84                      6 cuts     0.889   1.111    0.185  0.490   37.8%
                         4  450.00 5.00                          6 cuts     0.764   0.955    0.159  0.490   32.5%
                         5  450.00 1776.84                       6 cuts     0.696   0.870    0.145  0.490   29.6%
                         6  450.00 1796.84                       6 cuts     0.667   0.833    0.139  0.490   28.3%
                         7  2370.00 5.00                         6 cuts     0.618   0.772    0.129  0.490   26.3%
                         8  570.00 5.00                          6 cuts     0.607   0.759    0.127  0.490   25.8%
                         9  2370.00 1776.84                      6 cuts     0.606   0.758    0.126  0.490   25.8%
                        10  2430.00 65.00                        6 cuts     0.602   0.753    0.125  0.490   25.6%
   TopMetal1    9074     1  1470.00 1747.75 to 1470.00 1797.60  6.00 um     4.474   5.592    0.932  5.250   17.8%
                         2  2430.00 1747.75 to 2430.00 1797.60  6.00 um     4.455   5.569    0.928  5.250   17.7%
                         3  510.00 1747.75 to 510.00 1797.60    6.00 um     4.399   5.499    0.916  5.250   17.5%
                         4  2430.00 3.00 to 2430.00 52.85       6.00 um     4.363   5.454    0.909  5.250   17.3%
                         5  1470.00 3.00 to 1470.00 52.85       6.00 um     4.344   5.430    0.905  5.250   17.2%
                         6  510.00 3.00 to 510.00 52.85         6.00 um     4.312   5.390    0.898  5.250   17.1%
                         7  450.00 3.00 to 450.00 52.85         6.00 um     3.541   4.426    0.738  5.250   14.1%
                         8  1410.00 1747.75 to 1410.00 1797.60  6.00 um     3.271   4.089    0.681  5.250   13.0%
                         9  450.00 1747.75 to 450.00 1797.60    6.00 um     3.248   4.060    0.677  5.250   12.9%
                        10  1410.00 3.00 to 1410.00 52.85       6.00 um     3.171   3.964    0.661  5.250   12.6%
   TopVia2      1776     1  2430.00 1797.60                      9 cuts     6.291   7.864    0.874  3.500   25.0%
                         2  2430.00 3.00                         9 cuts     5.308   6.635    0.737  3.500   21.1%
                         3  450.00 1797.60                       9 cuts     4.610   5.763    0.640  3.500   18.3%
                         4  1470.00 1797.60                      9 cuts     4.561   5.701    0.633  3.500   18.1%
                         5  510.00 1797.60                       9 cuts     4.399   5.499    0.611  3.500   17.5%
                         6  1470.00 3.00                         9 cuts     4.356   5.445    0.605  3.500   17.3%
                         7  510.00 3.00                          9 cuts     4.312   5.390    0.599  3.500   17.1%
                         8  450.00 3.00                          9 cuts     4.305   5.381    0.598  3.500   17.1%
                         9  2370.00 1797.60                      9 cuts     4.035   5.044    0.560  3.500   16.0%
                        10  2490.00 1797.60                      9 cuts     3.505   4.381    0.487  3.500   13.9%
   TopMetal2   10730     1  2422.00 1797.60 to 2430.00 1797.60  6.00 um    15.110  18.887    3.148  5.600   56.2%
                         2  2422.00 3.00 to 2430.00 3.00        6.00 um    12.780  15.975    2.663  5.600   47.5%
                         3  495.00 1797.60 to 505.00 1797.60    6.00 um    12.480  15.600    2.600  5.600   46.4%
                         4  484.40 1797.60 to 495.00 1797.60    6.00 um    12.480  15.600    2.600  5.600   46.4%
                         5  495.00 3.00 to 505.00 3.00          6.00 um    12.070  15.088    2.515  5.600   44.9%
                         6  484.40 3.00 to 495.00 3.00          6.00 um    12.070  15.088    2.515  5.600   44.9%
                         7  1453.20 1797.60 to 1465.00 1797.60  6.00 um    12.010  15.012    2.502  5.600   44.7%
                         8  1453.20 3.00 to 1465.00 3.00        6.00 um    11.390  14.238    2.373  5.600   42.4%
                         9  475.00 1797.60 to 484.40 1797.60    6.00 um    10.960  13.700    2.283  5.600   40.8%
                        10  465.00 1797.60 to 475.00 1797.60    6.00 um    10.960  13.700    2.283  5.600   40.8%
   Currents in mA. Density and bar at 1.25 times the workload, in mA/um of width for straps and in mA a
   cut for vias. A strap appears once for each segment of the solver's mesh.
   Metal1: 65247 segments inside standard cells, not judged

   Taps

   Rail  Layer       x (um)   y (um)  Strap (um)  Workload (mA)  1.25x (mA)   Share  Nearest vias down, each side
   ----  ---------  -------  -------  ----------  -------------  ----------  ------  -----------------------------------------------------
   VDD   TopMetal2   484.40    13.00        6.00          22.85       28.56   17.1%  TopVia2: west 24.40 um, 9 cuts, east 35.60 um, 9 cuts
   VDD   TopMetal2  1453.20    13.00        6.00          20.33       25.41   15.2%  TopVia2: west 33.20 um, 9 cuts, east 26.80 um, 9 cuts
   VDD   TopMetal2  2422.00    13.00        6.00          22.03       27.54   16.4%  TopVia2: west 42.00 um, 9 cuts, east 18.00 um, 9 cuts
   VDD   TopMetal2   484.40  1807.60        6.00          23.12       28.90   17.3%  TopVia2: west 24.40 um, 9 cuts, east 35.60 um, 9 cuts
   VDD   TopMetal2  1453.20  1807.60        6.00          21.04       26.30   15.7%  TopVia2: west 33.20 um, 9 cuts, east 26.80 um, 9 cuts
   VDD   TopMetal2  2422.00  1807.60        6.00          24.63       30.79   18.4%  TopVia2: west 42.00 um, 9 cuts, east 18.00 um, 9 cuts
   VDD   all                                             134.00      167.50  100.0%
   VSS   TopMetal2   484.40     3.00        6.00          22.60       28.25   16.9%  TopVia2: west 34.40 um, 9 cuts, east 25.60 um, 9 cuts
   VSS   TopMetal2  1453.20     3.00        6.00          20.46       25.58   15.3%  TopVia2: west 43.20 um, 9 cuts, east 16.80 um, 9 cuts
   VSS   TopMetal2  2422.00     3.00        6.00          21.35       26.69   15.9%  TopVia2: west 52.00 um, 9 cuts, east 8.00 um, 9 cuts
   VSS   TopMetal2   484.40  1797.60        6.00          23.44       29.30   17.5%  TopVia2: west 34.40 um, 9 cuts, east 25.60 um, 9 cuts
   VSS   TopMetal2  1453.20  1797.60        6.00          21.37       26.71   15.9%  TopVia2: west 43.20 um, 9 cuts, east 16.80 um, 9 cuts
   VSS   TopMetal2  2422.00  1797.60        6.00          24.78       30.97   18.5%  TopVia2: west 52.00 um, 9 cuts, east 8.00 um, 9 cuts
   VSS   all                                             134.00      167.50  100.0%
   A tap's current is the sum over the strap segments that end on its node.

   POWER INTEGRITY REPORT WRITTEN: 2 rails, 0 of the listed straps and vias over the bar

.. End of the generated block.
