Kolyma-DBA plan
===============

Kolyma-DBA (``kolyma_dba``) is the dynamic bandwidth allocation engine of one XGS-PON port of
the OLT MAC. At the report cut-off of each frame each tenant context walks its report and
contract tables, a merge arbiter places the resulting grants on one upstream timeline, and the
map builder streams the finished map to the framer. The block is flat, in the IHP SG13G2 PDK at
125 MHz, with 19 SRAMs and about 105,000 placed cells at the planned ``TENANTS = 8``.

Ports, formats, registers, collisions and resets are specified in *Kolyma-DBA interface* and
are not repeated here. Figures that only a run can give are marked *to be filled* and are
listed under `Figures still to come`_.

Units
-----

Each unit is one module with the prefix ``kd_``. SRAMs, clock gates, synchronizers and the
crossing FIFOs sit behind wrappers (``kd_sram_256x32``, ``kd_sram_256x64``, ``kd_sram_512x64``,
``kd_clock_gate``, ``kd_sync``, ``kd_reset_sync``, ``kd_clock_mux``, ``kd_async_fifo``).

.. list-table::
   :header-rows: 1
   :widths: 30 28 10 12 20

   * - Unit
     - Module
     - Count
     - Estimate (cells)
     - Placed in
   * - Report ingest
     - ``kd_report_ingest``
     - 1
     - 3,000
     - middle band, east
   * - Tenant DBA context
     - ``kd_tenant_context``
     - ``TENANTS``
     - 6,000 each
     - logic channels
   * - Overhead stage, with the candidate buffers
     - ``kd_overhead_stage``
     - 1
     - 1,500
     - middle band, centre
   * - Merge arbiter, with the head queues
     - ``kd_merge_arbiter``
     - 1
     - 5,000
     - fence at the core centre
   * - Map builder and streamer
     - ``kd_map_builder``
     - 1
     - 3,500
     - map channel
   * - Ring node and crossing
     - ``kd_ring_node``
     - 1
     - 4,000
     - middle band, west
   * - Configuration and status registers
     - ``kd_config_regs``
     - 1
     - 4,000
     - middle band, west
   * - MBIST controller and collars
     - ``kd_mbist_ctrl``, ``kd_mbist_collar``
     - 1 + 19
     - 12,400
     - controller west, collars at their SRAMs
   * - Test access port
     - ``kd_tap``
     - 1
     - 600
     - middle band, west

The estimates add up to 82,000 synthesized cells and were made for one head slot a tenant. The
head queues and candidate buffers described below add three 64-bit head entries and three
36-bit candidates a tenant, about 2,400 bits at eight tenants. At about three cells a bit,
counting the load and read multiplexers, that is some 7,000 cells, so we now expect about
89,000 synthesized cells. Clock tree, hold and repair buffers are taken as 22% on top (a ratio
of 1.22), which gives about 109,000 placed cells.

All SRAM outputs, functional and BIST, are registered with no logic ahead of the register,
which is placed near the macro pins. The load of each read pin is held to the 64 fF limit of
the kit's SRAM views. The 256-word macros give data 5.1 to 5.3 ns after the clock at the slow
corner and the 512x64 6.4 to 6.6 ns, which leaves no room for logic in front of the register.

Data flow
---------

The walk pipeline of one tenant and the shared stages behind it:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stage
     - Unit
     - Work
   * - C0
     - context
     - Read the report and the contract entry of one index
   * - C1
     - context
     - Register both SRAM outputs at the pins
   * - C2, C3
     - context
     - ``share = (weight * SURPLUS[t]) >> 16`` in a two-stage 16x16 multiplier
   * - C4
     - context
     - Entitlement, grant, MIN_GRANT check and poll grant, tag from the candidate table
   * - Buffer
     - overhead stage
     - Candidate buffer, four a tenant
   * - Lookup
     - overhead stage
     - Burst table read for the tenant granted this cycle, output registered at the pins
   * - Head
     - merge arbiter
     - Head queue, four a tenant, with both cost forms formed on load
   * - Place
     - merge arbiter
     - Pick, cost, compare, subtract and write back, in one cycle

Report ingest
~~~~~~~~~~~~~

Ingest checks each report word and puts the good ones in the queue of their tenant. The context
owns its report SRAM port and takes a queued write in any cycle in which its walk does not read.
``rpt_ready`` is a register. It is high only when all queues will still have a free entry after
this cycle's write, so no logic runs from ``rpt_data`` to ``rpt_ready``. After reset the contexts
clear their report tables for 256 cycles. The clear has priority over the walk, and
``frame_sync`` is ignored and counted as missed until it ends.

Walk
~~~~

At ``frame_sync`` each context first takes the reports queued before the cut-off, then walks
its 256 indices from its start index, one read a cycle while it has a candidate credit and a
free tag. The start index is the first index that got no outcome in the last map, so a map
that closes early does not starve the same Alloc-IDs frame after frame. C4 forms
``grant = min(occupancy, peak, assured + share + deficit)``, with the sum in 18 bits, and drops
grants below MIN_GRANT.

A candidate that finds no credit or no free tag at C4 is not held. The walk drops what is
behind it and reads again from that index, which keeps the SRAM read pipeline free of stalls.

Each candidate takes a tag in the candidate table, which keeps what the outcome needs. The
outcome writes the new deficit back through the bit mask of the contract SRAM, so the other
fields of the entry are not touched.

A waiting write-back and the walk take the contract port in turn. The walk goes first when it
read nothing in the last cycle, and the write-back goes first otherwise. A walk that always went
first would fill the candidate table, flush, and read its last indices again for each slot that
a write-back frees, which holds a busy tenant to about one candidate in six cycles. Strict
write-back priority would keep a walk that restarts on a returned credit behind a group of
write-backs for longer than the overhead stage waits. Each candidate needs one read and one
write-back, so over a long run a tenant walks at most one candidate every two cycles, and the
candidate table covers the bursts in between.

Overhead stage
~~~~~~~~~~~~~~

The overhead stage reads one burst table entry a cycle. It grants the read among the tenants
that have a candidate in their buffer and a free entry in their head queue at the arbiter, and
it attaches the ONU's guard and preamble words and burst profile to the candidate. Contexts
and this stage talk by registered valid and credit, because the wires between the channels and
the middle band are long.

A freed head entry takes three cycles to come back loaded: the credit reaches the overhead
stage, the burst table is read, and the result is registered into the queue. The stage takes
the arbiter's registered pop as a free entry in the cycle it arrives, and the queue is loaded
from the burst table's read register, with only the guard and preamble add and the arbiter's
cost add in between. A tenant that is picked in each cycle thus needs the entry in use plus
three on the way, and its head queue has four entries. The candidate credits between context
and overhead stage go round a loop of the same length while the walk runs, so there are four of
them too.

The lookup and the arbiter both handle one offer a cycle, so the arbiter places offers in about
the order in which they were looked up, and a head queue seldom holds more than one. A burst at
the arbiter therefore needs a run of lookups for one tenant. The read is granted round-robin,
but the stage stays on the tenant it served last while that tenant's next buffered candidate
has the same ONU, up to BURST_LIMIT lookups in a row, as the arbiter does with its grants.

A tenant that waits for its turn with a full buffer has stopped its walk. When lookups have
emptied the buffer, the walk, started again by the first returned credit, delivers the next
candidate four cycles later, because the walk reads ahead of a waiting write-back after a cycle
without a read (see Walk_). Over a longer run the walk delivers about one candidate in two
cycles. The run holds the read port for these candidates, because an offer of another tenant in
between would end the burst at the arbiter. A run can find the buffer dry at any of its
lookups, not only after four. It may begin at the end of a full buffer, behind other
candidates of its tenant, or its walk may fall behind its lookups, and the other tenants'
lookups would then take the port.

The hold follows these rules:

- Each lookup of a tenant earns it one wait cycle, and each cycle that the tenant holds the port
  spends one. A tenant keeps at most four (REFILL_WAIT) in hand. The cycles are kept from run to
  run and cleared at the close.
- The first index after a candidate that gives none earns the tenant two cycles (GAP_WAIT).
  The context flags it to the stage (``candidate_gap``) when C4 passes over it. The indices
  after it in the same gap earn nothing. A wait can take in one such gap, so no single wait
  lasts more than six cycles.
- A run holds the port from its first lookup on, within its first eight lookups and below
  BURST_LIMIT, with the tenant's buffer empty, while its context drives the follow-on level,
  while the tenant has room in its head queue, and with a wait cycle in hand. A longer run holds
  no more after its eighth lookup, so that a tenant with one long run does not spend a wait on
  each of its candidates.
- A tenant holds no more once the arbiter has rejected one of its offers in the map. Its slice
  credit or the frame is then nearly used up, so the burst cannot grow much.

The context sets the follow-on level while its next candidate may have the ONU of its last one.
The first index behind the last candidate that may give a candidate decides it, when C3 holds
it or when C4 flushes on it. Skipped and empty Alloc-IDs are passed over, and the decision is
made again when C4 passes over an index. While no index has decided it the level stays set as
long as the walk has indices left, so a run that an idle index interrupts is not ended. A walk
that is stopped for credits or free tags reads on while the level is undecided, so the deciding
index has normally been read by the time the overhead stage empties the buffer. These reads
take the contract and report ports only in cycles in which no report word and no ring request
waits for them, so report writes and ring accesses meet the walk as before. That index is
flushed at C4 and read again with the next credit, together with the up to three indices
issued behind it before C3 decided, which costs up to four more contract and report reads per
stop. The ``workload`` run makes about 2.5% more walk reads than in release 1.1.

Because the level stays set while the walk has indices left, a tenant whose walk has passed its
last candidate and reads only empty indices still holds once, on the cycles it has in hand and the
two that the first empty index earns. This costs at most six cycles for each tenant and map.

Counting the cycles per lookup keeps a later gap covered by the cycle that its own lookup earned
(review case W4). Keeping them per tenant covers a run that begins behind other candidates of its
tenant, which has few lookups of its own when the buffer runs dry (case Y9). The refill after
lookups that empty a stopped walk's buffer spends every cycle in hand, and while write-backs
share the contract port an index without a candidate costs the walk two cycles that no lookup
has earned. The gap's own two cycles cover it, so one skipped or empty Alloc-ID inside a run
does not end the run with the other tenants busy (case Y8). Only the first index of a gap earns
them, so a walk over many empty indices cannot keep a hold going.

Merge arbiter
~~~~~~~~~~~~~

The arbiter keeps a head queue and a re-offer slot for each tenant, all registered inside it.
In each cycle it picks one tenant and places or rejects one offer:

- Within a tenant a waiting re-offer goes ahead of the head queue.
- It stays on the tenant of the last placed grant while that tenant's next offer continues the
  same ONU burst, up to BURST_LIMIT grants in a row. Otherwise it moves on round-robin.
- It adds the guard and preamble when the ONU differs from the last placed grant, and checks
  the cost against the tenant's slice credit, the words left in the frame and the entries left
  in the map.
- It subtracts, writes back and sends the grant to the map builder, or sends a reject back to
  the context.

This loop must close in one cycle. We form both cost forms (size alone, and size plus guard and
preamble) when an entry is loaded into a head queue, and keep eligibility in registered flags,
so the cycle holds a pick, a select, a compare and a subtract. The arbiter sits in a fence at
the core centre to keep the loop short.

Re-offer
~~~~~~~~

A reject returns the room left less the guard and preamble of the candidate's ONU, and the
tenant is not eligible again until its re-offer arrives or is dropped. This keeps the room for
the re-offer. The re-offer path is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - Reject registered at the arbiter
   * - 1
     - Reject registered at the context
   * - 2
     - Reduced offer ``min(size, room)`` formed and registered, or the candidate dropped
   * - 3, 4
     - Two registers back to the re-offer slot at the arbiter

The re-offer reaches the arbiter in 4 cycles against the specification's 6. A candidate is
re-offered once, and a second reject drops it to the deficit. An RTL assertion holds each
re-offer or drop to 6 cycles after its reject.

Map close and streaming
~~~~~~~~~~~~~~~~~~~~~~~

The close conditions are listed in "Frame sync and the map" of *Kolyma-DBA interface*. The map
builder writes each accepted grant with its HEC into one SRAM of the ping-pong pair. At the close
it swaps the pair and streams the closed map while the next one is built. A map with no entries
is not streamed. The builder cannot swap while a stream is unfinished, so it holds the arbiter,
which places no entry while the previous map still streams.

Alloc-IDs, start times and polls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each tenant has a 14-bit ALLOC_BASE register, written over the ring. A map entry carries
  ``ALLOC_BASE[t] + index``, and the framer maps a report's tenant and index to an Alloc-ID by
  the same rule.
- All allocations carry DBRu = 1, so each one brings back a buffer report.
- Only the first allocation of an ONU burst carries the start time from the timeline. A grant
  that continues the burst of the grant before it carries StartTime 16'hFFFF.
- Idle Alloc-IDs are polled. On each POLL_INTERVAL-th map, a provisioned Alloc-ID (peak rate
  not 0) with occupancy 0 gets a grant of MIN_GRANT, so that it can report again. A poll grant
  leaves the deficit as it is.
- The post-reset clear erases the ONU field of all report entries, and an idle Alloc-ID would
  keep ONU 0 until its first report. The ring can therefore write the ONU field of a report
  entry alone, so that polls go out with the right ONU and its guard and preamble.

Queue and table depths
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Store
     - Depth
     - Unit
     - Reason
   * - Report queue
     - 8 words a tenant
     - ingest
     - One entry covers the word that can arrive while the registered ``rpt_ready`` falls. The
       other seven take a run of reports to one tenant while its walk holds the report port. A
       longer run only lowers ``rpt_ready`` for a few cycles.
   * - Candidate table
     - 16 a tenant (4-bit tag)
     - context
     - At full rate a tenant holds about 12 tags: four candidates under the buffer credits,
       four under the head queue credits, one waiting for its re-offer and about three outcomes
       on their way back. The other four cover deficit write-backs still waiting for the
       port. A full table stops the walk, so it costs cycles and loses no candidate.
   * - Candidate buffer
     - 4 a tenant
     - overhead stage
     - The candidate being taken plus three in the credit loop.
   * - Head queue
     - 4 a tenant
     - merge arbiter
     - The entry in use plus three in the refill loop.
   * - Re-offer slot
     - 1 a tenant
     - merge arbiter
     - A tenant is not eligible while its re-offer is on the way, so it has at most one.
   * - Ring request FIFO
     - 4
     - ring node
     - A ring frame takes 12 ``ring_clk`` cycles (48 ``clk`` cycles), and the core takes a
       register access within a few cycles. The extra entries hold table writes that wait
       for their SRAM port while a walk runs. When it is full the node answers busy.
   * - Ring response FIFO
     - 2
     - ring node
     - A read request is refused while an earlier result waits to be collected, so at most one
       result is in flight. Two is the smallest depth of the Gray-pointer FIFO.

Map-cycle budget
----------------

The arbiter resolves one offer a cycle, so a map takes one cycle for each candidate and one for
each re-offer, and more where no tenant has an offer ready. With each index a candidate that is ``TENANTS x 256`` cycles plus the
rejections, about 2,000 at 7 tenants (2,300 at 8). The specification allows 4,000 cycles from
the report cut-off, inside a frame of 15,625 cycles. The walks start after taking the queued
reports (up to eight words), and the first offer reaches the arbiter some twenty cycles after
``frame_sync``, which is small against the margin.

With BURST_LIMIT above one, a lookup run may hold the port for its tenant's next candidate
(see `Overhead stage`_). Each wait cycle is earned by a lookup of the same tenant or by the
first index without a candidate behind one of its candidates, so one index adds at most two
wait cycles and no single wait lasts more than six cycles. A tenant holds only until the
arbiter has returned its first rejection in the map, and head credits allow at most four of its
offers between lookup and decision, so the offers that earned a wait were accepted, apart from
at most four for each tenant. Two bounds follow:

- Lookups, waits and re-offers together come to at most twice the indices walked plus four for
  each tenant. A candidate is looked up once and either earns a wait before its tenant's first
  rejection or may be re-offered after it, a gap earns two, and a walk covers at most 256
  indices.
- The waits of a map are at most three for each accepted offer plus twenty for each tenant.
  The lookups before a tenant's first rejection are its accepted offers and at most four more,
  and each gap that earns follows a candidate that was looked up or still waits in the buffer,
  at most four more again. A map closes at 512 entries, so the waits are at most
  3 x 512 + 20 x TENANTS.

.. list-table::
   :header-rows: 1

   * - Tenants
     - Indices
     - Lookups, waits and re-offers at most
     - Waits at most
   * - 7
     - 1,792
     - 2 x 1,792 + 7 x 4 = 3,612
     - 1,676
   * - 8
     - 2,048
     - 2 x 2,048 + 8 x 4 = 4,128
     - 1,696

The bounds hold for every BURST_LIMIT, up to its largest value of 255, because the wait count
does not depend on it. A map without any rejection places every offer and closes at the 512th,
so its lookups and waits come to at most 512 + 1,676 = 2,188 cycles at seven tenants (the maps
of review case Y6 took 810), far below CYCLE_BUDGET. Runs hold only within their first eight
lookups, so one long run of each tenant waits far less than once for each candidate. The map
built for the waits' worst case, one run of 73 candidates for each of seven tenants at
BURST_LIMIT 255, takes 895 cycles. At eight tenants only a map with many rejections can pass
CYCLE_BUDGET, whether or not it waits.

The count above leaves out the cycles in which no tenant has work for the port. A tenant is not
eligible at the arbiter from a reject until its re-offer arrives or is dropped, up to six cycles
later, and a tenant that is left alone with drops at the end of a map leaves the port idle
meanwhile (*Kolyma-DBA design review*, case Y7). Ring accesses to the burst table take lookup
cycles too. CYCLE_BUDGET is therefore the bound of last resort at seven tenants as well. The
forced close 3,900 cycles after ``frame_sync`` (its reset value) leaves 100 cycles for the close
to take effect within the specification's 4,000, and the candidates not yet looked up get no
grant in that frame. The testbench prints the longest map of a run as ``FIGURE map_cycles``.

A framer that holds ``map_ready`` low delays the next map, because the arbiter waits for the
stream to end. In normal use the previous stream ended some 11,000 cycles earlier.

Sizing
------

``TENANTS`` is accepted from 4 to 10. The first synthesis at ``TENANTS = 8`` counts the real
cells, and ``TENANTS`` is then set to the value whose placed count comes nearest 105,000.
Placed cells are taken as synthesized cells times a ratio, 1.22 until the first trial
placement measures it. The count, the ratio used and the choice are recorded with the runs
(runs/).

- The first synthesis at ``TENANTS = 8`` gave 99,922 cells and at 7 gave 88,345. The trial
  placement at eight measured a ratio of 1.16 to 1.24, so seven tenants, at about 106,000
  placed cells, came nearest, and ``TENANTS`` is 7.
- At seven tenants the layout places about 101,000 cells and routes about 109,000, with the
  clock tree, repair and hold buffers.

The floorplan below is redrawn for 7 tenants from the one drawn for eight.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 8 ns, 40 ns in ``shift``
     - Core, MBIST, and the ring registers in ``shift``
   * - ``ring_clk``
     - 32 ns
     - Ring node and its side of the crossing
   * - ``tck``
     - 50 ns
     - Test access port

The three clocks are asynchronous to each other. Setup uncertainty is 0.24 ns and hold
uncertainty 0.05 ns in all modes, with 5% OCV on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 14 18 22

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - MBIST enable
     - Ring registers on
     - Ring-core crossing exceptions
   * - ``func``
     - 8 ns
     - 0
     - 0
     - 0
     - ``ring_clk``
     - applied
   * - ``mbist``
     - 8 ns
     - 0
     - 0
     - 1
     - ``ring_clk``
     - applied
   * - ``shift``
     - 40 ns
     - 1
     - free
     - free
     - ``clk``
     - not applied

The values are set by case analysis on the ports and on the output of the MBIST enable
register. In ``shift`` the ring registers run on ``clk`` through ``kd_clock_mux``. We leave
``scan_en`` free there so that both shift and capture are timed, and we leave out the ring-core
crossing exceptions, so the paths between ring and core flops are ordinary ``clk`` paths whose
hold is checked in capture. The constraints used by placement and routing leave ``test_mode``
free and declare the two clocks at the mux output physically exclusive.

The crossings are the ring FIFOs in both directions, the TAP start bit into ``clk`` with the
status coming back as held data qualified by a synchronized done, and each reset release. Each
is bounded by ``set_max_delay -ignore_clock_latency`` of at most one destination period, with
its hold check removed. There are no clock groups apart from the mux outputs.

Port budgets, counted from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1
   :widths: 38 14 12 12 24

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Modes
   * - ``rpt_valid``, ``rpt_data``, ``frame_sync``, ``map_ready``
     - ``clk``
     - 3.6
     -
     - ``func``, ``mbist``
   * - ``rpt_ready``, ``map_valid``, ``map_data``, ``map_last``
     - ``clk``
     -
     - 3.2
     - ``func``, ``mbist``
   * - ``ring_in``, ``ring_in_frame``, ``ring_out``, ``ring_out_frame``
     - ``ring_clk``
     - 14.4
     - 14.4
     - ``func``, ``mbist``
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 25
     - 25
     - all
   * - Any other port with a path
     - its clock
     - 25% of the period
     - 25% of the period
     - all

``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck``, so their budget counts from
that edge. Minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_2``, clock inputs by
``sg13g2_buf_8``, and each output drives 20 fF.

Ring crossing and resets
------------------------

Ring requests cross to ``clk`` in a four-entry Gray-pointer FIFO and read data comes back in a
two-entry one. The pointers and FIFO words have no asynchronous reset. Each side keeps a down
flag and an acknowledge flag and sees the other side's flags through a two-flop synchronizer.
After a reset on either side the crossing comes back up in this order:

1. The side in reset raises down. Its reset sets the flag, and the flag stays up until it is
   acknowledged.
2. The other side sees it, stops pushing and popping, clears its own pointers synchronously in
   its own clock and raises its acknowledge.
3. Once its reset is released, the side that went down sees the acknowledge, clears its own
   pointers and lowers down.
4. The other side lowers its acknowledge. A side pushes or pops again only when it sees
   neither flag of either side.

No pointer is cleared by the reset of the other domain, so no pointer moves under a reader or
writer that is still running. While the crossing is down the node answers busy.

The minimum reset lengths are given in "Resets" of *Kolyma-DBA interface*. ``rst_n`` and
``ring_rst_n`` must both be held for at least 4 ``ring_clk`` cycles (128 ns). A side sees the
other side's down flag at most three cycles of its own clock after the assertion (up to one cycle to
its next edge and two synchronizer stages), and one more cycle registers its stop and pointer
clear. With four ``ring_clk`` cycles the ring side has stopped before a core reset can end, so
the core side is always released into a crossing whose other side is already stopped. The
handshake itself would survive a shorter pulse, because down is held until acknowledged. The
same 128 ns is the 16 ``clk`` cycles given for ``clk``, much more than the four that the core
side needs, and one length then serves both resets. Both resets enter their domain through the
synchronizer, on the second or third edge after the pin falls, and leave it the same way, so a
domain stays in reset for at least one cycle of its clock less than the pin. For ``ring_rst_n``
that leaves at least 96 ns, still far above the four ``clk`` cycles.

Test
----

Scan
~~~~

- Full scan in eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced to within one
  flop. Shift runs at 25 MHz. Chain length is the flop count over eight, about 2,040 flops at
  seven tenants.
- Scan flops come in at the floorplan by a swap, and the chains are stitched by location after
  the first global placement. Each chain leaves through an AND gate with ``test_mode``, so
  that ``scan_out`` stays at 0 in functional use.
- With ``test_mode`` high the ring registers shift on ``clk`` through ``kd_clock_mux`` and the
  reset synchronizers are bypassed, so the reset pins are driven from the ports.
- The TAP and its registers stay out of the chains, because the test access port must keep
  working during scan.
- No chain ends on the first stage of a synchronizer. In capture that stage samples another
  domain, and at the end of a chain its value would go straight to ``scan_out``.

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` behind ``kd_clock_gate``, with their test enable on
``scan_en``. Two kinds are used:

- In each context only the walk pipeline (C0 to C4 with the multiplier) is gated, and only
  between walks. The SRAM port control, the candidate table and the outcome path stay on the
  free clock, because report writes, contract writes and deficit write-backs arrive at any time.
- The MBIST controller and collars are gated outside BIST runs.

Memory BIST
~~~~~~~~~~~

The controller runs March C- on all 19 SRAMs at once, on ``clk`` at 125 MHz, through the macros'
BIST ports. It broadcasts a small bus (operation, 9-bit address, data background, compare
flag) to one collar at each SRAM. A run takes ten operations an address over 512 addresses,
about 5,120 cycles or 41 us. Collars of the 256-word macros skip the upper half of the
addresses, so that all macros see the same March elements.

A collar drives the BIST port of its SRAM, registers ``A_DOUT`` near the pins and compares
one cycle later. The 512x64 leaves about 1 ns after its data for a register at the pins and no
time for a 64-bit compare in the same cycle. ``A_CLK`` and ``A_BIST_CLK`` of a macro share one
leaf net, and ``A_DLY`` is tied to 1. Each SRAM has a fail bit, read through the TAP as
described in "Test access port" of *Kolyma-DBA interface*.

Floorplan
---------

The floorplan is drawn for ``TENANTS = 7``. The scripts find the macros by query and derive the
rows from the count, so a count of 4 to 8 gets the same scheme.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 36 8 18 16

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - Report table, one a tenant
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 7
     - 416.64 x 118.78
     - 7 x 0.0495
   * - Contract table, one a tenant
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 7
     - 784.48 x 118.78
     - 7 x 0.0932
   * - ONU burst table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - 0.0495
   * - Map ping-pong pair
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - 2 x 0.1501
   * - Total
     -
     - 17
     -
     - 1.348

The specification's 1.43 mm2 counts eight tenants and takes the 256x64 at 0.085 mm2, where the
PDK's macro is 0.093 mm2. All macros are single-port, so each unit that shares one gives its
port priority, and *Kolyma-DBA interface* gives the outcome of each collision.

Outline
~~~~~~~

The core is sized from the trial layout at seven tenants. Placement gave 1.77 mm2 of cells.
The clock tree, repair and hold buffers add about 5% by global routing, which gave 1.87 mm2,
and utilization is judged on the routed layout. With 1.35 mm2 of macros that is 3.22 mm2, so
62% needs a core of 5.19 mm2.

The macro rows set the least width. A row holds, from west to east, the 79.68 um west channel,
a report and a contract macro with a 29.6 um gap between them (1,230.72 um), the spine, and the
mirrored pair with its report macro at the east edge. With a 365 um spine that is
79.68 + 2 x 1,230.72 + 365 = 2,906.12 um, rounded up to 2,906.40 um (6,055 sites). The macros have
no halo at the core edge. The west channel and the gaps were first drawn at 60 and 20 um
(2,867.52 um in all). Run 07 widened them by what the locked outline of 5.277 mm2 still allowed,
because every wire between the band and a north or south quarter passes one of them (see
Routing capacity below). At 80 and 30 um the macro pairs were 1,231.12 um wide, not a whole
number of 0.48 um sites, so the spine's rows stopped 1.76 um short of the east contract macros
and left too little P-well beside the SRAMs' N-well (34 NW.b1 markers in run 07c). Run 08 puts
every macro edge that faces a row on the site grid, so those rows abut the macros.

At that width 5.19 mm2 needs a core about 1,810 um tall. We take the height out of the two
logic channels, which shrink from 400 to 352 um, and keep the middle band at 590 um, because it
must hold the stacked map pair (2 x 191.34 + 167 = 549.68 um) with room above and below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Band, north to south
     - Height (um)
     - Orientation
   * - North outer macro row
     - 118.78
     - R0
   * - North logic channel
     - 352
     -
   * - North inner macro row
     - 118.78
     - MX
   * - Gap, with the rounding to whole rows
     - 21.50
     -
   * - Middle band
     - 590
     -
   * - Gap
     - 20
     -
   * - South inner macro row (west quarter only)
     - 118.78
     - R0
   * - South logic channel
     - 352
     -
   * - South outer macro row
     - 118.78
     - MX
   * - Core height, 4 x 118.78 + 2 x 352 + 590 + 40, in whole rows
     - 1,810.62
     - 479 rows

The core is 2,906.40 x 1,810.62 um (5.262 mm2), and the die is the same rectangle. That is
1.61:1 rather than the specification's 1.5:1. At the rows' width a 1.5:1 outline is 1,912 um
tall and 57% full, which is the outline that was drawn for eight tenants. We hold the 62% and
accept the longer outline, since the width cannot shrink below the rows.

.. code-block:: text

   north +--+------------------------+-------+------------------------+
         |  | rpt0 | ctr0      (R0)  |       | ctr2      (R0) | rpt2  |
         |  |  channel, ctx 0 and 1  | spine |  channel, ctx 2 and 3  |
         |  | rpt1 | ctr1      (MX)  |   N   | ctr3      (MX) | rpt3  |
   west  |  +------------------------+ - - - +------------------------+ east
   ring  |  ring node, TAP,  | overhead stage, burst |  map pair and    | framer
   TAP   |  MBIST controller | table, arbiter fence  |  builder         | links
   scan  |  +------------------------+ - - - +                        |
         |  | rpt4 | ctr4      (R0)  |       |  ingest, map builder   |
         |  |  channel, ctx 4 and 5  | spine |  channel, ctx 6        |
   clk ->|  | rpt5 | ctr5      (MX)  |   S   | ctr6      (MX) | rpt6  |
   south +--+------------------------+-------+------------------------+

The narrow strip along the west edge is the west channel, and the dashed lines mark the spine
throats beside the inner rows.

- Tenants 0 and 1 sit in the northwest quarter, 2 and 3 in the northeast and 4 and 5 in the
  southwest. The two rows of a quarter face each other across its channel, the even tenant R0
  above it and the odd tenant MX below.
- Tenant 6 is alone in the southeast quarter. It takes the outer row at the south edge, MX with
  its pins up. The inner row is left empty, and that row with its 20 um gap (1,231.12 x
  138.78 um, 0.17 mm2) joins the east end of the middle band, where the ingest and the map
  builder are placed. A tenant that is alone in its quarter always takes the outer row.

The macro signal pins lie along the bottom edge in R0, so each SRAM faces its logic channel.
The SRAMs block Metal1 to Metal4, and Metal5 runs east-west, so no bus crosses an SRAM row.
Gaps under 40 um between macros get soft blockages.

Middle band
~~~~~~~~~~~

The middle band carries the data path from west to east: ring node, TAP and MBIST controller at
the west edge, the overhead stage and burst table west of the arbiter fence, the arbiter fence
at the core centre, and ingest and map builder towards the east. The burst table sits one
40 um channel west of the fence, with its pins up towards the overhead stage. The two map
macros sit at the east edge one above the other, with their pins facing each other across a
167 um map channel that holds the builder. That leaves 20.16 um above and below the pair.

The merge arbiter's fence is sized from the arbiter's own cell area, with the scan flops that
replace its registers, at 55% fill. At seven tenants it is 825 x 510 um and holds about 12,000
cells.

Spine throats
~~~~~~~~~~~~~

Beside an inner row every wire between the middle band and the quarters on that side passes
through the spine, the west channel or the gap of a macro pair. The first placement at
seven tenants put 1,544 cells in the north throat, the configuration registers' read data
registers among them, and global routing then found 2.1% of the die over what detailed routing
can fill, worst in the north throat (147%). The spine and the west channel beside each inner
row, with the gap next to the band and 15 um beyond each mouth, therefore hold no rows, and
neither do the gaps of the macro pairs. No cell pin takes Metal2 there, and with no rails the
grid drops no via stacks into the throats, so their Metal2 and Metal4 tracks are left to the
passing wires. Repair buffers go just outside. Rows on the die's north and south edges are left
out too, so that no rail or via stack stands past the die.

Routing capacity
~~~~~~~~~~~~~~~~

The global router sees the supply straps, the SRAM grids and the trunk's wide rule in the
database and takes their tracks itself. What it does not see is pin access and the room that
detailed routing needs beside each wire, so the adjustments cover those two alone.

- Every layer keeps 15% for detailed routing.
- On Metal2 each signal pin of a cell is reached by a via from Metal1, and that via takes one
  Metal2 track out of use across its gcell. The placed layout of run 06 holds 7.3 pins in each
  gcell that holds any (scripts/routing_capacity.tcl), against 14 Metal2 tracks a gcell, so pin
  access takes 52% of Metal2 over the rows. The global routing stage cuts that share over every
  stack of rows, and nowhere else.

Run 06c had taken 65% of Metal2 and 50% of Metal3 everywhere, the throats included, and ended
global routing with 10,624 tracks over that capacity, almost all of it on wires crossing the
north inner row. The congestion map of run 07 is in the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step, runs 07 and 08
     - Overflow (tracks)
     - Gcell edges
   * - Run 06c, blanket adjustments
     - 10,624
     - 5,893
   * - Derived adjustments, pin access over rows
     - 5,009
     - 2,764
   * - Throats 15 um past their mouths, gap rows taken out
     - 2,137
     - 1,413
   * - West channel 80 um, pair gaps 30 um
     - 585
     - 452
   * - The same floorplan with the burst refill RTL, run 07c
     - 1,980
     - 1,114
   * - Macros on the site grid (west channel 79.68 um, pair gaps 29.6 um), run 08a
     - 1,789
     - 876

Densities
~~~~~~~~~

Densities from the utilization script on the placed and on the routed layout of run 04. The
script's channels start at the report macros, so the west channel counts with the spines.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Region
     - Free area (mm2)
     - Placed
     - Routed
     - Contents
   * - Northwest, northeast and southwest channels
     - 0.430 each
     - 63%
     - 67%
     - two contexts and four collars
   * - Southeast channel
     - 0.430
     - 32%
     - 33%
     - one context and two collars
   * - Middle band, less its macros
     - 1.461
     - 45%
     - 47%
     - all other units
   * - Map channel, within the band
     - 0.131
     - 60%
     - 64%
     - map builder and two collars
   * - Spines, west channel, gaps and most of the freed row
     - 0.663
     - 24%
     - 25%
     - buffers and shared logic
   * - Core
     - 5.192
     - 60.0%
     - 62.0%
     - cells and macros

The paired channels end near the 65% that finding 7 of *Kolyma-DBA design review* set. The
southeast channel and the freed row leave room at the band's east end.

Spines
~~~~~~

Each spine is 365.28 um wide. North-south wires use Metal2 and Metal4 at 0.48 um, 761 tracks
each, 1,522 in all. In the placed layout 1,262 signal nets cross the north inner row and 941
the south one. The north figure is above the plan's 1,030 because the configuration registers
take the 64-bit table read data of each tenant separately, which is 256 of those nets. The north
spine carries most of them, and the west channel and the pair gaps take the rest. Tenant 6
reaches the band through the freed row and not through the south spine.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 46 8 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span
   * - East
     - Metal3
     - ``rpt_*``, ``frame_sync``, ``map_*``
     - 134
     - map channel, 167 um
   * - West
     - Metal3
     - ring (20), TAP (6), scan (18), ``rst_n``
     - 45
     - middle band, 590 um
   * - South
     - Metal4
     - ``clk``
     - 1
     - west channel, 40 um from the corner

The framer pins are about 1.25 um apart in the map channel, where the builder's stream registers
sit. The report path runs some 800 um west to the ingest, within the 4.16 ns that the 3.6 ns
input budget leaves after the setup uncertainty. ``rpt_ready`` has 4.56 ns for the way back.
Signals are routed on Metal1 to Metal5.

Clock tree
----------

``clk`` enters at the southwest corner, far from the SRAMs and the east-edge framers. We build
the trunk with our own script, because the tree builder's usual buffer spacing would spend
about 4 ns on the trunk alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Segment
     - Length (um)
     - Route
   * - Pin to the core's centre line
     - 905
     - north in the west channel, Metal4
   * - Centre line to the root
     - 1,404
     - east along the middle band, Metal5
   * - Root to a channel centre line
     - 610
     - north or south in a spine
   * - Along a channel to its far end
     - up to 1,221
     - east or west in the channel

- The clock input buffer sits at the foot of the west channel. ``sg13g2_buf_16`` repeaters
  follow at the turn into the middle band and then about 700 um apart, the last of them at the
  root. The root sits at the core centre (1,453.68, 905.31 um), in the middle band. Further
  ``sg13g2_buf_16`` stages are added at the root, up to eight, until the mean insertion of
  the placement estimate comes within half a stage of the target plus 0.34 ns, by which that
  estimate read the tree above sign-off's extraction of run 07b's routed layout.
- Trunk nets carry a non-default rule of double width and spacing, 0.40 um wide with 0.42 um
  spacing.
- Below the root each region has a tree of its own, so that no tree net crosses an SRAM row.
  The root net feeds one ``sg13g2_buf_16`` for the north channel and one for the south
  channel, each straight above or below the root in the spine, and one for each half of the
  middle band at the centroid of its sinks. Each region's tree is built over its own sinks, with
  the SRAM clock pins that face that region. The floorplan rules fail on any clock wire below
  the trunk that runs over a macro.
- The regions' trees come out with different depths. Buffers (``sg13g2_buf_4``, about 0.13 ns
  at the slow corner) go in ahead of the earlier regions' buffers until each region's mean is
  within half a stage of the latest one's. The trunk is then lengthened at the root until the
  mean insertion reaches its target.
- The MBIST gate clocks a collar beside every SRAM. It moves to the root, a trunk buffer beside
  it drives its net, and that net is split by region like the root net, with each region's
  collars balanced like a region.
- ``ring_clk`` has a small tree of its own at the ring node behind ``kd_clock_mux``. In
  ``shift`` the mux passes ``clk``. Its ``clk`` input is taken from the trunk near the ring node
  (about 0.49 ns), with buffers ahead of it until the ring registers reach the core mean, so
  that the port registers of both sides arrive together.
- ``tck`` has a small tree at the TAP.
- The stage report lists the ten earliest and ten latest registers with their region.

Targets, measured by our own script with sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Target
   * - Skew, ``clk``, at the slow and the fast corner
     - at most 0.6 ns
   * - Mean insertion delay, ``clk``, at the slow corner
     - 3.0 ns within 0.3 ns, to match the framers

Extraction and repair
---------------------

The flow extracts the routed layout itself and repairs on that extraction, so its extraction
must read as sign-off's does. On run 06c's layout the two were compared over the 200 worst
endpoints of each mode at both corners, and net by net over all 109,970 nets.

- The database held 2 ohms a via cut, where the technology LEF and sign-off give 20 on Via1
  to Via4. The flow's nets had 26% of sign-off's resistance.
- The flow's extraction counts cell pins and SRAM obstructions next to a wire as metal, which
  sign-off's does not, so pin access and Metal5 over the SRAMs read heavier.

The flow now sets the LEF's via resistance, extracts with no context layers, and scales each
layer's capacitance (Metal2 1.123, Metal3 1.075, Metal4 1.174, Metal5 1.058) in a copy of the
rules, with the corner units 1.12 (slow) and 0.88 (fast) as before. The median difference is
then within 20 ps on every mode and corner, and the worst slack reads -0.071 ns against
sign-off's -0.068 ns. ``make timing-correlation`` repeats the comparison on each sign-off run.

The 90th percentile of the difference on slow setup is still 80 ps, so the repair margins
stay above it: setup 0.1 ns and hold 0.05 ns at every stage from the clock tree on.

The ECO stage runs after detailed routing. It reads the routed layout with that extraction,
repairs slew, capacitance, setup and hold, routes the touched nets again, fills and extracts
once more, and reports the figures before and after with the cells it added, resized or
removed.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Layer
     - Direction
     - Use
     - Width and pitch
   * - Metal1
     - horizontal
     - rails along the rows
     - 0.44 um, 3.78 um rows
   * - Metal5
     - horizontal
     - straps over each SRAM row, picking up the macros' Metal4 supply pins
     - 2 um at 20 um
   * - TopMetal1
     - vertical
     - straps over the whole core, with stacks of two cuts down to every rail
     - 6 um at 60 um
   * - TopMetal2
     - horizontal
     - straps over the whole core, one pair on each of the north and south edges
     - 6 um at 49.85 um

The Metal5 pitch leaves about 70% of the Metal5 tracks over the SRAM rows for signals. Only two
via columns drop from TopMetal1 to the rails, so that each stack blocks few Metal2 and Metal4
tracks. The TopMetal2 pitch is the core height less one pair, divided into whole steps, so
that the first pair lies on the south edge and the last on the north edge.

The supply comes from six taps a rail on TopMetal2, three on the north edge and three on the
south. On the south edge VSS lies at y 0 to 6 um and VDD at 10 to 16 um. On the north edge VSS
lies at 1,794.60 to 1,800.60 um and VDD at 1,804.60 to 1,810.60 um. The SRAM array supply joins
the core supply. In releases 1.0 and 1.1 the taps are 6 x 6 um squares on the edge straps at
one sixth, one half and five sixths of the width (484.40, 1,453.20 and 2,422.00 um), and a chip
wire on TopMetal2 can reach only the three south VSS taps from outside the die.

Edge straps and taps
~~~~~~~~~~~~~~~~~~~~

Release 1.2 carries every tap to the die edge, so that the chip can feed the block by wires on
TopMetal2, the top layer of the kit.

- The outer strap of each edge reaches the die edge. On the north edge the VDD strap is widened
  by 0.02 um to 1,804.60 to 1,810.62 um.
- The outer net's taps are 10 um wide parts of its own strap: VSS on the south edge, VDD on the
  north edge.
- The inner net's taps are fingers, 10 um wide, from its strap through a break in the outer
  strap to the die edge: VDD on the south edge, VSS on the north edge. Each finger is a pad
  level with the outer strap and a link to the inner strap. The break leaves 4 um of clearance
  on either side of the finger.
- Each tap lies midway between two TopMetal1 strap pairs, so that no break takes a TopVia2
  array with it. The VDD taps are in the gaps nearest one sixth, one half and five sixths of the
  width (485, 1,445 and 2,405 um), and each VSS tap is in the gap to the west of its VDD tap
  (425, 1,385 and 2,345 um). The two nets' taps are thus 60 um apart on both edges.
- The abstract opens TopMetal2 over each tap, from the die edge to the far side of its strap.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Shape
     - Width
     - Current at 1.25 times the workload
   * - Tap or finger
     - 10 um
     - the tap's own, 23 to 35 mA; the bar of 5.6 mA/um needs 6.2 um
   * - Inner strap beside a finger
     - 6 um
     - the finger's current, split both ways to the TopVia2 arrays 25 and 35 um away, 19 mA
       at most (56% of the bar)
   * - Outer strap beside a break
     - 6 um
     - only its own side's current; a stub towards the break carries under 1 mA

The currents come from the review of the arrangement (design review, cases X1 to X8), which ran
the drop analysis of release 1.1 again with the breaks, fingers and feed points applied to a
copy of the layout. The widths leave room for uneven sharing between the taps. Each tap must be
connected: a chip that feeds only one edge of a rail runs its fingers over the bar.

Row ends and fill
~~~~~~~~~~~~~~~~~

The cells' N-well and pSD reach 0.24 um past their sites, so one whole 0.48 um site stays free
at both ends of every row on the west and east die edges. The rows themselves keep their
length, and placement blockages cover the end sites. The rows start 3.78 um inside the south
and north edges, so nothing of a cell reaches past those.

The block brings its own fill, since the abstract obstructs every layer over the die and the
chip's fill cannot enter it. Fill is placed after routing, keeps its distance from signal and
clock wires, and stays out of the SRAMs' obstructions.

IR drop
~~~~~~~

The specification allows 2% static drop a rail at 1.25 times the peak power. The drop is linear
in current, and sign-off analyses at the workload's own power, so each rail is held to
2% / 1.25 = 1.6% there. The drop counts from the TopMetal2 taps. The chip grid above the taps
needs its own share at chip level.

Electromigration
~~~~~~~~~~~~~~~~

Straps and vias must stay under 70% of the LEF DC limit after that limit is halved for a 15-year
life at 125 C junction. That is 35% of ``DCCURRENTDENSITY`` at 1.25 times the peak power. Our
script multiplies the per-segment currents that sign-off writes by 1.25 and holds them to:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - LEF ``DCCURRENTDENSITY``
     - Allowed (35%)
   * - Metal1
     - 1 mA/um
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.70 mA/um
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
   * - TopMetal2
     - 16 mA/um
     - 5.6 mA/um
   * - Via1 to Via4
     - 0.4
     - 0.14
   * - TopVia1
     - 1.4
     - 0.49
   * - TopVia2
     - 10
     - 3.5

The cut layers take the same factor on the value that the LEF gives them. A 6 um TopMetal2 strap
can carry 33.6 mA, so a tap that feeds its edge strap both ways delivers up to 67 mA, and six
taps about 400 mA a rail at 1.25 times the peak. That bounds the peak rail current near 320 mA.
The workload's peak power is *to be filled from the workload run*.

The rails and stacks carry most of the risk. A rail is fed by a stack at each TopMetal1 strap of
its net, so a rail segment next to a stack carries the current of half a strap pitch of its row.
In a trial analysis of the placed layout with every net toggling in 25% of the cycles
(198 mW), the worst rail segment, in the arbiter fence, reached 99.8% of the limit and the
worst stack 55% of its own. Straps 40 um apart would take a third off both, but in a trial
layout they put TopMetal1 vias of a core stack and of the burst table's Metal5 straps side by
side (seven router violations), so the straps stay 60 um apart until sign-off's currents show
the need. The same trial with activity propagated from the inputs put rails in the map
channel at 12 times the limit. There the check code's XOR trees sum the toggle rates of their
inputs to several toggles a cycle, which no simulated workload gives, so we did not size the
grid for it. Both trials are estimates. The check holds the grid to the currents of sign-off's
own analysis on the workload's activity.

The peak workload is a full remap with every tenant re-offering and both map SRAMs active. Its
activity comes from the sustained testbench run (``workload``) over the map window.

Figures still to come
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - From
   * - Longest map (``FIGURE map_cycles``)
     - testbench run ``workload``
   * - Peak power and rail current
     - sign-off power analysis on the ``workload`` activity
