Kolyma-DBA design review
========================

Kolyma-DBA walks the report and contract tables of each tenant once a frame, merges the
candidate grants onto one upstream timeline in a one-cycle arbiter, and streams the map to the
framer. Each case below is a fault of the plan, shown with a concrete failing case, together
with the change made to the plan.

Findings 1 to 13 come from the review of the plan before design work. Cases S1 to S6 come from
a second reading of the plan against its requirements. A case is serious when it loses or
corrupts data at a port or misses a limit of the specification, and moderate when it costs
throughput, margin or test coverage. The last column names the testbench run (``+test=NAME``),
assertion or flow check where the case is checked. It records no result. Results are kept with
the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 37 9 28 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Gating a whole context between walks also stops its SRAM port. Reports arriving after the
       walk, from about cycle 2,300 to the next ``frame_sync``, fill the tenant's queue and hold
       ``rpt_ready`` low for all tenants for about 10,000 cycles. Ring contract writes back up,
       and late outcomes reach a stopped context.
     - serious
     - Only the walk pipeline is gated. Port control, candidate table and outcome path run on
       the free clock.
     - ``between_walks``
   * - 2
     - A re-offer sized to the room without the ONU's overhead is rejected again. Tenant 3
       offers 150 words at a cost of 160 against 100 words of credit, re-offers 100 and fails
       at a cost of 110. Its own next head can also take the room first.
     - serious
     - The reject returns the room less the ONU's guard and preamble, and the tenant is not
       eligible until its re-offer arrives or is dropped.
     - ``reoffer``, ``all_rejected``, assertion that a re-offer comes within 6 cycles of its
       reject
   * - 3
     - Every walk starts at index 0. With 800 busy Alloc-IDs against 512 map entries, indices
       65 to 100 of each tenant get no grant and no outcome in any frame.
     - serious
     - The walk starts at the first index without an outcome in the last map and wraps.
     - ``fairness_poll``
   * - 4
     - One side's reset corrupts the ring FIFOs. After ``rst_n`` alone the core replays five old
       requests. After ``ring_rst_n`` alone it sees more entries than the FIFO holds, because a
       Gray pointer jumps by three bits.
     - serious
     - No push or pop until both sides are up again, busy answers until then, and a minimum
       reset length. The clearing of both sides by either reset was replaced by the handshake
       of S4.
     - ``reset_alone``, ``reset_minimum``
   * - 5
     - The ring port constraints cannot be written. In ``shift`` ``ring_out`` is launched by
       ``clk`` and checked against ``ring_clk`` with a negative budget. In ``func`` both clocks
       pass the ring clock mux while ``test_mode`` is free.
     - serious
     - ``test_mode`` and ``scan_en`` are held at 0 by case analysis in ``func`` and ``mbist``,
       the ring ports are timed against ``clk`` in ``shift``, and the flow constraints declare
       the two mux-output clocks physically exclusive.
     - ``signoff run --early`` and the timing group in all three modes
   * - 6
     - A ``frame_sync`` during the 256-cycle clear after reset lets the walk read report entries
       that are not yet cleared. Power-up data reaches the map and ``map_valid`` is unknown.
     - serious
     - ``frame_sync`` is ignored and counted as missed until the clear ends, and the clear has
       priority over the walk.
     - ``early_sync``
   * - 7
     - With 280 um logic channels, two contexts and four collars fill a channel to about 93%
       while the middle band is at 27%.
     - serious
     - Channels of 400 um and a middle band of 590 um (core height 1,905 um), about 65% and
       41% dense.
     - Trial placement density map, utilization script by region
   * - 8
     - A head slot shows room twice while its two-cycle burst read is in flight. Two candidates
       arrive for one slot, and one is lost with its candidate table entry.
     - moderate
     - A credit for each head entry, taken when the read is granted and returned when the
       entry is freed. Since S2 there are four a tenant.
     - Assertion that a head queue is never loaded while full, in every run
   * - 9
     - Round-robin across tenants makes nearly every grant open a new burst. That is about 448
       extra overheads, 11.5% of a 38,880-word frame.
     - moderate
     - The arbiter stays on the tenant while its next offer continues the same ONU burst, up
       to BURST_LIMIT grants.
     - ``burst_continuation``, overhead words per map in ``workload``, arbiter loop slack in
       ``signoff run --early``
   * - 10
     - At-speed MBIST cannot compare a 512x64 read in the same cycle. Data at 6.5 ns leaves
       0.8 ns for a 64-bit compare spread over 763 um.
     - moderate
     - All SRAM outputs are registered next to their pins, and the collar compares one cycle
       later.
     - ``tap_mbist``, timing group in ``func`` and ``mbist``
   * - 11
     - The sizing rule may choose 9 or 10 tenants, for which the four-quarter floorplan has no
       place.
     - moderate
     - The floorplan is drawn for 8. Another count has it redrawn and reviewed before the
       trial placement.
     - First cell count and the choice of ``TENANTS`` in runs/
   * - 12
     - The south row does not fit. Its macros and channel take 2,852 um against a 2,870 um
       core, and the corner reserve for the clock overlaps the corner report SRAM.
     - moderate
     - Clock input buffer at the foot of the west channel, one 20 um gap between a report and
       a contract macro, no halo at the core edge, and 365 um spines.
     - Floorplan rules script
   * - 13
     - ``rpt_ready`` depends on ``rpt_data`` in the same cycle. That takes 1.32 ns of logic
       against the 0.96 ns left between the 3.6 ns input and 3.2 ns output budgets.
     - moderate
     - ``rpt_ready`` is a register, high only when all queues will have room after this
       cycle's write.
     - Port timing of ``rpt_ready`` in ``func`` at the slow corner, ``backpressure``
   * - S1
     - An idle Alloc-ID is never granted. After reset its occupancy is 0, so the walk gives it
       nothing, and without an allocation its ONU cannot send the report that would change
       that. Its ONU field is also 0 after the clear, so even a grant would carry another
       ONU's guard and preamble.
     - serious
     - Each POLL_INTERVAL-th map grants MIN_GRANT to each provisioned Alloc-ID with occupancy
       0. The ring can write the ONU field of a report entry.
     - ``fairness_poll``, ``ring_tables``
   * - S2
     - One head slot cannot continue a burst. A freed slot takes three cycles to be loaded
       again, so a tenant picked in one cycle has no offer in the next two. The burst rule of
       finding 9 then never places two grants in a row, and its overhead comes back.
     - moderate
     - A head queue of four entries and four candidate credits a tenant, so one tenant can be
       refilled in each cycle.
     - ``burst_continuation``, assertion that a head queue is never loaded while full
   * - S3
     - The second grant of an ONU burst carries an explicit StartTime. The ONU takes it as a new
       burst and sends a guard and preamble that the timeline did not reserve, so its burst
       runs into the next allocation.
     - serious
     - A grant that continues the burst before it carries StartTime 16'hFFFF. Only the first
       allocation of a burst carries the timeline's start time.
     - ``burst_continuation``
   * - S4
     - One domain's reset clears FIFO logic under the running domain. With the raw resets
       combined ahead of each side's synchronizer, ``rst_n`` falling in a ``ring_clk`` cycle
       that pushes an acknowledged write clears the ring-side write pointer asynchronously.
       Whether the write lands depends on the phase, and the core side's copy of the pointer
       sees a jump of several bits.
     - serious
     - The side in reset signals down through a synchronizer. The other side stops, clears its
       own pointers in its own clock and acknowledges, and only then does the side in reset
       clear its pointers. Minimum lengths are in "Resets" of *Kolyma-DBA interface*.
     - ``reset_alone``, ``reset_minimum``
   * - S5
     - Scan capture between ring and core flops is not hold-checked. In ``shift`` both sides run
       on ``clk``, but ``scan_en`` held at 1 leaves capture untimed and the ring-core exceptions
       remove the hold check. A short core-to-ring path, with the mux delay on the capture
       clock, can fail hold in capture.
     - moderate
     - ``shift`` leaves ``scan_en`` free and applies no ring-core crossing exceptions.
     - ``signoff run --early`` and the timing group in all three modes
   * - S6
     - There is no source for the 14-bit Alloc-ID. The block knows a tenant and an 8-bit index,
       and the plan did not say how they map. Index 5 of two tenants would get the same
       Alloc-ID, or the framer would map reports differently from the map.
     - serious
     - A 14-bit ALLOC_BASE register a tenant, written over the ring. The map carries
       ``ALLOC_BASE[t] + index``, and the framer maps reports by the same rule.
     - ``ring_tables``, ``workload``
