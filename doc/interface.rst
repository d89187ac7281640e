Kolyma-DBA interface
====================

Kolyma-DBA (``kolyma_dba``) takes upstream buffer reports from the framer, builds one
upstream bandwidth map per frame for ``TENANTS`` operators, and streams the map back to the
framer. Contracts, the ONU burst table and the configuration registers are loaded over an
8-bit register ring. A test access port runs memory BIST. This note gives what is seen at the
ports and registers. All multi-bit fields are unsigned and most significant bit first.

Ports
-----

All functional ports on ``clk`` are sampled and launched on its rising edge.

==================  ===  =====  ==========  ==================================================
Port                Dir  Width  Clock       Function
==================  ===  =====  ==========  ==================================================
clk                 in   1                  Core clock, 125 MHz
rst_n               in   1      async       Core reset, active low, synchronized
rpt_valid           in   1      clk         Report word valid
rpt_data            in   64     clk         Report word
rpt_ready           out  1      clk         Report word accepted when high with rpt_valid
frame_sync          in   1      clk         One-cycle pulse, report cut-off of a frame
map_valid           out  1      clk         Map entry valid
map_data            out  64     clk         Map entry (allocation structure)
map_last            out  1      clk         Last entry of a map, with map_valid
map_ready           in   1      clk         Framer takes the entry when high with map_valid
ring_clk            in   1                  Register ring clock, 31.25 MHz
ring_rst_n          in   1      async       Ring reset, active low
ring_in             in   8      ring_clk    Ring byte in
ring_in_frame       in   1      ring_clk    High for each byte of a frame on ring_in
ring_out            out  8      ring_clk    Ring byte out
ring_out_frame      out  1      ring_clk    High for each byte of a frame on ring_out
tck                 in   1                  Test clock, 20 MHz
trst_n              in   1      async       Test reset, active low
tms                 in   1      tck         Test mode select, sampled on the rising edge
tdi                 in   1      tck         Test data in, sampled on the rising edge
tdo                 out  1      tck         Test data out, launched on the falling edge
tdo_en              out  1      tck         High while tdo carries data (Shift-DR, Shift-IR)
test_mode           in   1      static      Scan test mode, 0 in functional use
scan_en             in   1      clk         Scan shift enable, 0 in functional use
scan_in             in   8      clk         Scan chain inputs
scan_out            out  8      clk         Scan chain outputs
==================  ===  =====  ==========  ==================================================

``rpt_*`` and ``map_*`` are valid/ready links. A transfer takes place in every cycle in which
valid and ready are both high. The block holds ``map_valid``, ``map_data`` and ``map_last``
steady while ``map_ready`` is low. The framer may raise and drop ``rpt_valid`` and change
``rpt_data`` in any cycle. In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_out`` is 0.

With ``test_mode`` high the ring domain runs on ``clk`` in place of ``ring_clk``, so the ring
ports are sampled and driven on rising ``clk`` edges and a frame is repeated on ``ring_out``
two ``clk`` cycles after it arrives. ``scan_out``
carries the ends of the eight scan chains, which shift on ``clk`` while ``scan_en`` is high.
With ``scan_en`` low the block works as in functional use, on the one clock.

Report link
-----------

Each transfer on ``rpt_*`` carries one report word.

=======  =========  ==============================================================
Bits     Field      Meaning
=======  =========  ==============================================================
63:60    type       4'h1 for a buffer report
59:56    tenant     Tenant number, below ``TENANTS``
55:48    index      Alloc-ID index within the tenant (0 to 255)
47:40    onu        ONU index of the Alloc-ID
39:24    occupancy  Queue occupancy in words
23:16    age        Frames since the queue was last served, as the framer counts it
15:8     reserved   Zero
7:0      check      Exclusive OR of bytes 7 to 1 (bits 63:8)
=======  =========  ==============================================================

A word with another type, a tenant of ``TENANTS`` or more, a non-zero reserved byte or a wrong
check byte is dropped and counted in REPORTS_DROPPED. A good word overwrites the report entry
of its tenant and index with its occupancy, age and ONU. ``rpt_ready`` is a register output. It
is low during reset, while the report tables are cleared after reset (see Resets), and while
memory BIST runs. Otherwise it is low only when some tenant's report queue (eight words) could
not take one more word. No path runs from ``rpt_data`` or ``rpt_valid`` to ``rpt_ready`` in
the same cycle.

A report accepted before the cycle in which ``frame_sync`` is high is seen by the map that this
``frame_sync`` starts. A report accepted in that cycle or later is seen by this map or by the
next, and the order is free.

Frame sync and the map
----------------------

A ``frame_sync`` pulse is the report cut-off of a frame. Pulses are at least three ``clk``
cycles apart, since pulses one or two cycles apart can merge into one start. A pulse starts a map
unless one of the following holds:

- The report tables are still being cleared after reset. The pulse is ignored and counted in
  MISSED_FRAMES.
- Memory BIST is enabled. The pulse is ignored and counted in MISSED_FRAMES.
- A map is open. The open map is closed at once, OVERRUNS is counted, and the pulse then starts
  the next map as usual.

When a map starts, every tenant context walks its 256 Alloc-ID indices, one an internal cycle
at most. The walk starts at the start index of the tenant (0 after reset) and wraps at 256.

For each index the context reads the report entry (occupancy, ONU) and the contract entry
(assured rate, peak rate, weight, deficit) and forms:

- ``share = (weight * SURPLUS[t]) >> 16``
- ``entitled = assured + share + deficit``, in 18 bits
- ``grant = min(occupancy, peak, entitled)``

An index whose contract has a peak rate of 0 is not provisioned and is skipped. When the
occupancy is 0, the map is a poll map (see below) and the peak rate is not 0, the grant is
MIN_GRANT instead, so that an idle Alloc-ID gets room for a report. A grant below MIN_GRANT is
dropped without an outcome and the deficit is left as it is. Every other grant is a
candidate. A map is a poll map when POLL_INTERVAL is not 0 and the number of maps started since
reset, counting this one from 0, is a multiple of POLL_INTERVAL.

The assured rates of tenant t are met when its assured rates, SURPLUS[t] and the guard and
preamble words of its bursts fit in SLICE_WORDS[t], the weights of its contracts sum to at most
65,536, and the slices of all tenants fit in FRAME_WORDS. Otherwise the Alloc-IDs last in walk
order can go without a grant in every map.

Candidates of a tenant reach the merge arbiter in walk order, with the guard and preamble words
of their ONU taken from the burst table entry of that ONU. The arbiter resolves one candidate a
cycle. Within a map it keeps these figures:

- ``timeline``: the next free word of the upstream frame, 0 at the start of the map
- ``credit[t]``: words left to tenant t, SLICE_WORDS[t] at the start of the map
- the number of entries placed, 0 at the start of the map
- ``last_onu``: the ONU of the last grant placed, none at the start of the map

In each cycle it picks a tenant. A tenant with a re-offer waiting offers the re-offer ahead of
its next candidate. The arbiter stays on the tenant of the last placed grant while that tenant's
next offer has the same ONU as ``last_onu`` and fewer than BURST_LIMIT grants have been placed
in a row from that tenant. Otherwise it takes the next tenant with an offer in round-robin order
after the last one picked. A tenant is not eligible from a reject until its re-offer arrives or
is dropped.

The offer's overhead is ``guard + preamble`` of its ONU if its ONU differs from ``last_onu``
(or no grant was placed yet), and 0 otherwise. Its cost is its size plus the overhead. The offer
is accepted when the cost is at most ``credit[t]`` and at most ``FRAME_WORDS - timeline``.
Otherwise it is rejected.

An accepted offer becomes one map entry:

- Alloc-ID ``ALLOC_BASE[t] + index``, in 14 bits
- DBRu flag 1 and PLOAMu flag 0, so that every allocation carries a buffer report
- StartTime ``timeline + overhead`` when it opens a burst (overhead not 0), and 16'hFFFF when
  it continues the burst of the grant placed before it
- GrantSize the offer's size, FWI 0, burst profile from the ONU's burst table entry

The arbiter then adds the cost to ``timeline``, subtracts it from ``credit[t]``, counts the entry
and sets ``last_onu``.

A burst at the map output is a run of grants of one tenant to one ONU, and it can grow only
while that tenant's next offer reaches the arbiter in time. The burst lookup holds its port for
the next candidate of a run, within the run's first eight lookups, for up to six cycles at a
time. Each lookup of a tenant earns it one such cycle, the first Alloc-ID after a candidate that
gives none earns it two, and a tenant keeps at most four in hand. A run of up to eight
consecutive candidates of one ONU then stays one burst, whether or not the other tenants have
offers, and one skipped, empty or other-ONU Alloc-ID after any of its first seven candidates
does not end it. Two or more such Alloc-IDs in a row can end it, and a longer run can end after
its eighth candidate (*Kolyma-DBA design review*, cases Y1 and Y2). A burst also ends early once
the tenant has had an offer rejected in the map, and at the close. The holds add at most one
cycle for each candidate and two for each Alloc-ID that earned them to the map's length.

A rejected first offer goes back to its tenant with ``room = min(credit[t], FRAME_WORDS -
timeline) - (guard + preamble)`` of its ONU, or 0 when that is negative. The tenant re-offers
``min(size, room)`` if that is at least MIN_GRANT, and drops the candidate otherwise. A re-offer
reaches the arbiter at most 6 cycles after its reject. A rejected re-offer is dropped. A
dropped candidate counts as an outcome with 0 words placed.

Every outcome (placed or dropped) writes the deficit of its index back to the contract table,
except for a poll grant, which leaves the deficit as it is:
``deficit = min(65535, grant - placed)``, where ``grant`` is the candidate's first size and
``placed`` the words of the accepted offer or 0.

The map closes in the first cycle in which one of these holds:

- every walk has ended and every candidate has had its outcome
- 512 entries have been placed
- ``FRAME_WORDS - timeline`` is below MIN_GRANT
- CYCLE_BUDGET cycles have passed since the ``frame_sync`` that started the map
- a new ``frame_sync`` arrives (an overrun, as above)

A map lasts at least 4 cycles, so CYCLE_BUDGET below 4 acts as 4.

Candidates without an outcome at the close are discarded and their deficits are left as they
are. The start index of the next map of each tenant is the index of its first candidate in walk
order that got no outcome, or the index at which its walk stopped if that comes first. When the
walk ended and every candidate had its outcome, the start index stays as it was. The number of
cycles from ``frame_sync`` to the close is the map's length, which LAST_MAP_CYCLES and
MAX_MAP_CYCLES hold.

Map link
--------

After the close, the map is streamed on ``map_*`` in the order in which its entries were
placed, one entry a transfer, with ``map_last`` on the last entry. A map with no entry is not
streamed. Entries of the next map are placed while the previous map streams, in the other map
SRAM. A map that closes while the map before it is still streaming waits until that stream
has ended, and only then starts its own stream. Until then the arbiter places no entry of the
map after it, because that map would write the SRAM that is waiting. A framer that holds
``map_ready`` low therefore delays later maps but loses nothing.

The map's length, which the requirements hold to 4,000 cycles, runs from the ``frame_sync``
that starts it to its close.

Map entry (XGS-PON allocation structure):

=======  ============  =================================================================
Bits     Field         Meaning
=======  ============  =================================================================
63:50    alloc_id      ALLOC_BASE[t] + index
49       dbru          1
48       ploamu        0
47:32    start_time    Start of the allocation in words, or 16'hFFFF inside a burst
31:16    grant_size    Words granted
15       fwi           0
14:13    profile       Burst profile of the ONU
12:0     hec           Header error control over bits 63:13
=======  ============  =================================================================

The HEC is the BCH(63,12) code of bits 63:13 with generator polynomial
x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 in bits 12:1 (the remainder of the 51 data bits times
x^12, bit 63 first), and bit 0 is the even parity of bits 63:1.

The framer maps a report's tenant and index to an Alloc-ID with the same rule, ALLOC_BASE[t] +
index, so the Alloc-IDs assigned to a tenant must be contiguous.

Table formats
-------------

==============  =====  ============================================================================
Table           Width  Fields
==============  =====  ============================================================================
Report entry    32     occupancy [31:16], age [15:8], ONU [7:0]
Contract entry  64     assured [63:48], peak [47:32], weight [31:16], deficit [15:0], words a frame
Burst entry     32     reserved [31:18] (zero), profile [17:16], preamble [15:8], guard [7:0], words.
                       Guard + preamble must not be 0 for an ONU that is given grants
==============  =====  ============================================================================

There is one report table and one contract table a tenant, of 256 entries each, indexed by
Alloc-ID index, and one burst table of 256 entries indexed by ONU. The ONU field of a report
entry is loaded over the ring together with the contract of that Alloc-ID, and a report word
from the framer writes it again. An Alloc-ID must not be provisioned (peak rate not 0) before
its ONU field is loaded, because polls use it. The field holds whatever the SRAM held at power
up, and zero after memory BIST. The contract and burst tables likewise hold power-up data until
they are written, and ``rst_n`` leaves them as they are, so every contract entry (peak 0 where
unused) is written, or memory BIST is run and ``rst_n`` applied, before the first map.

Register ring
-------------

The ring is a daisy chain of nodes. Bytes move on ``ring_in`` and ``ring_out`` on rising edges
of ``ring_clk``, with ``*_frame`` high for every byte of a frame. A frame is exactly 12 bytes.
Bytes outside a frame are ignored. A frame cut short (``ring_in_frame`` low before the 12th
byte) is not acted on: nothing is queued and the read holding register keeps its data. Its bytes
are forwarded with the changes to hop, command and data already made to the bytes that left
before the cut was seen, so the master ignores the answer of a short frame. After the release
of ``ring_rst_n`` the node takes a frame only after a cycle with ``ring_in_frame`` low, and the
ring master leaves such a gap after a node reset. The node repeats every frame on ``ring_out`` two ``ring_clk`` cycles after it
arrives, changed only as stated below. A new frame may follow the previous one with no gap.

====  ========  ============================================================================
Byte  Field     Meaning
====  ========  ============================================================================
0     hop       Frame is for this node when 0. The node forwards it with hop 8'hFF if it was
                0, else with hop - 1
1     command   Bits 7:6: 2'b00 none, 2'b01 write, 2'b10 read request, 2'b11 read result.
                Bit 1, ack: set by the node that carried the command out. Bit 0, busy: set by
                the node that could not take it. Bits 5:2 are zero
2-3   address   Register or table word address, byte 2 most significant
4-11  data      64-bit data, byte 4 most significant
====  ========  ============================================================================

For a frame with hop 0, the node acts on the command:

- write: the write is queued towards the core and ack is set. The core carries queued writes
  out in order.
- read request: the read is queued and ack is set. The core performs it after every write queued
  earlier, and the data waits in the node's read holding register.
- read result: if the read holding register holds data, the frame leaves with that data in bytes
  4 to 11 and ack set, and the register is emptied. Otherwise busy is set.
- none: the frame is forwarded with hop 8'hFF and nothing else changed.

The node sets busy and queues nothing when its request queue (four entries) is full, when a
read request arrives while an earlier read has not been collected, while either side of the
crossing is in reset, or until the crossing has been brought back up after a reset (see
Resets). The ring master retries a busy frame. A reset on either side forgets a read that has
not been collected, so a master whose read result stays busy across a node reset issues the
read request again.

A write or read of an address that no register or table uses is acknowledged, writes nothing
and reads 0.

Registers
---------

Registers are 64 bits wide on the ring, and a register narrower than that reads its unused upper
bits as 0 and ignores them on a write. Status counters saturate at their largest value and are
read only. A write of any value clears each register from 0040 to 0046. An event in the cycle of
the clearing write counts after the clear. Addresses are hexadecimal.

FRAME_WORDS and SLICE_WORDS are taken when a map starts. The other configuration registers act
at once, so a write while a map is built may apply to part of it, and which part is free.
Write them between maps. POLL_INTERVAL is written before the first map after reset, because
the poll maps follow the count of maps started. MIN_GRANT must be at least 1, FRAME_WORDS at
most 65,534, and the ALLOC_BASE ranges of the tenants must neither overlap nor pass 16,383.

================  ======  ====  =========  ========================================================
Name              Addr    Bits  Reset      Function
================  ======  ====  =========  ========================================================
VERSION           0000    32    see text   Read only: 16'h4B44 [31:16], 8'h01 [15:8], TENANTS [7:0]
FRAME_WORDS       0001    16    38880      Upstream words in a frame
MIN_GRANT         0002    16    16         Least grant, and the size of a poll grant
BURST_LIMIT       0003    8     4          Grants in a row from one tenant within a burst
CYCLE_BUDGET      0004    16    3900       Cycles from frame_sync to the forced close
POLL_INTERVAL     0005    8     8          Maps between polls of idle Alloc-IDs, 0 for none
SLICE_WORDS[t]    0010+t  16    4860       Words of the frame for tenant t each map
SURPLUS[t]        0020+t  16    0          Surplus words shared out by weight in tenant t
ALLOC_BASE[t]     0030+t  14    1024+256t  Alloc-ID of index 0 of tenant t
MISSED_FRAMES     0040    16    0          frame_sync pulses ignored
OVERRUNS          0041    16    0          Maps closed by a new frame_sync
REPORTS_DROPPED   0042    16    0          Report words dropped by the checks
LAST_MAP_CYCLES   0043    16    0          Length of the last map in cycles
MAX_MAP_CYCLES    0044    16    0          Longest map since reset or the last write
MAPS              0045    16    0          Maps closed
LAST_MAP_ENTRIES  0046    16    0          Entries of the last map
================  ======  ====  =========  ========================================================

ALLOC_BASE[t] resets to 1024 + 256 t, truncated to 14 bits. Tables are reached through these
windows (``t`` the tenant, ``i`` the index, ``o`` the ONU):

=====================  ===============  =======  ==========================================
Window                 Address          Width    Access
=====================  ===============  =======  ==========================================
Contract table         1000 + 256t + i  64       Read and write of the whole entry
Burst table            2000 + o         32       Read and write, in data bits 31:0
Report table ONU       3000 + 256t + i  32       Write sets the ONU field alone, read gives the whole entry
=====================  ===============  =======  ==========================================

A table access over the ring uses the table's single port in a cycle in which the map walk or
the burst lookup does not, so it may wait while a map is built. The outcomes where requests meet
on one entry are:

- Report words against the walk: as in Report link. Ingest writes and a ring ONU write to the
  same entry are carried out in the order in which they reach the context, and the order
  between the two sources is free.
- A ring contract write against the walk: a walk that reads the entry after the write sees the
  new entry, and one that read it before sees the old one. Whether a write queued during a walk
  lands before or after the walk reaches its index is free. Write contracts between maps when
  this matters.
- A ring contract write against a deficit write-back: the write-back changes the deficit field
  alone. A write-back of a candidate that was read before the ring write replaces the deficit
  that the ring wrote, and keeps the other fields of the ring write.
- A ring burst table write against the burst lookup: a lookup that reads the entry after the
  write sees the new entry.
- Ring reads return the entry as it stands in the table when the read is carried out.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It captures 4'b0001 in
Capture-IR. Test-Logic-Reset, entered by ``trst_n`` low or by five rising ``tck`` edges with
``tms`` high, selects IDCODE.

===========  ======  ======  ==================================================================
Instruction  Code    Length  Data register
===========  ======  ======  ==================================================================
IDCODE       0001    32      32'h14B4_4001 (version 1, part 16'h4B44, manufacturer field 0, 1)
MBIST_CTRL   1000    1       Bit 0 start. Capture-DR loads 0. Update-DR with 1 starts a BIST run
                             if none is running
MBIST_STAT   1001    2+M     Bit 0 done, bit 1 pass, bits 2 and up the fail bit of each SRAM
BYPASS       1111    1       Bypass; every other code selects BYPASS as well
===========  ======  ======  ==================================================================

M is ``2 * TENANTS + 3``. The SRAMs are numbered: report tables of tenants 0 to TENANTS-1,
then contract tables of tenants 0 to TENANTS-1, then the burst table, then map SRAMs 0 and 1.
Data registers shift least significant bit first. Capture-DR of MBIST_STAT loads done, pass and
the fail bits. Done and pass are 0 until the first run ends, and a new start clears them. Pass
is 1 when done is 1 and every fail bit is 0.

Memory BIST
-----------

A start runs a March C- test (up or down w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up or
down r0) on all SRAMs at once, on ``clk``, through their BIST ports, first with an all-ones
background and then with zeros. A fail bit is set when any read differs from the expected
word. A run takes 10,244 cycles of ``clk`` from the synchronized start to done. While it
runs, ``rpt_ready`` is low and ``frame_sync`` is ignored. A run leaves all tables with zeros,
and ``rst_n`` must be applied after it and the contract, burst and ONU fields loaded again before
maps are built. Start a run only with no map open or streaming, since the map SRAMs leave the
functional port for the run. A ring table access during a run completes, but the run leaves the
entry at zero, and what a read returns is free. Read MBIST_STAT before applying ``rst_n``, which clears done, pass
and the fail bits.

Resets
------

Each reset is released through a synchronizer in the domain it clears. ``trst_n`` is asserted
asynchronously. From release 1.1 ``rst_n``, and from release 1.4 ``ring_rst_n``, is asserted
through its synchronizer as well, so the core domain and the ring domain each enter and leave
reset just after a rising edge of their clock. In test mode the synchronizers are bypassed and
every reset acts at once, the SRAM enables included.

``rst_n`` clears the core domain: ingest, tenant contexts, burst lookup, merge arbiter, map
builder, configuration registers (to the values in Registers), memory BIST and the core side of
the ring crossing. It does not change the contract and burst tables. The core enters reset on
the second rising ``clk`` edge after ``rst_n`` falls, counting the first edge after the fall as
edge 1, or on edge 3 when the fall coincides with edge 1. Before that edge the ports work as
usual. From the entry edge until the clear has ended, no port on ``clk`` accepts a transfer:
``rpt_ready`` and ``map_valid`` are low. The release reaches the core on the second rising
``clk`` edge after ``rst_n`` rises.
The context then clears the occupancy and age of every report entry (256 cycles), during which
``rpt_ready`` stays low and ``frame_sync`` is ignored. Counting the first rising edge after the
release as edge 1, ``frame_sync`` is sampled from edge 3 on (and counted in MISSED_FRAMES
until the clear has ended), and ``rpt_ready`` is first high after edge 259. A ``frame_sync``
sampled on edges 3 to 258 is counted in MISSED_FRAMES, and one sampled on edge 259 or later
starts a map, although ``rpt_ready`` is still low on edge 259. The clear keeps the
ONU field, and a ring write of an ONU field waits until the clear has ended. A map being streamed is lost. Ring
requests that the core has not carried out when ``rst_n`` is asserted are discarded, including
those that the node acknowledged in the three ``ring_clk`` cycles in which the assertion
crosses to it. From then until the crossing is up again the node answers busy to frames for it,
and it forwards every frame as usual. A read result not yet collected is lost.

From release 1.1 the core reset holds the enables of every core SRAM (``A_MEN`` and
``A_BIST_MEN``) low as data, from the entry edge until the release, and these change only just
after a rising ``clk`` edge. An access issued on an edge before the entry edge is completed, and
none is issued from the entry edge until the release. The flops ahead of the other SRAM inputs
(write and read enables, address and data) are still cleared asynchronously, up to a cycle after
the entry edge, but only while the enables are low, so no SRAM takes an access whose inputs a
clear is changing. A deficit write-back of the map being built is thus either written whole or
not at all. A contract word keeps its old deficit when its write-back had not been issued at the
entry, and every other field keeps the value last written. ``ring_rst_n`` and ``trst_n`` reach
no SRAM input. In release 1.0 the enables were cleared asynchronously as well, so an ``rst_n``
falling during a write-back could break the SRAM's setup or hold time at its pins.

``ring_rst_n`` clears the ring node and the ring side of the crossing. The ring domain enters
reset on the second rising ``ring_clk`` edge after ``ring_rst_n`` falls, counting the first edge
after the fall as edge 1, or on edge 3 when the fall coincides with edge 1. Before that edge the
node works as usual, and an acknowledged request whose last byte was sampled on an earlier edge
is queued. From the entry edge until the release the node drives ``ring_out_frame`` and
``ring_out`` low and drops the frames that arrive, and a frame cut by the entry edge is not acted
on. A request that
the core has not taken is discarded, and one that it has taken is carried out. The release
reaches the node on the second rising ``ring_clk`` edge after ``ring_rst_n`` rises. After the
release the node forwards frames and answers busy until the crossing is up again.

``trst_n`` clears the TAP to Test-Logic-Reset, with ``tdo_en`` low, and is released through a
synchronizer on ``tck``, so the TAP leaves reset on the second rising ``tck`` edge after the
release. It does not stop a BIST run.

The crossing comes up again after a reset on either side as follows. The side in reset signals
that it is down through a synchronizer. The other side stops taking or giving requests, clears
its queue pointers in its own clock and acknowledges through a synchronizer. Only then does the
side that went down clear its own pointers, and it signals up once its reset has been released.
Neither side pushes or pops while either side is down or the acknowledgement is still set, so
no request is repeated or invented across the crossing, and none is lost apart from those that
a reset discards as stated above. This takes up to 8 cycles of the
slower clock after the later release.

Minimum reset lengths:

==========  ===========================================================
Reset       Least low time
==========  ===========================================================
rst_n       17 cycles of clk and 4 cycles of ring_clk (136 ns)
ring_rst_n  4 cycles of ring_clk and 16 cycles of clk (128 ns)
trst_n      2 cycles of tck (100 ns)
==========  ===========================================================

A shorter pulse is not supported. The ``rst_n`` minimum is one ``clk`` cycle longer than in
release 1.0, because the synchronized entry and release can each fall one edge apart from the
pin and the core must stay in reset for 4 ``ring_clk`` cycles. The ``ring_rst_n`` minimum keeps
the ring domain in reset for at least 3 ``ring_clk`` cycles, more than the 4 ``clk`` cycles in
which the core side sees it down and stops. The first transfer after a release is accepted in the first
cycle in which the port signals ready again.
