Kolyma-DBA integration notes
============================

Kolyma-DBA (``kolyma_dba``) is one flat hard block in IHP SG13G2. Its core clock ``clk`` runs
at 125 MHz (8 ns), the register ring clock ``ring_clk`` at 32 ns and the test clock ``tck`` at
50 ns, and it is timed in three modes (``func``, ``shift`` and ``mbist``). It holds seven
tenants, 17 SRAMs and about 110,000 routed cells. These notes give what the chip needs to place,
clock, supply and test the block. Ports, registers and their behaviour are specified in
*Kolyma-DBA interface*, and the block's own floorplan and clocking in *Kolyma-DBA plan*.

Unless a figure names another run, it comes from the routed layout of run 08b, the sign-off
run of release 1.0 (database ``9_eco.odb``, the final DEF and the views built from that
database), and was read at commit 7b7f913.

Release 1.1 is a functional ECO on that database (run 09). It keeps the outline, every pin and
its order, and the place of every cell of release 1.0, so the outline, pins, keep-outs, supply
straps and taps below hold for both releases. It changes the core's reset entry (see Resets)
and adds about 2,000 cells in free space. Its views are committed in views/1.1 beside the release
1.0 views, and the chip takes those for release 1.1. Figures that release 1.1 changes are
given for run 09 where they are stated below.

Release 1.2 is an integration ECO on the release 1.1 database (run 13). It changes no logic and
no signal pin. It carries the twelve supply taps to the die edges, keeps every shape inside the
die, and adds the block's own fill, as the sections below describe. Its views are committed in
views/1.2, and the chip takes those for release 1.2.

Release 1.3 is a functional ECO on the release 1.2 database (run 17). It changes the burst
continuation rule of the overhead stage and the walk of each tenant context (*Kolyma-DBA plan*,
"Overhead stage"), which the map output shows as described in *Kolyma-DBA interface*. It adds
about 1,000 cells and seven flops on the scan chains in free sites, and moves 166 cells of
release 1.2 by a few microns where a new cell found no free site nearby. Outline, pins and their
order, keep-outs, supply straps, taps, fill rules, port budgets and clocks are those of release
1.2: its abstract is byte for byte release 1.2's. Its Liberty files are committed in views/1.3,
and the chip takes those for release 1.3. Figures that release 1.3 changes are given for run 17
where they are stated below.

Release 1.4 mends three RTL faults by a functional ECO on the release 1.3 database (run 18),
and its ring reset enters through its synchronizer (see Resets). Its views are in views/1.4.
The abstract equals release 1.3's but for the antenna figures of ``ring_rst_n``, whose pin now
also drives the synchronizer's data input (gate area 0.3224 um2 on Metal3 against 0.1092).
The chip takes release 1.4's views from views/1.4.

Release 1.5 mends one more RTL fault by a functional ECO on the release 1.4 database (run 19).
It changes the burst lookup's wait count and adds two flops to each tenant context, which the
map output shows as described in *Kolyma-DBA interface*, "Frame sync and the map". It adds 295
cells, 14 of them flops on the scan chains, removes 217 and moves 54 of release 1.4 by a few
microns. Its abstract is byte for byte release 1.4's. Its Liberty files are committed in
views/1.5, and the chip takes those for release 1.5.

Outline and keep-outs
---------------------

The die is the block's outline, a rectangle of 2,906.40 x 1,810.62 um (5.262 mm2) with its
origin at the southwest corner. Core and die coincide. The abstract adds no halo, so any
spacing between the block and the chip's cells is the chip's to set.

- The abstract obstructs every layer from Metal1 to TopMetal2 over the whole die. The chip must
  not route over the block on any of these layers. On TopMetal2 the obstruction is cut open
  only at the twelve supply taps (see Supply).
- Signal pins lie on the die edge itself, so a chip wire reaches each pin from outside the die,
  on the pin's layer.
- In releases 1.0 and 1.1 the rows run to the west and east die edges, and the cells' N-well
  (layer 31/0) and pSD (14/0) reach 0.24 um past their sites, so the GDS extends 0.24 um beyond
  the die on those two edges (x -0.24 to 2,906.64 um).
- In release 1.2 the end site of every row on the west and east edges stays free, so that
  every shape of every layer lies inside the die. The chip's halo needs to cover only its own
  well spacing.

Pins
----

All 180 signal pins lie on three edges. The east and west pins are Metal3 rectangles of
0.72 x 0.20 um, reaching 0.72 um into the die, at a pitch of at least 0.84 um. The ``clk`` pin
is a Metal4 rectangle of 0.60 x 1.00 um on the south edge. The positions below were read from
the final DEF of run 08b, and every signal pin of the committed abstract has the same layer
and rectangle.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 8 40

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``rpt_data[63:0]``
     - east
     - Metal3
     - 64
     - y 822.36 to 987.00
   * - ``rpt_valid``, ``rpt_ready``, ``frame_sync``
     - east
     - Metal3
     - 3
     - y 821.52 to 837.48
   * - ``map_data[63:0]``
     - east
     - Metal3
     - 64
     - y 859.32 to 959.28
   * - ``map_valid``, ``map_ready``, ``map_last``
     - east
     - Metal3
     - 3
     - y 911.40 to 918.96
   * - ``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``, ``ring_out_frame``
     - west
     - Metal3
     - 18
     - y 827.40 to 864.36
   * - ``ring_clk``, ``ring_rst_n``
     - west
     - Metal3
     - 2
     - y 933.24 and 930.72
   * - ``rst_n``, ``test_mode``
     - west
     - Metal3
     - 2
     - y 943.32 and 948.36
   * - ``scan_en``, ``scan_out[7:0]``
     - west
     - Metal3
     - 9
     - y 866.88, and 887.04 to 892.92
   * - ``scan_in[7:0]``
     - west
     - Metal3
     - 8
     - y 1,188.60 to 1,199.52
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - west
     - Metal3
     - 6
     - y 986.16 to 1,020.60
   * - ``clk``
     - south
     - Metal4
     - 1
     - x 39.54 to 40.14, y 0 to 1.00

In total 134 pins sit on the east edge (y 821.52 to 987.00, facing the framer), 45 on the west
edge (y 827.40 to 1,199.52) and one on the south edge. The ``clk`` pin lies 39.84 um from the
corner, in the middle of the 79.68 um west channel, where *Kolyma-DBA plan*, "Pins", still
gives 30 um. The east pins of the two framer links
interleave within their span, so the chip's framer wiring should approach that span as one bus.
The supply pins are listed under Supply.

Clock
-----

``clk`` enters at the south edge, 39.84 um from the southwest corner, at the foot of the block's
79.68 um west channel. From the pin the block's trunk runs 905 um north on Metal4 and 1,416 um
east on Metal5 to the tree's root at the core centre, with ``sg13g2_buf_16`` repeaters 700 to
880 um apart. The chip's tree therefore ends at that pin and must leave the rest to the block.
``ring_clk`` and ``tck`` enter on the west edge and each drives a small tree of its own.

The timing models give each clock pin a min and a max clock tree path. Both sit at the mean
arrival at the block's registers (early and late, with the block's 5% derate), which is where
the port budgets count from. The values below are the first table entry, at zero input slew on
the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` rise, min / max (ns)
     - ``clk`` fall, min / max (ns)
     - ``ring_clk`` rise, min / max (ns)
     - ``ring_clk`` fall, min / max (ns)
     - ``tck`` rise, min / max (ns)
     - ``tck`` fall, min / max (ns)
   * - slow, 1.08 V, 125 C
     - 2.872 / 3.175
     - 2.875 / 3.177
     - 1.083 / 1.197
     - 1.118 / 1.236
     - 0.821 / 0.907
     - 0.794 / 0.878
   * - typical, 1.20 V, 25 C
     - 1.824 / 2.016
     - 1.848 / 2.042
     - 0.677 / 0.749
     - 0.706 / 0.780
     - 0.532 / 0.588
     - 0.517 / 0.571
   * - fast, 1.32 V, -40 C
     - 1.246 / 1.377
     - 1.258 / 1.390
     - 0.448 / 0.495
     - 0.469 / 0.518
     - 0.359 / 0.396
     - 0.354 / 0.392

The tables grow with the slew at the pin. At 0.33 ns of input slew the slow ``clk`` entries are
0.147 ns later than at zero. The two ``tck`` registers on the falling edge (``tdo`` and
``tdo_en``) have negative-unate paths of their own in the models, 0.02 ns later than the ones
above.

The chip's tree should treat the ``clk`` pin as a sink with these paths already inside it, and
balance so that the pin's arrival plus the block's mean insertion equals the arrival at the
framers' registers. Counted from the chip's common clock point, the pin must then be reached
about 3.0 ns (slow corner, without derate) earlier than the framers' registers. Any offset
between the framers' registers and the block's mean arrival comes straight out of the framer
budgets below, in setup on one side and out of the 0 ns hold margin on the other.

The block's tree was built to a mean insertion of 3.0 ns within 0.3 ns at the slow corner, the
framers' figure given in *Kolyma-DBA plan*, "Clock tree". The clock stage trims the root to
3.34 ns on its placement estimate, which reads about 0.34 ns above the routed extraction. On the
routed layout of run 08b the project's clock check and sign-off both read a mean of 3.052 ns at
the slow corner, with the SDC's ``sg13g2_buf_8`` in front of the pin. The slow model leaves that
driver out and gives 3.023 ns without the derate. The chip should balance to the models, not to
the 3.0 ns target.

Port budgets
------------

Every port delay counts from the mean arrival of its clock at the block's port registers, which
the models put at the pin's clock tree path. An input budget is the time that the chip may spend
before the block's pin (launch at the framer and the wire). An output budget is the time that the
chip needs after the pin (the wire and the capture register's setup). Minimum delays are 0 ns on
every port. Setup uncertainty is 0.24 ns and hold uncertainty 0.05 ns on every clock. The
block's SDC drives inputs with ``sg13g2_buf_2``, the clock inputs with ``sg13g2_buf_8``, and
loads every output with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Ports
     - Reference
     - ``func``, ``mbist`` (ns)
     - ``shift`` (ns)
     - Direction
   * - ``rpt_valid``, ``rpt_data[63:0]``, ``frame_sync``, ``map_ready``
     - ``clk`` rise
     - 3.6
     - 10.0
     - input
   * - ``rpt_ready``, ``map_valid``, ``map_data[63:0]``, ``map_last``
     - ``clk`` rise
     - 3.2
     - 10.0
     - output
   * - ``ring_in[7:0]``, ``ring_in_frame``
     - ``ring_clk`` rise (``clk`` in ``shift``)
     - 14.4
     - 10.0
     - input
   * - ``ring_out[7:0]``, ``ring_out_frame``
     - ``ring_clk`` rise (``clk`` in ``shift``)
     - 14.4
     - 10.0
     - output
   * - ``tms``, ``tdi``
     - ``tck`` rise
     - 25.0
     - 25.0
     - input
   * - ``tdo``, ``tdo_en``
     - ``tck`` fall
     - 25.0
     - 25.0
     - output
   * - ``scan_in[7:0]``
     - ``clk`` rise
     - 2.0
     - 10.0
     - input
   * - ``scan_out[7:0]``
     - ``clk`` rise
     - 2.0
     - 10.0
     - output
   * - ``scan_en``
     - ``clk`` rise
     - held at 0
     - 10.0
     - input
   * - ``rst_n``, ``ring_rst_n``
     - ``clk`` rise in ``shift``
     - 8.0 to the reset synchronizers
     - 10.0
     - input
   * - ``trst_n``
     -
     - 50.0 to the TAP
     - 50.0 to the TAP
     - input
   * - ``test_mode``
     -
     - held at 0
     - held at 1
     - input

- The framer budgets leave the block 4.16 ns for an input path (8 ns less 3.6 ns and the
  uncertainty) and 4.56 ns for an output path. The framer registers on the chip must work
  within the rest.
- In ``shift`` every clocked port, the ring ports included, falls to a quarter of the 40 ns
  period, because the ring registers run on ``clk`` there.
- The reset budgets are maximum delays that ignore clock latency, with no hold check, in every
  mode where the synchronizers are in use. ``trst_n`` keeps its bound in ``shift`` too. In
  ``shift`` the synchronizers of ``rst_n`` and ``ring_rst_n`` are bypassed, so those two are
  timed as ordinary inputs on ``clk``.
- The timing models are written for ``func`` and carry the block's 5% derates on every arc,
  so the chip must not derate the block's cell again. The chip SDCs of all three modes come
  from ``make views`` (see Views and corners) and leave out the derates and the case analysis
  on the block's MBIST enable register.

Supply
------

The block has one supply pair, VDD and VSS, and the SRAM array supply joins the core supply
inside. Each rail is fed by six taps on TopMetal2, three on the south edge and three on the
north edge. These are the points that sign-off feeds (the ``[power]`` sources of the sign-off
configuration).

In release 1.2 every tap reaches the die edge on TopMetal2, with no obstruction of the
abstract between the tap and the edge, so a chip wire on TopMetal2 meets it from outside the
die. Each tap is 10 um wide. The outer net of each edge has its taps on its own strap, and the
inner net's taps are fingers from its strap through breaks in the outer strap. The abstract
gives each tap as a pin shape from the die edge to the far side of its strap, and opens the
TopMetal2 obstruction over exactly that shape. The other net's metal is at least 4 um from
each finger, and a VDD and a VSS tap are 60 um apart on both edges.

.. list-table::
   :header-rows: 1
   :widths: 10 10 32 24 24

   * - Rail
     - Edge
     - Tap x (um)
     - Tap y (um)
     - Kind
   * - VDD
     - south
     - 480 to 490, 1,440 to 1,450, 2,400 to 2,410
     - 0 to 16
     - finger through the VSS strap
   * - VSS
     - south
     - 420 to 430, 1,380 to 1,390, 2,340 to 2,350
     - 0 to 6
     - part of the VSS strap
   * - VDD
     - north
     - 480 to 490, 1,440 to 1,450, 2,400 to 2,410
     - 1,804.60 to 1,810.62
     - part of the VDD strap
   * - VSS
     - north
     - 420 to 430, 1,380 to 1,390, 2,340 to 2,350
     - 1,794.60 to 1,810.62
     - finger through the VDD strap

- The chip must connect all twelve taps. A rail fed from one edge alone runs the fingers of
  that edge over their electromigration bar (design review, case X3).
- A chip wire into a tap should be no wider than the tap and end on it.
- Sign-off feeds each tap at its centre line, 3.00 um from the south edge or 3.01 um from the
  north edge. *Kolyma-DBA power integrity*, "Taps", gives each tap's current.

In releases 1.0 and 1.1 the taps are 6 x 6 um squares on the edge straps at x 484.40, 1,453.20
and 2,422.00 um, and a chip wire on TopMetal2 can reach only the three south VSS taps from
outside the die. The others are closed off by the other net's outer strap or, for the north
VDD taps, by a 0.02 um strip of obstruction. Those releases are met from above only.

IR drop budget
~~~~~~~~~~~~~~

The specification allows 2% static drop on each rail at 1.25 times the peak power. The drop is
linear in current, so sign-off holds the block to 1.6% at the workload's own power, the locked
IR limit of this flat block. The drop counts from the TopMetal2 taps down to the cells.

- At its limit the block takes the whole 2% at 1.25 times the peak, so the limit alone leaves
  none of a 2% chip budget to the chip's grid above the taps.
- Measured on run 08b (commit 7b7f913), the block drops 0.582% (VDD, 6.98 mV) and 0.583%
  (VSS, 7.00 mV) at the workload's 160.8 mW, which is at most 0.729% at 1.25 times the
  workload. That leaves the chip's grid about 1.3% of a 2% budget at 1.25 times the peak, as
  long as the block's layout and workload do not change.
- Release 1.2 moves the taps to the die edges. Measured on run 13a (commit 2896fde), the block
  drops 0.644% on each rail (7.73 mV VDD, 7.72 mV VSS) at the workload's 161.69 mW, at most
  0.806% at 1.25 times the workload, which leaves the chip's grid about 1.2% of a 2% budget.
- Release 1.3 changes no strap or tap. Measured on run 17d (commit b34148d), the block drops
  7.77 mV on VDD and 7.76 mV on VSS (0.65%) at the workload's 162.78 mW, at most 0.81% at 1.25
  times the workload, which leaves the chip's grid about 1.2% of a 2% budget.
- The chip grid's share, from the pads to the taps, is the chip's to set. A chip that holds its
  cells to 2% from the pads must either budget the block at its measured drop and hold that
  figure on each new layout, or ask for a lower locked limit on the block.

The figures and the analysis behind them are in *Kolyma-DBA power integrity*.

Resets
------

Each reset is released through a synchronizer in the domain it clears. ``trst_n`` is asserted
asynchronously. In release 1.1 ``rst_n`` is asserted through its synchronizer too, so the core
enters reset on the second rising ``clk`` edge after ``rst_n`` falls, and the reset holds the
SRAM enables low as data from that edge, so no SRAM takes an access while the asynchronous
clears of the flops ahead of it act. In release 1.4 ``ring_rst_n`` is asserted the same way, so
the ring node enters reset on the second rising ``ring_clk`` edge after ``ring_rst_n`` falls (the
third when the fall meets the first), and ``ring_out`` and ``ring_out_frame`` fall on that edge.
No clear of the flops ahead of the request FIFO then lands between two ``ring_clk`` edges. In test mode the synchronizers are bypassed and the resets reach the registers
straight from the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Reset
     - Clears
     - Least low time
     - After the release
   * - ``rst_n``
     - core domain, the core side of the ring crossing, memory BIST
     - 17 cycles of ``clk`` and 4 of ``ring_clk`` (136 ns) in release 1.1, 16 cycles (128 ns)
       in release 1.0
     - reaches the core on the second rising ``clk`` edge, then clears the report tables for
       256 cycles
   * - ``ring_rst_n``
     - ring node, the ring side of the crossing
     - 4 cycles of ``ring_clk`` and 16 of ``clk`` (128 ns)
     - reaches the node on the second rising ``ring_clk`` edge, and the node then forwards frames
       and answers busy until the crossing is up
   * - ``trst_n``
     - test access port, to Test-Logic-Reset
     - 2 cycles of ``tck`` (100 ns)
     - the TAP leaves reset on the second rising ``tck`` edge

The lengths are counted in cycles of running clocks, because the crossing's handshake needs
both clocks while a reset is held. A shorter pulse is not supported.

- ``rst_n`` and ``ring_rst_n`` need no order between them. After either one the crossing comes
  back up through its own handshake, within 8 cycles of the slower clock after the later
  release.
- After the release of ``rst_n``, counting the first rising ``clk`` edge after the release as
  edge 1, ``frame_sync`` starts a map from edge 259 on, and ``rpt_ready`` is first high after
  edge 259. A ``frame_sync`` on edges 3 to 258 is ignored and counted as missed.
- After the release of ``ring_rst_n`` the node takes a frame only after a cycle with
  ``ring_in_frame`` low, so the ring master leaves such a gap.
- ``trst_n`` does not stop a memory BIST run.
- After a memory BIST run, read MBIST_STAT first, then apply ``rst_n`` and load the contract,
  burst and ONU fields again before maps are built, because the run leaves every table at zero.
- At power-up the contract, burst and report tables hold whatever their SRAMs hold, and
  ``rst_n`` does not clear the contract and burst tables. Before the first ``frame_sync`` that
  can start a map, software writes every contract entry (peak 0 for an unused index) and the
  burst entries it uses, or runs memory BIST and applies ``rst_n``. Otherwise a map may carry
  grants to indices whose power-up peak is not 0, and the first map after ``rst_n`` is a poll
  map unless POLL_INTERVAL was written first.

The details and the outcome of requests caught by a reset are in *Kolyma-DBA interface*,
"Resets".

Test access
-----------

- Full scan in eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of 2,174 or 2,175 flops
  each in release 1.0 (run 08b, placement report) and of 2,177 or 2,178 in release 1.1, whose
  ECO puts its 28 new flops on the chains (run 09e, ECO scan report). Shift runs on ``clk`` at
  25 MHz (mode ``shift``, 40 ns) while ``scan_en`` is high.
- ``test_mode`` is static. High, it runs the ring registers on ``clk`` through the ring clock mux
  and bypasses the reset synchronizers, so the tester drives the resets. Low, it holds
  ``scan_out`` at 0. The chip holds ``test_mode`` and ``scan_en`` at 0 in functional use.
- The test access port follows IEEE 1149.1 with a 4-bit instruction register (IDCODE
  32'h14B4_4001, MBIST_CTRL, MBIST_STAT and BYPASS). ``tdo`` is launched on the falling edge of
  ``tck``, and ``tdo_en`` is high while ``tdo`` carries data, so the chip can share its TDO line
  or chain the block behind its own TAP. The block has no boundary register.
- Memory BIST runs March C- on all 17 SRAMs at once, on ``clk`` at 125 MHz, started by
  Update-DR of MBIST_CTRL. A run takes 10,244 ``clk`` cycles, and MBIST_STAT returns done, pass
  and one fail bit for each SRAM.
- The TAP and its registers are outside the scan chains, so the TAP keeps working during scan.

Antennas
--------

The block's own routing ends with no antenna violation in the router's check of run 08b, after
its ECO stage. For nets that cross the block's edge the chip must check the whole net, its own
wire and the block's part together.

The committed abstract carries antenna figures for every signal pin. Each input has its gate
area (ANTENNAGATEAREA) and the largest area ratios that the block's side of the net reaches
(ANTENNAMAXAREACAR, ANTENNAMAXSIDEAREACAR, ANTENNAMAXCUTCAR). Each output has its diffusion
area (ANTENNADIFFAREA), and most pins have the partial metal area of the block's wire. Two
inputs, ``frame_sync`` and ``tck``, already carry an antenna diode inside the block
(ANTENNADIFFAREA 2.0154 um2), which the block's own antenna repair inserted.

- The chip's antenna check and repair must read these figures from the abstract. A chip flow
  that abstracts the block afresh, or reads a LEF without them, sees no gate behind the pins.
- The kit's antenna deck counts a driver's diffusion that only a higher metal joins, so it
  passes nets that a stricter copy of the deck flags in the chip's GDS. We therefore ask the
  chip to place a diode (``sg13g2_antennanp``) at its side of every block input, next to the
  pin, and next to every chip gate that a block output drives, and to run the stricter deck on
  the chip's GDS. On the block's own GDS of run 08b the stricter copy reports no marker in any
  of its 31 rule groups, but it sees only the block's side of the edge nets there.

Metal fill
----------

Release 1.2 brings its own fill, since the abstract obstructs every layer over the die and the
chip's fill cannot enter it. Metal fill on Metal1 to TopMetal2 is in the database and in the
DEF as fill, and Activ fill is in the GDS alone, in the top cell and away from every cell.
Sign-off runs the kit's density rules on the block's GDS. The chip must not add fill inside
the block's outline.

- Metal fill keeps 0.42 um from signal wires and 1.5 um from clock wires, stays off Metal1 to
  Metal4 over the SRAMs, and keeps 1 um inside the die.
- The extraction reads the fill as metal, so the views of release 1.2 include its coupling.
- Releases 1.0 and 1.1 have no fill and miss the kit's density minimums (run 08's record).
  A chip that takes one of those must fill the block's area on the merged GDS.

The densities of release 1.2 are in run 13's record. Release 1.3 takes out the fill shapes
that its new cells and wires need, puts back those that keep their space, and fills the 1,865
emptied 50 um windows again with the same rules; its densities are in run 17's record.

Views and corners
-----------------

Every view is written from the routed database. The LEF and the Liberty files are committed,
and sign-off's rebuilt check holds the committed ones to those built from the database. The
other views are built only and are handed over from the build folder.

.. list-table::
   :header-rows: 1
   :widths: 20 38 18 24

   * - View
     - Files
     - Target
     - Committed
   * - Abstract
     - ``kolyma_dba.lef``
     - ``make views``, then ``make views-commit``
     - yes, in views/
   * - Timing models, mode ``func``
     - ``kolyma_dba_slow.lib``, ``kolyma_dba_typical.lib``, ``kolyma_dba_fast.lib``
     - ``make views``, then ``make views-commit``
     - yes, in views/
   * - Parasitics
     - ``kolyma_dba_slow.spef``, ``kolyma_dba_typical.spef``, ``kolyma_dba_fast.spef``
     - ``make views``
     - no, build/views
   * - Chip constraints
     - ``kolyma_dba_func.sdc``, ``kolyma_dba_shift.sdc``, ``kolyma_dba_mbist.sdc``
     - ``make views``
     - no, build/views
   * - Layout and netlist
     - ``kolyma_dba.gds``, ``kolyma_dba.def``, ``kolyma_dba.v``
     - ``make final``
     - no, build/flow/final

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

- Release 1.1 has the same views, written from the ECO database by ``make eco-views`` into
  build/eco/views and committed by ``make eco-views-commit`` into views/1.1. Its layout and
  netlist come from ``make eco-final`` in build/eco/final. Its parasitics are written with the
  release 1.0 extraction settings, like the release 1.0 views.
- Release 1.2's views come from ``make integration-views`` (build/integration/views), written
  from the filled database, and are committed by ``make integration-views-commit`` into
  views/1.2. Its abstract takes the 10 um taps of the edge straps, and ``make
  integration-taps`` checks that each reaches the die edge unobstructed.
- Release 1.3's views come from ``make refill-views`` (build/refill/views), written from the
  ECO's filled database, and are committed by ``make refill-views-commit`` into views/1.3. Its
  abstract equals release 1.2's, and ``make refill-abstract`` checks that line for line.
- The slow and fast parasitics carry the routing stage's fitted capacitance scales, and the
  typical ones none.
- ``make check-views`` holds the built LEF to the final DEF and each built Liberty file to flat
  timing of the routed database at its corner. ``make check-views-fault`` runs the same check
  on a moved pin and on a changed arc, where it must fail.
- Each new routed database needs ``make views views-commit`` and a commit of views/. The
  committed abstract and models at commit 7b7f913 are byte for byte those built from run 08b's
  database.
