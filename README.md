# Kolyma-DBA

Kolyma-DBA (`kolyma_dba`) is the dynamic bandwidth allocation engine of one XGS-PON port of an
OLT MAC. It takes upstream buffer reports from the framer, builds one upstream bandwidth map
a frame for up to `TENANTS` operators sharing the PON, and streams the map back to the framer.
Contracts and the ONU burst table are loaded over an 8-bit register ring, and a test access
port runs memory BIST. It is one flat block in IHP SG13G2 at 125 MHz, with seven tenants and
17 SRAMs.

![Routed layout, Metal5](runs/05_margins_and_grid.png)

The design is **not signed off**. The RTL passes its testbench, mutant and coverage checks, and
the full-size layout is routed with no router violation; the sign-off command's timing and
electrical groups pass on it. The whole sign-off run (DRC, LVS, power, IR drop, gate simulation
and the rest) has not been made yet, and RTL freeze is not declared.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Map length (FIGURE map_cycles) | at most 4,000 cycles | 1,823 | bench, c8ac8ef |
| Testbench runs | all pass | 12 of 12 | bench, 2bc12e9 |
| Mutants (general, control) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | mutants, 2bc12e9 |
| Coverage (lines, branches) | 90%, 90% | 99.56%, 99.29% | coverage, 2bc12e9 |
| Placed cells | about 105,000 | 101,891 placed, 107,593 routed | 05c, 472f84e |
| Setup, all modes, slow corner | 0 ns or better | +0.079 ns (sign-off slack group) | 05c, 472f84e |
| Hold, all modes and corners | 0 ns or better | +0.071 ns (sign-off slack group) | 05c, 472f84e |
| Slew, capacitance, fanout | Liberty and SDC limits | met (sign-off electrical group) | 05c, 472f84e |
| Router violations, antennas | none | 0, 0 | 05c, 472f84e |
| Core skew | at most 0.6 ns | 0.347 ns | 05c, 472f84e |
| Insertion delay | 3.0 ns within 0.3 ns | 3.065 ns | 05c, 472f84e |
| Utilization | 62% | 62.0% | 05c, 472f84e |
| Equivalence, RTL to routed netlist | proved | proved in two steps | equivalence, 1390ad3 |
| IR drop | 1.6% at the workload's power | not yet run | |
| Electromigration | 35% of the LEF DC limit at 1.25x | not yet run on sign-off currents | |
| DRC, LVS | clean | not yet run | |

The tenant count is 7, not the planned 8: the first cell count set it (runs/01_first_count.rst),
so the block holds 17 SRAMs. Skew and insertion come from the flow's clock report at the slow
corner. The runs folder holds the table of runs and a record of each run that decided something.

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
| `make signoff` | the whole sign-off run |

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
