First cell count and the tenant count
=====================================

The first synthesis of the complete RTL ran at commit 51732b6 (the last unit landed there)
with the flow's synthesis script, the slow corner and the flow SDC. The same RTL was then
synthesized at 7 and 9 tenants, and the 8-tenant netlist was placed on the floorplan drawn for
eight tenants.

==========  ==================  =========  ==========================
TENANTS     Synthesized cells   Registers  Placed cells (trial)
==========  ==================  =========  ==========================
7           88,345              16,348     not placed
8           99,922              18,357     115,491 to 124,303
9           110,939             20,373     not placed
==========  ==================  =========  ==========================

Each tenant adds about 11,300 cells: its context with two SRAM wrappers (about 7,200), its
share of the report queues (1,250), of the arbiter's head queues (1,800) and of the burst
lookup and registers. The plan's estimate of 82,000 cells predates the four-entry head queues
and candidate buffers that a tenant needs to continue an ONU burst.

The trial placement at 8 tenants gave 115,491 cells after the first repair and 124,303 after a
later run with more timing repair, so the ratio from synthesized to placed cells is 1.16 to
1.24. We use 1.20, which also allows for the clock tree.

==========  =========================  ================
TENANTS     Placed cells at 1.20       Off 105,000
==========  =========================  ================
7           106,000                    +1,000
8           119,900                    +14,900
==========  =========================  ================

Seven tenants come nearest 105,000 at any ratio in the measured range (7 gives 102,100 to
109,900, 8 gives 115,500 to 124,300), so ``TENANTS`` is set to 7. The floorplan, drawn for
eight, is redesigned for seven (review finding 11).

Not checked: the 7-tenant netlist had not been placed when this was decided, so its own ratio
is not yet measured.
