Kolyma-DBA design review
========================

Kolyma-DBA walks the report and contract tables of each tenant once a frame, merges the
candidate grants onto one upstream timeline in a one-cycle arbiter, and streams the map to the
framer. Each case below is a fault of the plan, shown with a concrete failing case, together
with the change made to the plan.

Findings 1 to 13 come from the review of the plan before design work. Cases S1 to S6 come from
a second reading of the plan against its requirements. Cases R1 to R24 come from a review of
the changed plan, after the tenant count was set to seven, by a reviewer who had only the
requirements, the plan and the interface note. Cases T1 to T3 were found by the team in the
trial runs. Cases U1 and U2 come from a review of the burst refill change that answers T3, by a
reviewer who had no part in it and read the change with the interface note, the plan and the
testbench. Cases V1 to V9 come from a review of the proposed release 1.1 change for U1 and R14,
and cases W1 to W3 from a second review of the revised change, each by a reviewer with no part
in it who worked concrete cases through the change, the interface note and the plan. Cases X1
to X8 come from a review of the release 1.2 edge straps and supply taps, by a reviewer with no
part in them, who ran the drop analysis of release 1.1's sign-off again with the proposed
breaks, fingers and feed points applied to a copy of the layout. Cases Y1 to Y9 come from a review of the release 1.3
refill rule by a reviewer with no part in it, who worked the cases through the plan's rule and
the RTL change and ran 440 maps of an own testbench on a copy of the patched RTL. A case is serious when it loses or corrupts data at a port or misses a limit of the
specification, and moderate when it costs throughput, margin or test coverage. The last column
names the testbench run (``+test=NAME``), assertion or flow check where the case is checked. It
records no result. Results are kept with the runs.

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
     - All SRAM outputs are registered near their pins, with no logic ahead of the register,
       and the collar compares one cycle later.
     - ``tap_mbist``, timing group in ``func`` and ``mbist``
   * - 11
     - The sizing rule may choose 9 or 10 tenants, for which the four-quarter floorplan has no
       place.
     - moderate
     - The floorplan is drawn for 8. Another count has it redrawn and reviewed before the
       trial placement. The first count set 7, and the floorplan was redrawn with the southeast
       quarter holding one tenant; R1 to R24 are the review of the changed plan.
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
   * - R1
     - The tenant count was set to 7 from the first cell count, below the 8 that the requirements
       plan. The drawn outline then runs at about 57% against 62%, and SLICE_WORDS resets to 4,860,
       so seven slices leave 4,860 frame words unused.
     - serious
     - Kept: the requirements and the plan set the count from the first synthesis to come nearest
       105,000 placed cells, and 7 does (first count record in the runs folder). The outline is
       redrawn for seven tenants and resized for 62% at RTL freeze. The SLICE_WORDS reset value is
       a default that software replaces; it is not changed.
     - first cell count record, utilization script
   * - R2
     - The post-reset clear erased every ONU field while the contracts survived, so the first poll
       map after a core reset sent every poll to ONU 0, and polls of one tenant were grouped as one
       burst of ONU 0.
     - serious
     - The clear writes occupancy and age alone and keeps the ONU field, which the ring loads with
       the contracts.
     - ``reset_alone``, ``fairness_poll``
   * - R3
     - The interface said both that the next map is placed while the previous one streams and that
       no entry is placed while the previous map streams. The design held the arbiter for the whole
       stream, so the two map SRAMs were never active together.
     - moderate
     - The next map is placed while the previous one streams. A map that closes while the one
       before it still streams keeps its SRAM until that stream ends, and only the map after it
       waits.
     - ``workload``, ``backpressure``
   * - R4
     - A frame_sync overrun while a reject, re-offer or outcome is in flight could let a stale
       message into the next map, or fix a start index before the last outcome arrives.
     - moderate
     - The close flushes every candidate, re-offer and credit in one cycle seen by every unit, and
       contexts drop re-offers in progress. No map parity bit was added.
     - ``early_sync``: a second ``frame_sync`` swept from 1 to 48 cycles after the first, over a
       reject and re-offer of tenants 0 and 1, with the cut map and the next map predicted
   * - R5
     - A ring ONU write during the post-reset clear was acknowledged and then erased by the clear.
     - moderate
     - The clear keeps the ONU field, and a ring ONU write waits for the end of the clear.
     - ``reset_alone``
   * - R6
     - After ``ring_rst_n``, with frames back to back, the node could take a data byte for a hop
       byte and act on a false frame.
     - moderate
     - The node takes a frame only after a cycle with ``ring_in_frame`` low, and the master leaves
       such a gap after a node reset.
     - ``reset_alone``, ``reset_minimum``
   * - R7
     - A cut-short frame cannot be forwarded as it came, since its first bytes leave before the cut
       is seen.
     - moderate
     - The interface states what leaves, and that nothing is queued or emptied.
     - ``ring_tables``
   * - R8
     - A read lost to a reset left the master with a result that is busy for ever.
     - moderate
     - A reset forgets the pending read, and the master issues the read again.
     - ``reset_alone``
   * - R9
     - When register writes during a map take effect was not stated, nor a counter clear against an
       event.
     - moderate
     - FRAME_WORDS and SLICE_WORDS are taken at map start, the others act at once and are written
       between maps, and an event in the clearing cycle counts after the clear.
     - ``early_sync``, ``ring_tables``
   * - R10
     - Hold on ring-to-core and scan paths in shift may not be repaired by the flow if its SDC
       removes them.
     - moderate
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free and times the mux clocks on both
       branches. Repair in shift is checked at sign-off.
     - sign-off timing in mode shift on the routed layouts of runs 05c and 06
   * - R11
     - The IR limit is not shared with the chip level, and no voltage is given.
     - moderate
     - None: the locked limit is 1.6% at the workload's power for this flat block. The chip grid's
       share is for chip integration.
     - sign-off ir on the routed layout of run 06
   * - R12
     - The peak workload with both map SRAMs active could not occur while the arbiter waited for
       the stream.
     - moderate
     - Fixed with R3; the workload run holds ``map_ready`` back so that streams overlap the next
       map.
     - ``workload``
   * - R13
     - The plan's cell estimate lacked the report queues (2,560 bits).
     - moderate
     - The first count replaced the estimate.
     - first cell count record
   * - R14 to R24
     - Minor: reset-flop control of SRAM inputs at reset assertion (R14), the BIST run length in
       the plan (R15), a density table (R16), the Gray bound of core-to-ring pointers under a 32 ns
       bound (R17), register ranges and radix (R18), poll numbering (R19), TDO and ring port
       reference edges (R20), the end point of the map budget (R21), re-offer room against the
       frame (R22), the report cut-off wording (R23), BIST during a stream (R24).
     - minor
     - R15, R18, R19, R21, R24 are settled in the interface note. R22 and R23 are stated as the
       interface has them. R16 is the plan's density table. R17 is closed by the constraint: the
       core-to-ring bound is one source period, 8 ns, not 32 ns, and a pointer moves at most once
       a read round trip. R20 is checked in the RTL bench: ``tdo`` and ``tdo_en`` move only on
       falling ``tck`` edges, ring outputs only on rising ``ring_clk`` edges (``clk`` in test
       mode) and framer outputs only on rising ``clk`` edges. R14 was open in release 1.0: the
       SRAM enables come from flops that ``rst_n`` clears while ``A_CLK`` runs, and neither the
       zero-delay bench nor the kit's SRAM model can show a setup or hold break at the macro
       pins. Release 1.1 closes it: ``rst_n`` is asserted through the core's reset synchronizer,
       and its last stage holds every SRAM enable low as data from the entry edge, so no SRAM
       takes an access while the asynchronous clears of the flops ahead of it act (interface
       note, "Resets"). The other SRAM inputs still change through those clears, up to a cycle
       after the entry edge.
     - ``tap_mbist``, ``ring_tables``; R20 by the output edge check in every run; R17 by
       sign-off's crossings and timing; R14 by the reset path check on the final netlist (every
       reset path into an SRAM passes a flop's data input, and all 34 enables are constant 0 with
       the last synchronizer stage at 0; both parts fail on the release 1.0 netlist), by
       sign-off's setup and hold from that stage to the enables, and by ``reset_alone``, which
       asserts ``rst_n`` in each cycle of the contract write-backs and reads back every contract
       word
   * - T1
     - The arbiter held placement for the whole stream of the previous map (same as R3).
     - moderate
     - As R3.
     - ``workload``
   * - T2
     - At global routing the configuration read path, from the request's tenant field through the
       decode to the read result, missed by 1.10 ns, since table read data comes from every
       quarter.
     - moderate
     - The select is a one-hot register set at decode.
     - trial layout record
   * - T3
     - Burst continuation reaches about two grants a burst in the directed test (20 bursts for 40
       grants to one ONU at BURST_LIMIT 4 and 8), because the burst lookup refills heads at the
       rate at which the arbiter takes them, so head queues seldom hold more than two offers.
     - moderate
     - The burst lookup stays on the tenant it served last while that tenant's next candidate has
       the same ONU, up to BURST_LIMIT lookups, the head queues load from the table's read
       register (a 3-cycle refill loop), and a waiting deficit write-back goes ahead of the walk
       read. Tenant 0's 40 grants now open 10 bursts at BURST_LIMIT 4 and 5 at 8, and the
       workload places 2.79 grants a burst. The change was reviewed as cases U1 and U2. In
       release 1.4 a walk that read nothing in the last cycle goes ahead of a waiting write-back
       (case Y9), and the directed test and the workload give the same figures.
     - ``burst_continuation``, with the exact bound (10 and 5 bursts); ``FIGURE grants_per_burst``
       in ``workload``
   * - U1
     - After a run of four lookups has emptied a tenant's buffer, the overhead stage holds the
       read port for up to four cycles whether or not a candidate of the same ONU follows. With
       four consecutive indices to each ONU, BURST_LIMIT 8 and all seven tenants busy, every run
       of four is followed by four idle cycles and then a candidate of another ONU. A map of
       1,792 candidates (SLICE_WORDS 600) took 3,611 cycles against 1,869 at BURST_LIMIT 4, with
       the same 37 bursts. At eight tenants the same map was forced closed at 3,900 cycles, where
       it took 2,086 with the wait removed.
     - moderate
     - Closed in release 1.1. Each tenant context drives a follow-on level, set while its next
       candidate may have the ONU of its last one, and the overhead stage waits only while the
       level is set and the tenant has head room (*Kolyma-DBA plan*, "Overhead stage"). The
       map now takes 1,828 cycles at BURST_LIMIT 8 against 1,829 at 4, and 2,090 against 2,096
       at eight tenants, without the forced close. Reviewed as cases V4 to V6 and W1 to W3, and W4 is open.
     - ``burst_continuation`` (``FIGURE refill_map_cycles_limit4`` and ``_limit8``, at most 5%
       apart, and a sign-off goal on their ratio); the eight-tenant run ``make eco-bench-8``
   * - U2
     - The map-cycle budget of the plan counts the refill waits as at most one cycle a
       candidate, but keeps the totals of about 2,000 cycles at seven tenants and 2,300 at
       eight, and names only a map with every candidate rejected as needing the forced close.
       With the waits the lookup port alone may need 2 x 1,792 = 3,584 cycles at seven tenants
       and 2 x 2,048 = 4,096 at eight, with no reject. The case of U1 reached 3,611 cycles.
     - moderate
     - Closed in the plan's text. *Kolyma-DBA plan*, "Map-cycle budget", now gives the lookup
       port's sum with the waits (3,584 cycles at seven tenants, 4,096 at eight, with no
       reject) and states that at eight tenants a map with BURST_LIMIT above four can reach
       CYCLE_BUDGET through the waits alone. Release 1.1 leaves only the waits that a candidate
       of the burst may follow, and the plan's budget says so (V6).
     - ``workload`` prints the longest map as ``FIGURE map_cycles``, far below the bound. No
       test reaches CYCLE_BUDGET through the waits.
   * - V1
     - With ``rst_n`` asserted through the synchronizer, ``rpt_ready`` and ``map_valid`` fall
       two ``clk`` edges after ``rst_n``, and the release bench, which expects them low at
       once, fails on every reset.
     - moderate
     - The bench's entry monitor expects the core to enter reset on edge 2 after the fall, or
       edge 3 when the fall coincides with an edge, and checks the ports work as usual before.
       The interface note gives the entry edges.
     - every run of the patched bench (entry monitor); ``reset_alone``
   * - V2
     - The synchronized core reset is unknown until two ``clk`` edges after power-up, and the
       RTL assertions disabled by ``!rst_n`` fire on the unknown value.
     - moderate
     - The assertions are disabled while ``rst_n !== 1'b1``.
     - every run of the patched bench; the four-state check
   * - V3
     - A 16-cycle ``rst_n`` pulse, the release 1.0 minimum, can give the core 15 cycles of
       reset when the entry falls one edge later than the release, less than the 4 ``ring_clk``
       cycles that the crossing needs.
     - moderate
     - The interface's minimum for ``rst_n`` is 17 ``clk`` cycles (136 ns) from release 1.1.
     - ``reset_minimum``, at 136 ns in the patched bench
   * - V4
     - The first proposal set a follow-on bit with each candidate when the walk's next index had
       the same ONU. An idle Alloc-ID of the same ONU after the last candidate kept the wait for
       nothing. A map with such indices took 2,892 cycles.
     - moderate
     - The level is decided by the first index that may give a candidate, and skipped and
       empty Alloc-IDs are passed over.
     - ``burst_continuation``, map with an idle index after each run of four (``FIGURE
       idle_after_run_cycles_limit4`` and ``_limit8``, at most 5% apart)
   * - V5
     - In the first proposal an index of another ONU that gives no candidate, between two
       candidates of the same ONU, cleared the bit and broke the burst. A map went from 22 to
       35 bursts.
     - moderate
     - As V4. Such an index is passed over, at C3 or when C4 resolves it.
     - ``burst_continuation``, map with an idle index of another ONU inside each run of eight,
       which must open as many bursts as the same map without it
   * - V6
     - The proposed plan text said that a map with the fix stays within the budget at eight
       tenants. With every index of a tenant on one ONU every wait is used, and a map can
       still reach CYCLE_BUDGET.
     - moderate
     - The plan keeps the statement that a map at eight tenants with BURST_LIMIT above four
       can reach CYCLE_BUDGET, and the forced close ends it.
     - Not covered. No test reaches CYCLE_BUDGET through the waits.
   * - V7
     - The path from the reset synchronizer through the reset tree to the clear pins of the
       flops that drive SRAM inputs, and on from their outputs to the SRAM pins, is timed by the
       flow's constraints only as recovery and removal at those flops.
     - moderate
     - Found real. A timing session of the router's timer with clear-to-output arcs turned on,
       run by hand on the first ECO database, put the address and data changes up to 4.0 ns
       past the setup of the next SRAM edge. The SRAM enables are now ANDed with the core reset,
       which the last synchronizer stage launches, so they fall as data on the entry edge and
       sign-off times them as setup and hold paths. The later changes of the other inputs fall
       in cycles where the enables are low.
     - reset path check (enables held low with the last stage at 0); sign-off's slack check.
       The clear-to-output paths themselves are not timed by sign-off.
   * - V8
     - In test mode the reset synchronizers are bypassed, and ``rst_n`` still clears the flops
       that drive SRAM inputs at once.
     - minor
     - None. Test mode is not functional use, and the SRAM contents are not kept over a scan
       test. The interface note says every reset acts at once in test mode.
     - reset path check, which holds ``test_mode`` at 0
   * - V9
     - The interface note said each reset is asserted asynchronously, and did not say what a
       reset does to an SRAM access in flight.
     - minor
     - The interface note's "Resets" gives the synchronized entry of ``rst_n``, the entry edges
       and what happens to an SRAM access and a contract write-back at reset.
     - ``reset_alone``
   * - W1
     - With more than four consecutive indices on one ONU and tight slices, the stage held the
       port for a tenant whose head queue was full behind a rejected offer, so the refill could
       not be taken. At eight tenants, 16 indices to each ONU and BURST_LIMIT 16, a map took
       3,576 cycles against 2,095 at BURST_LIMIT 4.
     - moderate
     - The stage waits only while the held tenant has room in its head queue. The reviewer's
       copy with this change took 2,213 cycles on that map. Release 1.3 earns each wait by a
       lookup, stops a tenant's waits at its first rejection and drops the follow-on level while
       deficit write-backs hold an empty walk. The map then takes 2,202 cycles against 2,096, 5.06%
       more, and still misses (case Y3). At seven tenants the same map is inside the bar. Release
       1.4 keeps the earned cycles per tenant and no longer drops the level. The map still takes
       2,202 cycles against 2,096 (``make fix-review-maps``), and at seven tenants 1,923 against
       1,866 (3.1%).
     - Map ``w1`` of ``make review-maps``, ``make eco-review-maps`` and ``make
       refill-review-maps``: the refill map at eight tenants with 16 consecutive indices to each
       ONU, which may take at most 5% more cycles at BURST_LIMIT 16 than at 4. All three releases
       fail it. The seven-tenant map in ``burst_continuation`` (``FIGURE w1_cycles_limit4`` and
       ``_limit16``) with a sign-off goal on their ratio.
   * - W2
     - While no index behind the last candidate has decided the follow-on level, it stays set.
       With two idle indices after each run of four, the map takes 834 cycles at BURST_LIMIT 8
       against 628 at 4.
     - moderate
     - Closed in release 1.3, in the patched RTL and in the ECO netlist of run 17, which the
       equivalence check proves equal to it. A walk stopped for credits or tags reads on while the level is
       undecided, so the deciding index has been read before the overhead stage empties the
       buffer (*Kolyma-DBA plan*, "Overhead stage"). The map now takes 609 cycles at
       BURST_LIMIT 8 and at 4.
     - Map ``w2`` of ``make refill-review-maps`` and ``burst_continuation`` (``FIGURE
       w2_cycles_limit4`` and ``_limit8``, at most 5% apart, a sign-off goal). Release 1.1 takes
       845 against 627 cycles.
   * - W3
     - The early idle test at C3 sees skipped and empty Alloc-IDs, but not one whose
       entitlement or occupancy is below MIN_GRANT. Such an index of another ONU decides the
       level low until C4 passes over it, and one of the same ONU holds it set for about a
       cycle.
     - minor
     - Open. A comparison against MIN_GRANT behind the SRAM read registers failed timing in
       the ECO's placement, so only zero tests are made. From release 1.3 a stopped walk passes
       such an index while it reads on, and in the maps of the release 1.3 review indices below
       MIN_GRANT behaved as empty ones. The comparison itself is still not made.
     - ``burst_continuation`` maps rotate through the four kinds of idle index, with one idle
       index at a time.
   * - W4
     - Found while the bench's follow-on map was written, not by the review. With runs of eight
       candidates to one ONU at BURST_LIMIT 8, one idle index of another ONU after the fifth,
       sixth or seventh candidate splits every such run (111 bursts instead of 56 at seven
       tenants), and three idle indices after the fourth give 105. Release 1.0 gives the same
       counts, so the ECO did not cause it. The overhead stage clears its wait count only on a
       lookup that ends a wait, so a run gets REFILL_WAIT cycles in all. After four lookups the
       refill takes exactly those four cycles, and the one-cycle gap at the later idle index
       finds none left. The hold then drops with ``candidate_follow`` still set, another tenant
       takes the port, and the arbiter closes the burst at five grants. The plan's sentence that
       a run an idle index interrupts is not ended fails here.
     - moderate
     - Closed in release 1.3, in the patched RTL and in the ECO netlist of run 17, which the
       equivalence check proves equal to it. Each lookup of a run earns one wait cycle, up to four in hand, so
       a later gap finds the cycle that its lookup earned, and the read-ahead of a stopped walk
       passes the idle indices before the refill. Every W4 map now opens 56 bursts. Two or more
       idle indices after the fifth candidate still split a run (case Y1).
     - Map ``w4`` of ``make review-maps``, ``make eco-review-maps`` and ``make
       refill-review-maps``: runs of eight with one idle index of another ONU after the fifth,
       sixth or seventh candidate, or three after the fourth, each held to the 56 bursts of the
       same runs without idle indices. Releases 1.0 to 1.2 fail it. The same maps in
       ``burst_continuation`` (``FIGURE w4_bursts_*``), which fail the run on a split burst, with
       sign-off goals on each map's bursts against the map without idle indices.
   * - X1
     - A finger drawn as one 10 x 16 um shape gets a 10 x 10 um feed box in the drop analysis,
       which shorts out its own length and splits its current into two paths of about 12.6 mA.
       The 31 to 35 mA that a finger carries at 1.25 times the workload is then never judged
       against the electromigration bar.
     - moderate
     - Each finger is drawn as a pad level with the outer strap and a separate link to the
       inner strap, so the feed box stays on the pad and the link carries the tap's whole
       current.
     - Sign-off's ``ir`` on the 1.2 database, and the tap and strap tables of the power
       integrity report.
   * - X2
     - A feed point that misses its strap by 0.01 um feeds nothing, and the analysis still
       finishes. With one north tap lost that way the drop was 1.35% and passed, while the south
       fingers carried 52 to 58 mA, up to 104% of their bar.
     - moderate
     - A check fails when a feed point lies on no strap of its net, or when a tap carries less
       than half an even share of its rail (8.3% with six taps) in the drop analysis.
     - ``make integration-tap-share`` on the sign-off run, and its fault case with a feed point
       0.01 um off its strap and a tap at 5.3% of its rail.
   * - X3
     - A chip that connects only the south VDD taps runs the fingers at 104% of their bar and
       the inner strap at 89%.
     - minor
     - The integration notes state that all six taps of each rail must be connected.
     - Integration notes, "Supply".
   * - X4
     - The width derivation used release 1.1's worst tap, 31.2 mA. The worst tap of the new
       arrangement takes 34.7 mA, and a north finger's link is 10 um long, not 16.
     - minor
     - The plan derives the tap width again from the 1.2 tap currents. 10 um still holds, where
       6.2 um would meet the bar.
     - Plan, "Power grid".
   * - X5
     - Currents rise on the lower layers near the taps too: the SRAMs' TopVia1 to 59% of its bar
       (40% before), Metal5 to 49% and Metal4 to 46%.
     - minor
     - The power integrity note gives the worst figures of every layer for release 1.2.
     - Electromigration check on the 1.2 sign-off run.
   * - X6
     - Widening the north VDD strap by a separate 0.02 um shape would leave a shape narrower than
       the TopMetal2 minimum width.
     - minor
     - The strap shape is replaced by one from 1,804.60 to 1,810.62 um.
     - Sign-off's ``drc``.
   * - X7
     - Found in every release, not caused by 1.2: each VDD and VSS TopMetal2 strap pair is 4 um
       apart over the whole width, inside the kit's recommended 5 um between lines wider than
       5 um with a parallel run over 50 um. The kit's deck leaves recommended rules out, so
       sign-off does not see it.
     - minor
     - Open. Moving every VDD strap by 1 um moves every TopVia2 array, which is beyond this
       ECO.
     - None.
   * - X8
     - Found in every release: the straps alone give TopMetal2 a density of 24.5%, below the
       kit's 25% global minimum.
     - minor
     - The block's own fill covers TopMetal2 between the strap pairs.
     - Sign-off's ``drc`` with the density rules.
   * - Y1
     - The earned wait keeps a run of eight together across one idle index, but not across two.
       With runs of eight candidates to one ONU, BURST_LIMIT 8 and seven tenants, two idle
       indices of another ONU after the fifth or the seventh candidate give 111 bursts against
       the 56 of the same runs without them, and three to six idle indices after the fifth,
       sixth or seventh candidate give 111 or 112. Two after the sixth give 56. Every kind of
       idle index behaves the same (empty, occupancy below MIN_GRANT, peak 0, peak below
       MIN_GRANT, and an empty index of the run's own ONU). At eight tenants two after the fifth
       give 127 bursts against 64. The refill after the fourth lookup spends all four cycles the
       run has earned, so the run reaches the gap with the single cycle that the fifth lookup
       earned. The walk behind the gap is also held by the deficit write-backs of the first four
       candidates. In the trace of tenant 0 (pattern BBBBBOOBBB) the fifth lookup is at cycle
       131, the run holds at 132, tenant 1 takes the port at 133 and the sixth candidate reaches
       the buffer at 134. *Kolyma-DBA plan*, "Overhead stage", says that a run an idle index
       interrupts is not ended, which holds here for one idle index only.
     - moderate
     - Open. A hold could be taken without spending earned cycles while C3 or C4 of the
       tenant's walk holds a candidate already known to have the run's ONU, since such a wait
       ends within the pipeline depth. The change needs its own bound on the waits of a map
       and its own review. Release 1.5 gives the first index of a gap two wait cycles (case
       Y8). In a simulation outside the bench with two empty indices in a row inside each run
       of one tenant among busy tenants, 156 maps split 315 runs on release 1.4 and none on
       release 1.5. The review's own maps were not run again.
     - Not covered by a bench check. The review's own maps, with two to six idle indices after
       the fifth to seventh candidate, were not added.
   * - Y2
     - Runs longer than eight are still cut. With runs of 16 at BURST_LIMIT 16 (seven tenants,
       four runs each, slices of 4,860 words) the map opens 56 bursts for 28 runs in 867
       cycles, the same count as at BURST_LIMIT 8. Runs of 64 open 35 bursts for 7 runs at
       BURST_LIMIT 16, 64 and 255 (48 in release 1.1), where BURST_LIMIT 64 allows 7. In the
       trace of tenant 3 the run of 16 holds after its 4th and 10th lookups and ends after its
       14th, because six deficit write-backs of its own outcomes (cycles 64 to 69) hold the
       walk until it has nothing in flight. The level drops by the write-back rule and the
       tenant has no head credit left, so tenant 4 takes the port and the arbiter closes the
       burst. The plan says that over a longer run the walk delivers about one candidate in two
       cycles and that the run holds the port for them, which is not met. Write-backs come in
       groups of four to six behind the lookups, and one lookup earns one cycle.
     - moderate
     - Open. Letting a waiting write-back and the held tenant's walk share the contract port in
       turn, in place of strict write-back priority, would let the walk keep its rate of one
       candidate in two cycles. The table's 16 tags leave room for the delayed write-backs. The
       write-back priority answers case T3, so the change needs a measurement of the one
       candidate in six cycles that T3 found. Release 1.4 makes that change for a walk that read
       nothing in the last cycle (case Y9), and the directed test of T3 keeps its counts. The
       figures above are those of release 1.3. They were not measured again on release 1.4.
     - Not covered by a bench check. The review's maps of runs of 16 and 64 were not added.
   * - Y3
     - Map ``w1`` still misses its bar. At eight tenants it takes 2,202 cycles at BURST_LIMIT
       16 against 2,096 at 4, which is 5.06% more against the 5% allowed (release 1.1 2,226).
       The change's own record quotes these figures without the miss. In a copy of the map
       built at BURST_LIMIT 4, 8, 16 and 255 in turn it took 2,096, 2,206, 2,177 and 2,177
       cycles, so the result sits on the bar and depends on the maps before it. The extra
       cycles are holds before each tenant's first reject (77 and 78 cycles at BURST_LIMIT 8
       and 16 in the copy), since with slices of 600 words a tenant places about 19 grants
       before its first reject.
     - moderate
     - Open. Either the stage stops holding for a tenant whose slice credit is below the cost
       of its offers in flight, which needs a flag from the arbiter, or the bar of ``w1`` is
       changed with a written reason. Release 1.3 keeps the bar and lists the map as a miss.
     - Map ``w1``, as it stands.
   * - Y4
     - The change fails ``burst_continuation``. Its check of follow-on decisions expects the
       map with empty indices after each run of four to take more cycles than the same map with
       indices below MIN_GRANT. With the read-ahead both take 507 cycles for tenants 0 and 2 to
       6 (508 for tenant 1), so the bench run ends with six errors. The release 1.1 bench passes
       (619 cycles against 630 to 632). The other eleven bench runs pass on the patched RTL.
       The change touches no testbench file.
     - moderate
     - Closed with the release 1.3 bench. The check held the W2 waste as expected behaviour and
       is replaced by ``follow_on_of_each_tenant``: each tenant in turn gets runs with an empty
       index inside, which must stay eight bursts at BURST_LIMIT 8 and 16, with the map at 16
       at most four cycles longer than at 8.
     - ``burst_continuation`` on the patched RTL.
   * - Y5
     - The read-ahead costs about four extra reads of each table per stop, where *Kolyma-DBA
       plan*, "Overhead stage", says one. The deciding index and the three indices issued
       behind it before C3 decides are all flushed and read again. With runs of four followed
       by two idle indices (seven tenants) the walks read 2,206 entries of each table against
       1,806 in release 1.1 (22% more, 104 flushes against 7). Runs of 16 read 1,984 against
       1,824, and the ``workload`` run 20,704 against 20,192 (512 of them with no credit). The
       reads also take the report port ahead of report writes. The ``backpressure`` run showed
       300 cycles of low ``rpt_ready`` inside maps in both releases.
     - minor
     - The plan's sentence now gives up to four reads per stop. The power figures of release
       1.3 come from a ``workload`` run on the patched RTL.
     - The ``workload`` activity of sign-off's power analysis. The read counts are the review's
       own measurement.
   * - Y6
     - The wait term of the map-cycle budget is counted against the candidates, but a tenant
       holds only before its first reject and a map closes at 512 entries. The hold cycles of
       a map are therefore at most its accepted offers plus four for each tenant. In *Kolyma-DBA
       plan*, "Map-cycle budget", the statement that a map at eight tenants can reach
       CYCLE_BUDGET through the waits alone does not hold. Maps without a reject closed at 512
       entries after 810 cycles, with 286 and 287 hold cycles, at seven and at eight tenants and
       BURST_LIMIT 16 and 255. The six candidates that can both earn a wait and be rejected are
       four, because head credits are held from lookup to pop, a rejected first offer keeps
       its credit, and no offer of the tenant is popped between the reject and the third cycle
       after it, when the stage sees the reject.
     - minor
     - Closed in the plan's text. "Map-cycle budget" bounds the holds by the accepted offers
       plus four for each tenant and drops the statement on eight tenants.
     - The map for the waits' worst case in ``burst_continuation`` (``FIGURE
       worst_wait_map_cycles``), 511 candidates without a rejection, held to the bound for its
       candidates and below CYCLE_BUDGET.
   * - Y7
     - The map-cycle budget leaves out the cycles in which no tenant can use the lookup port. A
       rejected tenant is not eligible for about six cycles for each dropped candidate, and a
       drop is not a re-offer, so the bound counts it nowhere. At eight tenants, BURST_LIMIT 4
       (no waits), slices of 1,000 words and every index of a tenant on one ONU, a map of 2,048
       candidates with 241 entries took 2,338 cycles, with 287 cycles in which the port had no
       work. From cycle 2,027 only tenant 7 was left, and it dropped one candidate every six
       cycles until the close.
       That contradicts the plan's statement that with BURST_LIMIT at four or less a map needs
       at most one cycle for each candidate and one for each re-offer. Ring accesses to the
       burst table also take lookup cycles that the bound leaves out. No map reached 3,626
       cycles. The longest were 2,121 cycles at seven tenants (slices of 2,000 words,
       BURST_LIMIT 255) and 2,515 at eight (slices of 1,500, BURST_LIMIT 16).
     - moderate
     - The plan's budget now names these cycles and keeps CYCLE_BUDGET as the bound of last
       resort at seven tenants too. A bound with a term for them is not derived.
     - Not covered by a bench check. The review's stress maps were not added.
   * - Y8
     - A run whose first lookups find fewer than four candidates in the buffer cannot hold. One
       idle index after the first, second or third candidate gives 57 bursts against 56, and six
       idle indices after the first give 62. In the trace of the map with one idle index after
       the first candidate, tenant 1's first candidate is looked up alone at cycle 12 and opens
       a burst of its own. The same limit splits runs anywhere in a map when the other tenants
       are busy (case Y9).
     - minor
     - Closed in release 1.5 for one idle index. Release 1.4 holds a run from its first lookup
       on the cycles that its tenant has earned, which keeps the review's maps at 56 bursts, but
       with the other tenants busy a run was still split at its idle index. The refill after
       lookups that empty a stopped walk's buffer spends every cycle in hand, and the idle index
       then costs the walk two cycles that no lookup has earned. In release 1.5 the first index
       after a candidate that gives none earns its tenant two wait cycles. Six idle indices after
       the first candidate were not measured again.
     - ``idle_run_maps`` in ``burst_continuation``: 31 layouts, each with one skipped or empty
       index after one of the first seven candidates of every run of one tenant among busy
       tenants, fail on any split run (``FIGURE idle_run_splits``, 0 on release 1.5). On the
       release 1.4 RTL the step splits 153 runs at seed 1 (``make idle-bench-fault``). The idle
       watch (``make idle-watch``) judges the wait count, every held cycle and every gap flag in
       all twelve bench runs. The W4 maps and ``FIGURE idle_inside_run_bursts`` cover the same
       layout for every tenant.
   * - Y9
     - Found while the tests for the refill rule's mutants were written, not by the review. The
       W4 map with three empty indices after the fourth candidate keeps its runs of eight whole
       only when every tenant has the same layout. With the other tenants busy on single
       candidates, the same runs open 15 bursts for 8. Runs without idle indices are split too. A
       run that empties its tenant's buffer before its fourth lookup cannot hold, and a tenant's
       earned wait cycles are lost at each new run, so a run that begins at the end of a full
       buffer, or whose walk falls behind while deficit write-backs take the contract port, is
       ended by another tenant's lookup. With seven tenants, one of them with runs of two to eight
       candidates on ONUs of its own and the six others busy with runs of one to three, 473 of
       35,853 runs were split in 240 maps at BURST_LIMIT 255, 311 of them of the tenant with the
       long runs.
     - moderate
     - Closed in release 1.4 for runs without idle indices. A run holds from its first lookup,
       within its first eight, on wait cycles that its tenant keeps from run to run, and a walk
       that read nothing in the last cycle reads ahead of a waiting write-back, so the refill of
       an emptied buffer comes within four cycles. The same maps split no run at BURST_LIMIT 8,
       9, 16 or 255, at seven and at ten tenants, within the wait bounds of *Kolyma-DBA plan*,
       "Map-cycle budget". Idle indices inside a run add refill cycles that no earned cycle
       covers. With the other tenants busy, three empty indices after the fourth candidate open
       12 bursts for 8 runs, and two after the fifth open 15 (case Y1). Release 1.5 gives the
       first index of such a gap two cycles of its own (case Y8).
     - ``busy_run_maps`` in ``burst_continuation``: four layouts of such runs with the other
       tenants busy, at BURST_LIMIT 8 and 255, fail on any split run (``FIGURE
       busy_run_splits``). The counts at ten tenants and over many seeds come from simulations
       outside the bench.
