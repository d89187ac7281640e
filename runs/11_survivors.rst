Run 11: two mutant survivors
============================

Two survivors of the sign-off mutant check had neither a finished proof nor a test after run
09: the walk clock gate's enable stuck at 1 (``u_ctx_gen[4].u_ctx.u_walk_gate``, pin GATE of
its cell) and bit 1 of the read pointer as the write side of the response FIFO sees it
(``u_ring.u_response_fifo.u_read_gray_sync``, Q inverted). Run 11 adds a check that catches
the first and tries again to finish the proof of the second. No RTL changed.

Walk clock gate
---------------

The plan gates only the walk pipeline of each context, and only between walks, and the BIST
controller and collars outside BIST runs (*Kolyma-DBA plan*, "Clock gating"). A gate that is
always open clocks registers that hold by their own next-state logic or are read only while
their stage's valid bit is set, so no port can show it, and the check has to look at the gates
themselves.

Sign-off's design check rejects a bench that reaches inside the block, and a first version
with the bind in the bench failed it::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/kolyma_dba_tb.sv:481 bind sg13g2_slgcp_1

The bind therefore lives in its own file, tb/kd_gate_watch.sv, which sign-off's bench does not
list. ``make gate-watch`` builds the bench with that file and runs every bench run of
design.json with ``+gate_watch``. A watch sits on each ``sg13g2_slgcp_1`` cell, the one cell
name that the plan gives and that survives into every netlist. From the end of each map that
the bench has checked until the next ``frame_sync``, reset, BIST start or ``scan_en``, a
rising edge on any gated clock fails the run. Every run also fails when fewer cells than
``TENANTS + 1`` report in, and a build without the watch file failed all 12 runs that way.
``make gate-watch-fault`` applies tests/cases/walk_gate_open.sed, which holds the enable of
every walk gate at 1, to a copy of the RTL.

=========================  ======================================  ==============================
Target                     Release 1.0                             Release 1.1 (patched copy)
=========================  ======================================  ==============================
``make gate-watch``        PASS, 12 runs, closed 63,987 cycles     PASS, 12 runs, closed 83,930 cycles
``make gate-watch-fault``  FAIL in 10 of 12 runs, as it must       FAIL in 10 of 12 runs, as it must
=========================  ======================================  ==============================

The runs workload and reset_minimum close no map with ``finish_map``, so they watch no
window. The faulty copy fails at the first closed edge::

    clock gate kolyma_dba_tb.dut.u_ctx_gen[0].u_ctx.u_walk_gate.u_cell.u_gate_watch passed a
    clk edge after the map closed, with no walk or BIST run

We also tried a proof, with the pair harness of slot_write, each copy behind its own latch
gate (the cell model of scripts/models), and the pipeline registers held equal only while their
valid bit is set. The base case passed, but induction at depth 3 timed out at 580 s, and at
depth 2 neither Yices nor Z3 had decided after five minutes. The same harness with two
unmutated copies was just as slow, so the two latch gates of the multiclock model are the
obstacle and not the mutant. A model of the cell as a clock enable would be the next step. The
harness is not committed.

Both targets are in ``checks`` and ``check-faults``, so ``make signoff`` runs them on the
patched copy and ``make signoff-1.0`` on the release. Sign-off's mutant check runs only its own
bench, so the mutant stays a survivor there.

Response FIFO pointer
---------------------

The mutant changes only the full flag of the response FIFO, and only while the FIFO holds a
word as the write side sees it. Both copies keep the same registers as long as no response is
offered against a FIFO that is not empty, which is the invariant of response_single, so a proof
of that invariant would finish the case.

We looked for a bench stimulus first, by reading the RTL, and ran none. The ring side takes a
new read request only after it has collected the last result, so the read pointer moves at
least 22 ``ring_clk`` cycles before the request is pushed, and both cross through two flops on
``clk``. The request therefore cannot reach the registers ahead of the pointer at any clock
ratio, nor in test mode, where both sides run on ``clk``. A reset on either side clears both
pointers before the crossing comes up. response_single's fault task, which drops both the
interface's least reset lengths and its clock ratio, shows a second response behind the first.
We found no stimulus that the interface allows and added none to the bench.

The attempts, all on response_single, none of which decided it:

======================================================  ===========================================
Attempt                                                 Result
======================================================  ===========================================
abc pdr, interface assumptions, 1,500 s budget          stopped at frame 166 after about 18 minutes
abc pdr, any clock ratio                                stopped at frame 103 after about 20 minutes
abc pdr, address decode and table handshakes cut free   stopped at frame 128 after about 11 minutes
smtbmc k-induction, depth 24                            base case passes, induction fails from an
                                                        unreachable state (RESPOND with read_taken
                                                        low)
abc pdr, the ring frame's byte index cut free           false counterexample: the last byte of a
                                                        frame repeats and pushes the read twice
smtbmc bmc, any clock ratio                             no counterexample to step 81 (stopped)
smtbmc k-induction, depth 16, with helper assertions:   the helpers hold to step 60 in bmc; induction
the configuration state against ``read_taken``, the     still fails on the token assertion (not
read pointer and request pointer synchronizers caught   tried further)
up two ``clk`` edges after a ring edge, and at most
one read token in the request FIFO, the registers,
the response FIFO and the holding register
======================================================  ===========================================

The helper harness is not committed. ``make mutant-proofs`` still lists response_sync as
open.

Mutant check
------------

``signoff run signoff/kolyma_dba.toml --only mutants -j 2`` (the group of ``make mutants``,
release 1.0) took 937 s on the committed bench::

    PASS  mutants      2 of 2 items passed, 936 s
    86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

=========================  =======================  =======================
Figure                     Release 1.0 (run 08b)    Run 11
=========================  =======================  =======================
General mutants caught     26 of 30                 26 of 30
Control mutants caught     19 of 20                 19 of 20
=========================  =======================  =======================

The survivors of run 11 are the collar's armed flag (4), the response FIFO read pointer bit
(15, Q inverted), ``slot_write[2]`` stuck at 0 (21), ``second_valid`` stuck at 1 in
``second_offer`` (33) and ``ring_ack`` never reset (95, control), the five that the release 1.0
record names. The command proved the walk gate mutant (0, tenant 4) equivalent itself in this
draw.

Sign-off's bench behaves as it did before, since the watch needs ``+gate_watch`` and the
file that binds it. In the release 1.1 draw of runs 09e and 09f the command's own proof did not finish
and the mutant survived. The release 1.1 mutant group was not run again here, and it would still count
the mutant as a survivor, because its bench is the one sign-off runs.

Left open
---------

- The response FIFO pointer bit has no finished proof and no test.
- The walk gate mutant is caught only by the project's gate watch, not by sign-off's bench.
