Run 12: fill for release 1.2
============================

Release 1.1 has filler cells but no metal or Activ fill, and its GDS misses the kit's density
rules (*Kolyma-DBA integration notes*, "Metal fill"). Run 12 adds the fill stage that release
1.2 runs last on its routed database. It was run on the release 1.1 database
(10_functional_eco.odb of the ECO), because the supply straps and row ends of release 1.2 were
not final at the time.

The stage
---------

Metal fill goes into the database as dbFill shapes, so that the DEF carries it as FILLS, the
GDS streams it to datatype 22 and the extraction can read it. flow/fill.tcl is run by the
router with FLOW_IN and FLOW_OUT, as the other stages::

    FLOW_THREADS=4 FLOW_REPORTS=build/fill/reports FLOW_IN=ROUTED.odb FLOW_OUT=FILLED.odb \
        $(PNR_RUN) flow/fill.tcl

It writes the rules file for the router's ``density_fill`` from its own settings, beside the
output (FILLED.fill.json), and reports the fill by layer in FLOW_REPORTS/fill.txt. Nothing
of the kit is copied. The values are those of the kit's rule values and its fill generators.
Its decks check only the largest fill width (MFil.a2, 5 um) and the space to drawn metal
(MFil.c, 0.42 um). The 0.6 um between fill shapes is the kit's value for MFil.b.

=====================  ===================  ===========  ============  =================
Layers                 Fill shapes (um)     Fill space   Space to      Space to clock
                                            (um)         metal (um)    wires (um)
=====================  ===================  ===========  ============  =================
Metal1, 3, 5           5 x 5 down to 1 x 1  0.6          0.42          1.5
Metal2, 4              5 x 5 down to 1 x 1  0.6          0.42          1.5
TopMetal1, TopMetal2   5 x 10               3.05         3.05          no clock wires
=====================  ===================  ===========  ============  =================

- Signal wires keep 0.42 um, the kit's MFil.c. At 0.5 um Metal2 reached 35.5% against its
  floor of 35%, and at 0.42 um 36.9%.
- Clock wires (the 4,427 nets that the tree marks as clock) keep 1.5 um, so that the balanced
  tree gains next to no load.
- No fill lies on Metal1 to Metal4 within 1 um of an SRAM, because the SRAMs' layout fills
  those layers and their LEF obstructs only part of Metal2 and Metal4. Metal5, TopMetal1 and
  TopMetal2 are filled over the SRAMs, where their layout has nothing.
- Every shape stays 1 um inside the die.

``density_fill`` ignores obstructions. The keep-outs for the SRAMs and the clock wires are
therefore boxes of a temporary special net, which the script removes after the fill. The first
version used obstructions and left 47,808 Metal2 fill shapes within 1.5 um of clock wires.

Activ fill cannot go into the database, and sign-off takes shapes that the database lacks only
in the top cell and with no device layer over a cell. flow/frontend_fill.py therefore adds it
to the merged GDS, after merge_gds.py::

    python3 flow/frontend_fill.py MERGED.gds FINAL.gds

It draws Activ fill (1/22) only where no instance lies, 1.1 um from every instance's outline
(AFil.c, AFil.d) and 1 um inside the die. Filler cells are instances, so only the gaps between
the rows and the SRAMs and the die's edges are left, 152,219 um2 in all. The kit's 3.4 um
squares come first, then bars and small squares along the narrow gaps. GatPoly is not filled,
since the cells give it 22.2% against its floor of 15% and it has no window rule.

merge_gds.py now moves the DEF's fill cell (kolyma_dba_DEF_FILL) into the top cell, for the
same reason.

Results
-------

Fill added by flow/fill.tcl (build/fill/reports/fill.txt) and flow/frontend_fill.py:

===========  ==========  ==============  ========
Layer        Shapes      Area (um2)      % of die
===========  ==========  ==============  ========
Activ            5,813          42,364      0.81
Metal1         103,809         834,711     15.86
Metal2         133,602       1,067,449     20.28
Metal3          94,390         834,334     15.85
Metal4         101,325       1,046,080     19.88
Metal5         126,886       1,520,549     28.89
TopMetal1       30,119       1,505,950     28.62
TopMetal2       23,976       1,198,800     22.78
===========  ==========  ==============  ========

Densities by flow/density.py, global and over the least and most covered 800 um windows
(step 400 um). Before is the release 1.1 GDS (Activ and GatPoly were measured again here with
the same figures, the metal figures are those of an earlier run of the script on that GDS).
After is the final GDS with both kinds of fill. Limits are the kit's density rules.

===========  ============  ============  =================  ==============  ==============
Layer        Global        Global        Least window       Most window     Limits, global
             before (%)    after (%)     before / after     after (%)       and window (%)
===========  ============  ============  =================  ==============  ==============
Activ        34.45         35.25         31.62 / 32.80      37.06           35-55, 25-65
GatPoly      22.20         22.20         19.69 / 19.69      27.02           15 or more
Metal1       29.38         45.24         24.8 / 41.07       49.53           35-60, 25-75
Metal2       16.59         36.87         11.1 / 28.21       51.11           35-60, 25-75
Metal3       21.77         37.62         15.6 / 29.07       50.23           35-60, 25-75
Metal4       21.01         40.88         16.7 / 28.57       55.11           35-60, 25-75
Metal5       16.24         45.13         9.95 / 31.33       62.66           35-60, 25-75
TopMetal1    19.73         48.35         not read / 47.51   49.39           25-70
TopMetal2    24.52         47.29         not read / 47.03   47.32           25-70
===========  ============  ============  =================  ==============  ==============

Every layer now meets its global and window limits. The kit's own density deck
(``run_drc.py --density_only``, 12 minutes on two cores) passed on the final GDS with no
marker, over the rules AFil.g to AFil.g3, GFil.g, M1.j to M5.k, M1Fil.h to M5Fil.k, TM1.c,
TM1.d, TM2.c, TM2.d and the slit rules. On the release 1.1 GDS the same deck (26 minutes)
fails 13 of them: AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c and TM2.c. On Metal3 to
Metal5 the least covered windows lie in
the middle of the die (for example 800 to 1600 um in x and y on Metal5), where the routing
leaves the least room. The most covered lie over the southeast SRAMs, where Metal5 is open
between the straps and fill reaches 62.66%.

flow/density.py took about 8 minutes a layer on Activ and GatPoly and 1 to 5 minutes on each
metal layer. Metal2 to TopMetal2 were measured by a copy of it limited to a list of layers, on
a second core, to save time.

Times on two cores: fill.tcl 3 s (density_fill 2 s), write_def.tcl 1 s, merge_gds.py 15 s,
frontend_fill.py 20 s.

Checks
------

The DEF comparison, the spacing check on the database and the clipping of the GDS were small
scripts of this run and are not kept in the repository.

- The DEF with fill equals the release 1.1 DEF in COMPONENTS, PINS, NETS, SPECIALNETS,
  BLOCKAGES, VIAS and TRACKS, so the fill changed no wire. Only FILLS differs.
- A spacing check on the database's shapes (fill against every wire segment of the same
  layer) found no fill within 0.42 um of a signal wire or within 1.5 um of a clock wire, and
  no fill on Metal1 to Metal4 over an SRAM.
- The router's DRC check (``drt::check_drc``) on the whole filled database found 0
  violations in 3 s, as on the database without fill. It reads fill: a Metal2 fill square
  laid 0.1 um beside a signal wire gave four violations marked "fill".
- The kit's rule tables metal1, metaln, metalnfiller, topmetal1, topmetal1filler, topmetal2,
  topmetal2filler, activ, activfiller, gatpoly and gatpolyfiller (``run_drc.py --table``) were
  run on five clips of 200 x 200 um of the final GDS and of the release 1.1 GDS: standard
  cells (1350, 850), an SRAM corner (1250, 540), the northwest corner (0, 1610), the west edge
  (0, 800) and a gap with Activ fill (0, 440). Every marker lies on a clip's border, where the
  clip cuts shapes, and the two GDS files give the same markers. A clip with three faults laid
  in by hand gave M2Fil.c, M3Fil.a2 and AFil.c, as it must.
- The kit's fill tables (metalnfiller, topmetal1filler, topmetal2filler, activfiller) on the
  whole final GDS gave no marker in 9 minutes on two cores, over M1Fil.a2 to M5Fil.c,
  TM1Fil.a1, TM1Fil.c, TM2Fil.a1, TM2Fil.c and AFil.c to AFil.j. The ordinary spacing tables
  ran on the clips only.

flow/fill.tcl stops on a database that already has fill, and on a fill shape outside the die
(seen with a shape laid outside by a copy of the script). flow/frontend_fill.py stops on a GDS
that already has Activ fill, and on fill outside the die or over a cell (seen with a copy whose
cell space was -3 um, which put 14,783 shapes over cells).

Extraction
----------

The flow's extraction (flow/extraction.tcl with eco/extraction.tcl, ``extract_parasitics``)
sees the fill. On the same database with and without it:

=======================  ===========  ===========
Figure                   Without      With fill
=======================  ===========  ===========
Total capacitance, pF      1,652.72     1,664.36
Clock nets, pF                47.01        47.11
Setup, slow (ns)              0.129        0.125
Setup, fast (ns)              2.894        2.892
Hold, slow (ns)               0.246        0.246
Hold, fast (ns)               0.074        0.074
=======================  ===========  ===========

The fill adds 0.7% to all nets and 0.2% to the clock nets. Sign-off's own extraction with fill
was not run.

Open points
-----------

- In this run the stage was driven by a make include of its own, which is not kept. Release 1.2
  runs it from eco/integration.mk after its ECO (``build/integration/flow/12_fill.odb``), and
  its sign-off configuration reads the filled DEF and GDS.
- Activ reaches 35.25%, 0.25 points over its floor, with all the room that the rows leave.
  Rows that end short of the west and east edges would leave more, and the fill must be run
  again on release 1.2's final rows and straps.
- Metal2 to Metal5 keep only 3 to 6 points over the 25% window floor in the middle of the
  die, and Metal2 1.9 points over its global floor.
- The fill was not run through the sign-off command, and Magic's LVS was not run on the
  filled GDS.
- In the release 1.1 GDS, 663 cells at the row ends reach 0.24 um past the die's west and
  east edges, because their layout is wider than their sites. The row ends change in release
  1.2. The fill stays inside the die.
