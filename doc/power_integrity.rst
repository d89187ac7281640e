Kolyma-DBA power integrity
==========================

Kolyma-DBA is supplied over a grid of Metal1 rails, Metal5 straps over the SRAM rows, TopMetal1
straps at a 60 um pitch and TopMetal2 straps at a 49.85 um pitch, described in *Kolyma-DBA
plan*, "Power grid". Each rail is fed by six taps on the TopMetal2 edge straps, three on the
south edge and three on the north edge. This note gives the block's power, static drop and
supply electromigration on the workload, and the current at each tap.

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

The block below is the output of ``make power-report`` (scripts/power_integrity.py) for run 07b,
read at commit a8158ad. To regenerate it from another sign-off run, run::

   make power-report EM_RUN=<run folder> EM_LAYOUT=<its routed DEF> POWER_LABEL="run <name>, commit <hash>"

and replace the block between the two comments with build/checks/power_integrity.txt. The
script fails with a message on a missing file or a line that it cannot read.

.. Generated by make power-report from build/checks/power_integrity.txt. Do not edit by hand.

::

   Power integrity of run 07c, commit 1eb4dad

   Sign-off 1.6d run in build/signoff/kolyma_dba (power pass, ir pass), layout
   build/flow/final/kolyma_dba.def

   Workload

   Mode  Bench run      From (ns)  To (ns)  Length (us)                Pins annotated
   ----  -------------  ---------  -------  -----------  ----------------------------
   func  test=workload    739,212  803,573       64.361  398,272 of 398,272 (100.00%)

   Power (mW), at the workload and at 1.25 times it

   Part           Workload   1.25x
   -------------  --------  ------
   internal         132.25  165.31
   switching         26.77   33.46
   leakage            0.03    0.03
   clock             33.83   42.29
   sequential        81.49  101.86
   combinational      9.28   11.60
   macro             34.45   43.06
   total            159.05  198.81
   Internal, switching and leakage add up to the total. Clock, sequential, combinational and macro
   split it again.

   Static drop, supply 1.20 V, counted from the taps

   Rail  Worst (mV)  Workload (%)  Limit (%)  1.25x (%)  Spec (%)  Of limit  Worst cell (um)
   ----  ----------  ------------  ---------  ---------  --------  --------  ------------------------------
   VDD         6.48         0.540       1.60      0.676      2.00       34%  rebuffer8306 (1450.19, 888.63)
   VSS         6.51         0.543       1.60      0.678      2.00       34%  remap32334 (1466.51, 892.33)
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
   Metal1     493313     1  1478.26 888.30 to 1478.52 888.30    0.44 um     0.066   0.082    0.187  0.350   53.4%
                         2  1476.64 888.30 to 1477.24 888.30    0.44 um     0.066   0.082    0.187  0.350   53.4%
                         3  1476.38 888.30 to 1476.64 888.30    0.44 um     0.066   0.082    0.187  0.350   53.4%
                         4  1474.78 888.30 to 1474.98 888.30    0.44 um     0.066   0.082    0.187  0.350   53.4%
                         5  1474.52 888.30 to 1474.78 888.30    0.44 um     0.066   0.082    0.187  0.350   53.4%
                         6  2739.03 850.50 to 2740.13 850.50    0.44 um     0.055   0.069    0.157  0.350   44.9%
                         7  2818.56 858.06 to 2822.69 858.06    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         8  2816.31 858.06 to 2818.56 858.06    0.44 um     0.055   0.069    0.157  0.350   44.8%
                         9  2816.05 858.06 to 2816.31 858.06    0.44 um     0.055   0.069    0.157  0.350   44.8%
                        10  2814.81 858.06 to 2815.07 858.06    0.44 um     0.055   0.069    0.157  0.350   44.8%
   Via1         8028     1  2860.00 858.06                       2 cuts     0.040   0.049    0.025  0.140   17.6%
                         2  2860.00 850.50                       2 cuts     0.038   0.048    0.024  0.140   17.2%
                         3  2800.00 850.50                       2 cuts     0.037   0.046    0.023  0.140   16.4%
                         4  2800.00 858.06                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         5  2860.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2740.00 858.06                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2800.00 835.38                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2860.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  1420.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                        10  1480.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
   Via2         8028     1  2860.00 858.06                       2 cuts     0.040   0.049    0.025  0.140   17.6%
                         2  2860.00 850.50                       2 cuts     0.038   0.048    0.024  0.140   17.2%
                         3  2800.00 850.50                       2 cuts     0.037   0.046    0.023  0.140   16.4%
                         4  2800.00 858.06                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         5  2860.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2740.00 858.06                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2800.00 835.38                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2860.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  1420.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                        10  1480.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
   Via3         8028     1  2860.00 858.06                       2 cuts     0.040   0.049    0.025  0.140   17.6%
                         2  2860.00 850.50                       2 cuts     0.038   0.048    0.024  0.140   17.2%
                         3  2800.00 850.50                       2 cuts     0.037   0.046    0.023  0.140   16.4%
                         4  2800.00 858.06                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         5  2860.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2740.00 858.06                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2800.00 835.38                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2860.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  1420.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                        10  1480.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
   Metal4       5880     1  2443.82 1773.96 to 2443.82 1780.84  2.81 um     0.498   0.622    0.221  0.700   31.6%
                         2  2443.82 29.00 to 2443.82 36.66      2.81 um     0.482   0.602    0.214  0.700   30.6%
                         3  2432.57 1773.96 to 2432.57 1780.84  2.81 um     0.437   0.546    0.194  0.700   27.8%
                         4  2432.57 29.00 to 2432.57 36.66      2.81 um     0.424   0.530    0.189  0.700   26.9%
                         5  457.25 29.00 to 457.25 36.66        2.81 um     0.401   0.502    0.179  0.700   25.5%
                         6  457.25 1773.96 to 457.25 1780.84    2.81 um     0.401   0.501    0.178  0.700   25.5%
                         7  2496.39 1773.96 to 2496.39 1780.84  2.81 um     0.393   0.492    0.175  0.700   25.0%
                         8  2455.05 1773.96 to 2455.05 1780.84  2.81 um     0.365   0.456    0.162  0.700   23.2%
                         9  2455.05 29.00 to 2455.05 36.66      2.81 um     0.356   0.445    0.158  0.700   22.6%
                        10  2376.38 1773.96 to 2376.38 1780.84  2.81 um     0.356   0.445    0.158  0.700   22.6%
   Via4        13908     1  2860.00 858.06                       2 cuts     0.040   0.049    0.025  0.140   17.6%
                         2  2860.00 850.50                       2 cuts     0.038   0.048    0.024  0.140   17.2%
                         3  2800.00 850.50                       2 cuts     0.037   0.046    0.023  0.140   16.4%
                         4  2800.00 858.06                       2 cuts     0.036   0.045    0.023  0.140   16.2%
                         5  2860.00 835.38                       2 cuts     0.035   0.044    0.022  0.140   15.7%
                         6  2740.00 858.06                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2800.00 835.38                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         8  2860.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  1420.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
                        10  1480.00 888.30                       2 cuts     0.034   0.042    0.021  0.140   15.0%
   Metal5       7695     1  2440.42 1780.84 to 2443.82 1780.84  2.00 um     0.459   0.574    0.287  0.700   41.0%
                         2  2432.57 1780.84 to 2437.90 1780.84  2.00 um     0.458   0.573    0.286  0.700   40.9%
                         3  2432.57 29.00 to 2437.90 29.00      2.00 um     0.451   0.564    0.282  0.700   40.3%
                         4  2440.42 29.00 to 2443.82 29.00      2.00 um     0.449   0.561    0.281  0.700   40.1%
                         5  2432.57 1800.84 to 2437.90 1800.84  2.00 um     0.443   0.554    0.277  0.700   39.6%
                         6  2432.57 9.00 to 2437.90 9.00        2.00 um     0.431   0.538    0.269  0.700   38.5%
                         7  2440.42 1800.84 to 2443.82 1800.84  2.00 um     0.403   0.504    0.252  0.700   36.0%
                         8  2440.42 9.00 to 2443.82 9.00        2.00 um     0.389   0.487    0.243  0.700   34.8%
                         9  462.10 29.00 to 468.50 29.00        2.00 um     0.299   0.374    0.187  0.700   26.7%
                        10  462.10 9.00 to 468.50 9.00          2.00 um     0.293   0.367    0.183  0.700   26.2%
   TopVia1      9170     1  2440.00 1780.84                      6 cuts     0.917   1.147    0.191  0.490   39.0%
                         2  2440.00 29.00                        6 cuts     0.900   1.125    0.188  0.490   38.3%
                         3  2440.00 1800.84                      6 cuts     0.846   1.058    0.176  0.490   36.0%
                         4  2440.00 9.00                         6 cuts     0.820   1.025    0.171  0.490   34.9%
                         5  460.00 29.00                         6 cuts     0.760   0.951    0.158  0.490   32.3%
                         6  460.00 1780.84                       6 cuts     0.746   0.933    0.155  0.490   31.7%
                         7  460.00 9.00                          6 cuts     0.708   0.885    0.147  0.490   30.1%
                         8  460.00 1800.84                       6 cuts     0.703   0.879    0.147  0.490   29.9%
                         9  2380.00 1780.84                      6 cuts     0.659   0.824    0.137  0.490   28.0%
                        10  2380.00 29.00                        6 cuts     0.648   0.810    0.135  0.490   27.6%
   TopMetal1    9000     1  2440.00 1757.75 to 2440.00 1807.60  6.00 um     4.223   5.279    0.880  5.250   16.8%
                         2  1480.00 1757.75 to 1480.00 1807.60  6.00 um     4.066   5.082    0.847  5.250   16.1%
                         3  520.00 1757.75 to 520.00 1807.60    6.00 um     3.974   4.968    0.828  5.250   15.8%
                         4  1480.00 13.00 to 1480.00 62.85      6.00 um     3.955   4.944    0.824  5.250   15.7%
                         5  520.00 13.00 to 520.00 62.85        6.00 um     3.906   4.883    0.814  5.250   15.5%
                         6  2440.00 13.00 to 2440.00 62.85      6.00 um     3.695   4.619    0.770  5.250   14.7%
                         7  1420.00 1757.75 to 1420.00 1807.60  6.00 um     3.502   4.377    0.730  5.250   13.9%
                         8  460.00 1757.75 to 460.00 1807.60    6.00 um     3.467   4.334    0.722  5.250   13.8%
                         9  1420.00 13.00 to 1420.00 62.85      6.00 um     3.404   4.255    0.709  5.250   13.5%
                        10  460.00 13.00 to 460.00 62.85        6.00 um     3.392   4.240    0.707  5.250   13.5%
   TopVia2      1779     1  2440.00 1807.60                      9 cuts     5.987   7.484    0.832  3.500   23.8%
                         2  2440.00 13.00                        9 cuts     5.415   6.769    0.752  3.500   21.5%
                         3  460.00 1807.60                       9 cuts     4.917   6.146    0.683  3.500   19.5%
                         4  460.00 13.00                         9 cuts     4.860   6.075    0.675  3.500   19.3%
                         5  2380.00 1807.60                      9 cuts     4.324   5.405    0.601  3.500   17.2%
                         6  1480.00 1807.60                      9 cuts     4.118   5.148    0.572  3.500   16.3%
                         7  1480.00 13.00                        9 cuts     3.985   4.981    0.553  3.500   15.8%
                         8  520.00 1807.60                       9 cuts     3.974   4.968    0.552  3.500   15.8%
                         9  520.00 13.00                         9 cuts     3.906   4.883    0.542  3.500   15.5%
                        10  2380.00 13.00                        9 cuts     3.905   4.881    0.542  3.500   15.5%
   TopMetal2   10730     1  2422.80 1807.60 to 2435.00 1807.60  6.00 um    14.260  17.825    2.971  5.600   53.1%
                         2  2422.80 13.00 to 2435.00 13.00      6.00 um    12.510  15.637    2.606  5.600   46.5%
                         3  475.00 1807.60 to 484.56 1807.60    6.00 um    11.600  14.500    2.417  5.600   43.2%
                         4  465.00 1807.60 to 475.00 1807.60    6.00 um    11.600  14.500    2.417  5.600   43.2%
                         5  455.00 1807.60 to 465.00 1807.60    6.00 um    11.600  14.500    2.417  5.600   43.2%
                         6  475.00 13.00 to 484.56 13.00        6.00 um    11.440  14.300    2.383  5.600   42.6%
                         7  465.00 13.00 to 475.00 13.00        6.00 um    11.440  14.300    2.383  5.600   42.6%
                         8  455.00 13.00 to 465.00 13.00        6.00 um    11.440  14.300    2.383  5.600   42.6%
                         9  505.00 1807.60 to 515.00 1807.60    6.00 um    11.300  14.125    2.354  5.600   42.0%
                        10  495.00 1807.60 to 505.00 1807.60    6.00 um    11.300  14.125    2.354  5.600   42.0%
   Currents in mA. Density and bar at 1.25 times the workload, in mA/um of width for straps and in mA a
   cut for vias. A strap appears once for each segment of the solver's mesh.
   Metal1: 68120 segments inside standard cells, not judged

   Worst straps and vias of VSS, 10 a layer

   Layer      Judged  Rank  Place (um)                             Size  Workload   1.25x  Density    Bar  Of bar
   ---------  ------  ----  ----------------------------------  -------  --------  ------  -------  -----  ------
   Metal1     474570     1  2852.36 854.28 to 2852.48 854.28    0.44 um     0.065   0.082    0.185  0.350   53.0%
                         2  2803.87 854.28 to 2805.49 854.28    0.44 um     0.062   0.077    0.176  0.350   50.2%
                         3  2803.61 854.28 to 2803.87 854.28    0.44 um     0.062   0.077    0.176  0.350   50.2%
                         4  2789.95 831.60 to 2790.61 831.60    0.44 um     0.061   0.076    0.173  0.350   49.5%
                         5  2854.68 854.28 to 2855.41 854.28    0.44 um     0.061   0.076    0.173  0.350   49.5%
                         6  2854.43 854.28 to 2854.68 854.28    0.44 um     0.061   0.076    0.173  0.350   49.5%
                         7  2732.35 854.28 to 2733.07 854.28    0.44 um     0.057   0.071    0.162  0.350   46.3%
                         8  2732.09 854.28 to 2732.35 854.28    0.44 um     0.057   0.071    0.162  0.350   46.3%
                         9  2820.67 854.28 to 2822.21 854.28    0.44 um     0.056   0.071    0.160  0.350   45.8%
                        10  2820.41 854.28 to 2820.67 854.28    0.44 um     0.056   0.071    0.160  0.350   45.8%
   Via1         8134     1  2850.00 854.28                       2 cuts     0.042   0.052    0.026  0.140   18.6%
                         2  2850.00 846.72                       2 cuts     0.039   0.049    0.025  0.140   17.5%
                         3  2790.00 854.28                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2850.00 839.16                       2 cuts     0.036   0.046    0.023  0.140   16.3%
                         5  1470.00 892.08                       2 cuts     0.036   0.044    0.022  0.140   15.9%
                         6  2790.00 839.16                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2730.00 854.28                       2 cuts     0.034   0.043    0.021  0.140   15.3%
                         8  1410.00 892.08                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  2850.00 831.60                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                        10  2790.00 831.60                       2 cuts     0.033   0.041    0.021  0.140   14.7%
   Via2         8134     1  2850.00 854.28                       2 cuts     0.042   0.052    0.026  0.140   18.6%
                         2  2850.00 846.72                       2 cuts     0.039   0.049    0.025  0.140   17.5%
                         3  2790.00 854.28                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2850.00 839.16                       2 cuts     0.036   0.046    0.023  0.140   16.3%
                         5  1470.00 892.08                       2 cuts     0.036   0.044    0.022  0.140   15.9%
                         6  2790.00 839.16                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2730.00 854.28                       2 cuts     0.034   0.043    0.021  0.140   15.3%
                         8  1410.00 892.08                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  2850.00 831.60                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                        10  2790.00 831.60                       2 cuts     0.033   0.041    0.021  0.140   14.7%
   Via3         8134     1  2850.00 854.28                       2 cuts     0.042   0.052    0.026  0.140   18.6%
                         2  2850.00 846.72                       2 cuts     0.039   0.049    0.025  0.140   17.5%
                         3  2790.00 854.28                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2850.00 839.16                       2 cuts     0.036   0.046    0.023  0.140   16.3%
                         5  1470.00 892.08                       2 cuts     0.036   0.044    0.022  0.140   15.9%
                         6  2790.00 839.16                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2730.00 854.28                       2 cuts     0.034   0.043    0.021  0.140   15.3%
                         8  1410.00 892.08                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  2850.00 831.60                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                        10  2790.00 831.60                       2 cuts     0.033   0.041    0.021  0.140   14.7%
   Metal4       5944     1  2426.95 1751.23 to 2426.95 1756.84  2.81 um     0.583   0.728    0.259  0.700   37.0%
                         2  2438.20 1751.23 to 2438.20 1756.84  2.81 um     0.483   0.603    0.215  0.700   30.7%
                         3  2426.95 1756.84 to 2426.95 1776.84  2.81 um     0.440   0.550    0.196  0.700   28.0%
                         4  2415.72 1751.23 to 2415.72 1756.84  2.81 um     0.395   0.493    0.175  0.700   25.1%
                         5  2449.43 1751.23 to 2449.43 1756.84  2.81 um     0.394   0.493    0.175  0.700   25.1%
                         6  2426.95 45.00 to 2426.95 59.39      2.81 um     0.393   0.491    0.175  0.700   25.0%
                         7  451.63 1751.23 to 451.63 1756.84    2.81 um     0.393   0.491    0.175  0.700   25.0%
                         8  2502.01 1751.23 to 2502.01 1756.84  2.81 um     0.391   0.489    0.174  0.700   24.9%
                         9  2370.76 1751.23 to 2370.76 1756.84  2.81 um     0.387   0.483    0.172  0.700   24.6%
                        10  2438.20 1756.84 to 2438.20 1776.84  2.81 um     0.377   0.471    0.168  0.700   24.0%
   Via4        14078     1  2850.00 854.28                       2 cuts     0.042   0.052    0.026  0.140   18.6%
                         2  2850.00 846.72                       2 cuts     0.039   0.049    0.025  0.140   17.5%
                         3  2790.00 854.28                       2 cuts     0.038   0.047    0.024  0.140   16.9%
                         4  2850.00 839.16                       2 cuts     0.036   0.046    0.023  0.140   16.3%
                         5  1470.00 892.08                       2 cuts     0.036   0.044    0.022  0.140   15.9%
                         6  2790.00 839.16                       2 cuts     0.035   0.044    0.022  0.140   15.5%
                         7  2730.00 854.28                       2 cuts     0.034   0.043    0.021  0.140   15.3%
                         8  1410.00 892.08                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                         9  2850.00 831.60                       2 cuts     0.034   0.042    0.021  0.140   15.1%
                        10  2790.00 831.60                       2 cuts     0.033   0.041    0.021  0.140   14.7%
   Metal5       7702     1  2490.42 1776.84 to 2502.01 1776.84  2.00 um     0.376   0.470    0.235  0.700   33.6%
                         2  2432.10 1776.84 to 2438.20 1776.84  2.00 um     0.359   0.448    0.224  0.700   32.0%
                         3  2415.72 5.00 to 2426.95 5.00        2.00 um     0.357   0.447    0.223  0.700   31.9%
                         4  2432.10 5.00 to 2438.20 5.00        2.00 um     0.357   0.446    0.223  0.700   31.9%
                         5  2415.72 1796.84 to 2426.95 1796.84  2.00 um     0.352   0.440    0.220  0.700   31.4%
                         6  2490.42 1796.84 to 2502.01 1796.84  2.00 um     0.346   0.432    0.216  0.700   30.9%
                         7  2415.72 1776.84 to 2426.95 1776.84  2.00 um     0.344   0.430    0.215  0.700   30.7%
                         8  2432.10 1796.84 to 2438.20 1796.84  2.00 um     0.337   0.422    0.211  0.700   30.1%
                         9  2490.42 5.00 to 2502.01 5.00        2.00 um     0.322   0.403    0.201  0.700   28.8%
                        10  440.39 5.00 to 447.90 5.00          2.00 um     0.317   0.396    0.198  0.700   28.3%
   TopVia1      9276     1  2430.00 5.00                         6 cuts     0.947   1.183    0.197  0.490   40.3%
                         2  2430.00 1776.84                      6 cuts     0.945   1.181    0.197  0.490   40.2%
                         3  2430.00 1796.84                      6 cuts     0.887   1.109    0.185  0.490   37.7%
                         4  450.00 5.00                          6 cuts     0.754   0.942    0.157  0.490   32.0%
                         5  450.00 1776.84                       6 cuts     0.688   0.860    0.143  0.490   29.3%
                         6  450.00 1796.84                       6 cuts     0.659   0.824    0.137  0.490   28.0%
                         7  2370.00 5.00                         6 cuts     0.606   0.757    0.126  0.490   25.7%
                         8  2430.00 65.00                        6 cuts     0.601   0.751    0.125  0.490   25.5%
                         9  570.00 5.00                          6 cuts     0.600   0.750    0.125  0.490   25.5%
                        10  2370.00 1776.84                      6 cuts     0.592   0.740    0.123  0.490   25.2%
   TopMetal1    9074     1  2430.00 1747.75 to 2430.00 1797.60  6.00 um     4.462   5.577    0.930  5.250   17.7%
                         2  1470.00 1747.75 to 1470.00 1797.60  6.00 um     4.426   5.533    0.922  5.250   17.6%
                         3  510.00 1747.75 to 510.00 1797.60    6.00 um     4.358   5.447    0.908  5.250   17.3%
                         4  2430.00 3.00 to 2430.00 52.85       6.00 um     4.343   5.429    0.905  5.250   17.2%
                         5  1470.00 3.00 to 1470.00 52.85       6.00 um     4.295   5.369    0.895  5.250   17.0%
                         6  510.00 3.00 to 510.00 52.85         6.00 um     4.260   5.325    0.887  5.250   16.9%
                         7  450.00 3.00 to 450.00 52.85         6.00 um     3.488   4.360    0.727  5.250   13.8%
                         8  1410.00 1747.75 to 1410.00 1797.60  6.00 um     3.210   4.013    0.669  5.250   12.7%
                         9  450.00 1747.75 to 450.00 1797.60    6.00 um     3.207   4.009    0.668  5.250   12.7%
                        10  1410.00 3.00 to 1410.00 52.85       6.00 um     3.108   3.885    0.648  5.250   12.3%
   TopVia2      1776     1  2430.00 1797.60                      9 cuts     6.294   7.868    0.874  3.500   25.0%
                         2  2430.00 3.00                         9 cuts     5.290   6.612    0.735  3.500   21.0%
                         3  450.00 1797.60                       9 cuts     4.554   5.693    0.633  3.500   18.1%
                         4  1470.00 1797.60                      9 cuts     4.513   5.641    0.627  3.500   17.9%
                         5  510.00 1797.60                       9 cuts     4.358   5.447    0.605  3.500   17.3%
                         6  1470.00 3.00                         9 cuts     4.307   5.384    0.598  3.500   17.1%
                         7  510.00 3.00                          9 cuts     4.260   5.325    0.592  3.500   16.9%
                         8  450.00 3.00                          9 cuts     4.242   5.303    0.589  3.500   16.8%
                         9  2370.00 1797.60                      9 cuts     3.970   4.962    0.551  3.500   15.8%
                        10  2490.00 1797.60                      9 cuts     3.509   4.386    0.487  3.500   13.9%
   TopMetal2   10730     1  2422.80 1797.60 to 2430.00 1797.60  6.00 um    15.150  18.938    3.156  5.600   56.4%
                         2  2422.80 3.00 to 2430.00 3.00        6.00 um    12.730  15.913    2.652  5.600   47.4%
                         3  495.00 1797.60 to 505.00 1797.60    6.00 um    12.360  15.450    2.575  5.600   46.0%
                         4  484.56 1797.60 to 495.00 1797.60    6.00 um    12.360  15.450    2.575  5.600   46.0%
                         5  495.00 3.00 to 505.00 3.00          6.00 um    11.920  14.900    2.483  5.600   44.3%
                         6  484.56 3.00 to 495.00 3.00          6.00 um    11.920  14.900    2.483  5.600   44.3%
                         7  1453.68 1797.60 to 1465.00 1797.60  6.00 um    11.870  14.838    2.473  5.600   44.2%
                         8  1453.68 3.00 to 1465.00 3.00        6.00 um    11.270  14.088    2.348  5.600   41.9%
                         9  475.00 1797.60 to 484.56 1797.60    6.00 um    10.830  13.538    2.256  5.600   40.3%
                        10  465.00 1797.60 to 475.00 1797.60    6.00 um    10.830  13.538    2.256  5.600   40.3%
   Currents in mA. Density and bar at 1.25 times the workload, in mA/um of width for straps and in mA a
   cut for vias. A strap appears once for each segment of the solver's mesh.
   Metal1: 65381 segments inside standard cells, not judged

   Taps

   Rail  Layer       x (um)   y (um)  Strap (um)  Workload (mA)  1.25x (mA)   Share  Nearest vias down, each side
   ----  ---------  -------  -------  ----------  -------------  ----------  ------  -----------------------------------------------------
   VDD   TopMetal2   484.56    13.00        6.00          22.57       28.21   17.0%  TopVia2: west 24.56 um, 9 cuts, east 35.44 um, 9 cuts
   VDD   TopMetal2  1453.68    13.00        6.00          20.04       25.05   15.1%  TopVia2: west 33.68 um, 9 cuts, east 26.32 um, 9 cuts
   VDD   TopMetal2  2422.80    13.00        6.00          21.78       27.23   16.4%  TopVia2: west 42.80 um, 9 cuts, east 17.20 um, 9 cuts
   VDD   TopMetal2   484.56  1807.60        6.00          22.90       28.62   17.3%  TopVia2: west 24.56 um, 9 cuts, east 35.44 um, 9 cuts
   VDD   TopMetal2  1453.68  1807.60        6.00          20.75       25.94   15.7%  TopVia2: west 33.68 um, 9 cuts, east 26.32 um, 9 cuts
   VDD   TopMetal2  2422.80  1807.60        6.00          24.48       30.60   18.5%  TopVia2: west 42.80 um, 9 cuts, east 17.20 um, 9 cuts
   VDD   all                                             132.53      165.66  100.0%
   VSS   TopMetal2   484.56     3.00        6.00          22.30       27.88   16.8%  TopVia2: west 34.56 um, 9 cuts, east 25.44 um, 9 cuts
   VSS   TopMetal2  1453.68     3.00        6.00          20.18       25.23   15.2%  TopVia2: west 43.68 um, 9 cuts, east 16.32 um, 9 cuts
   VSS   TopMetal2  2422.80     3.00        6.00          21.14       26.43   16.0%  TopVia2: west 52.80 um, 9 cuts, east 7.20 um, 9 cuts
   VSS   TopMetal2   484.56  1797.60        6.00          23.19       28.99   17.5%  TopVia2: west 34.56 um, 9 cuts, east 25.44 um, 9 cuts
   VSS   TopMetal2  1453.68  1797.60        6.00          21.08       26.35   15.9%  TopVia2: west 43.68 um, 9 cuts, east 16.32 um, 9 cuts
   VSS   TopMetal2  2422.80  1797.60        6.00          24.65       30.82   18.6%  TopVia2: west 52.80 um, 9 cuts, east 7.20 um, 9 cuts
   VSS   all                                             132.54      165.68  100.0%
   A tap's current is the sum over the strap segments that end on its node.

   POWER INTEGRITY REPORT WRITTEN: 2 rails, 0 of the listed straps and vias over the bar

.. End of the generated block.
