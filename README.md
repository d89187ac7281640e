# Kolyma-DBA

Kolyma-DBA (`kolyma_dba`) is the dynamic bandwidth allocation engine of one XGS-PON port of an
OLT MAC. It takes upstream buffer reports from the framer, builds one upstream bandwidth map
a frame for up to `TENANTS` operators sharing the PON, and streams the map back to the framer.
Contracts and the ONU burst table are loaded over an 8-bit register ring, and a test access
port runs memory BIST. It is one flat block in IHP SG13G2 at 125 MHz, with seven tenants and
17 SRAMs.

![Routed layout, Metal5](runs/06_first_full_signoff.png)

The design is **not signed off**. RTL freeze is declared at commit a2e9765. On that RTL the
whole sign-off run (run 06c in runs/) passes every check but two: one setup path misses by
0.068 ns in modes func and mbist, and the ring registers' clock skew to the port registers in
mode shift is 1.331 ns against 1.2 ns. Of the project's own checks, the clock skew (0.652 ns
against 0.6 ns) misses. These misses, and the global route's overflow, stand in
signoff/pending with their causes.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Map length (FIGURE map_cycles) | at most 4,000 cycles | 1,823 | 06c, a2e9765 |
| Testbench runs, RTL and final netlist | all pass | 12 of 12, and 24 of 24 gate runs | 06c, a2e9765 |
| Mutants (general, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 06c, a2e9765 |
| Coverage (lines, branches) | 90%, 90% | 100%, 100% (1,383 lines, 561 branches) | 06c, a2e9765 |
| Placed cells | about 105,000 | 102,675 placed, 109,048 routed | 06c, a2e9765 |
| Setup, all modes, slow corner | 0 ns or better | -0.068 ns, one endpoint (func, mbist) | 06c, a2e9765 |
| Hold, all modes and corners | 0 ns or better | +0.068 ns | 06c, a2e9765 |
| Port register skew | 1.2 ns | 1.331 ns in shift, met in func and mbist | 06c, a2e9765 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | 06c, a2e9765 |
| Router violations, antennas | none | 0, 0 | 06c, a2e9765 |
| Core skew (own check) | at most 0.6 ns | 0.652 ns | 06c, a2e9765 |
| Insertion delay (own check) | 3.0 ns within 0.3 ns | 2.949 ns | 06c, a2e9765 |
| Utilization (own check) | 62% | 61.0% placed | 06c, a2e9765 |
| Power, workload | no limit | 184.8 mW | 06c, a2e9765 |
| IR drop | 1.6% at the workload's power | 0.56% (VDD), 0.56% (VSS) | 06c, a2e9765 |
| Electromigration (own check) | 35% of the LEF DC limit at 1.25x | at most 64.0% of that bar (TopMetal2) | 06c, a2e9765 |
| DRC, LVS | clean | clean, clean | 06c, a2e9765 |
| Equivalence, RTL to routed netlist | proved | proved (equivalence, and sign-off's equiv and rtl) | 06c, a2e9765 |
| Scan shift, four-state (own checks) | pass | pass | 06c, a2e9765 |

The tenant count is 7, not the planned 8: the first cell count set it (runs/01_first_count.rst),
so the block holds 17 SRAMs. Skew and insertion come from the project's clock check at the
slow corner with the sign-off run's extraction, and electromigration from its check on the
sign-off run's supply currents. The runs folder holds the table of runs and a record of each
run that decided something, with the outline that 62% utilization gives at freeze.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and
the layout flow through detailed routing to the final DEF, GDS and netlist, the early sign-off
run on the placed DEF, the floorplan and scan rules, and the equivalence check of the placed
and routed netlists against the RTL (through the synthesized netlist). It takes about a
quarter of an hour on this machine.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off command |
| `make synth`, `floorplan`, `grid`, `scan`, `place`, `cts`, `groute`, `route`, `final` | the flow's stages, each from the last one whose inputs changed; `final` writes the DEF, GDS and netlist |
| `make early` | early sign-off run on the placed DEF |
| `make floorplan-rules` | utilization, keep-outs, pin sides, macro orientation, chains and layers |
| `make equivalence` | the placed netlist against the RTL |
| `make checks`, `make check-faults` | the project's own checks, and each one on its bad input |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's checks and their fault cases on its results |
| `make views` | the hand-off views from the routed database (below) |
| `make views-commit` | copies the built LEF and Liberty files into views/ |
| `make check-views`, `make check-views-fault` | the views against the final DEF and flat timing, and the check on a moved pin and a changed arc |

## Hand-off views

`make views` writes the views that the chip reads from the routed database, into build/views
beside the final GDS and netlist of `make final`:

| View | File | Committed |
|---|---|---|
| Abstract | `kolyma_dba.lef` | views/ |
| Timing models, mode func | `kolyma_dba_slow.lib`, `_typical.lib`, `_fast.lib` | views/ |
| Parasitics, the flow's own extraction | `kolyma_dba_slow.spef`, `_typical.spef`, `_fast.spef` | no |
| Constraints as the chip reads them | `kolyma_dba_func.sdc`, `_shift.sdc`, `_mbist.sdc` | no |

The abstract has the die as its outline and every signal pin at its DEF place and layer. Its
supply pins are the six taps a rail on TopMetal2 that sign-off feeds, and every layer from
Metal1 to TopMetal2 is obstructed over the die, with the taps cut out on TopMetal2.

Each timing model is written in a session of its own, with only its corner's cell and SRAM
libraries and its corner's extraction loaded, from the func SDC less its set_driving_cell
lines. Three points matter to the chip:

- The clock pins' min and max clock tree paths carry the mean early and late arrival at the
  block's registers, which is where the port budgets count from. The model writer gives the
  least and greatest arrival over all sinks, SRAMs included, so flow/timing_model.py moves
  the tables onto the means.
- Every arc carries the block's 5% derates. The writer leaves them out of the clock-to-output
  delays, which are scaled to match, so the chip must not derate the block's cell again.
- The raw resets appear as recovery checks against their clocks. Their SDC bound
  (set_max_delay -ignore_clock_latency) is not in the models but stands in the chip SDC.

The chip SDCs keep the clocks, port delays, loads, drivers and the exceptions on ports and
clocks. Derates and the case analysis on the MBIST enable register are left out, so the func and
mbist files differ only in their header.

Each new routed database needs `make views views-commit` and a commit of views/. Sign-off's
rebuilt check then holds the committed views to the built ones, and `make check-views` holds
the built ones to the DEF and to flat timing at each corner.

## Tools

The project needs the machine's `signoff` command (version 1.6d) for sign-off, the team's
synthesis, layout, simulation and equivalence tools (tools/README.rst names them, with
versions and the step each runs), OpenROAD for pictures, Yosys and Verilator for the scan
shift check, and the IHP SG13G2 kit in `$PDK_ROOT`. The block is one flat level, so no flat
timing across a hierarchy is needed.

## Documents

- doc/plan.rst: the specification's plan, with floorplan and clocking
- doc/interface.rst: ports, registers, formats and the outcome of every collision
- doc/design_review.rst: the review findings and the test or run that covers each
