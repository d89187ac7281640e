Run 15: response FIFO pointer proof
===================================

The last survivor of run 11 without a proof or a test was bit 1 of the read pointer as the
write side of the response FIFO sees it (``u_ring.u_response_fifo.u_read_gray_sync``, Q
inverted). Run 15 finishes its proof. ``make mutant-proofs`` now proves the invariant that
run 11 named, that no response is offered against a FIFO that is not empty, and from it the
mutated copy equal to the original. No RTL changed, and neither did the mutant draw.

We looked again for a bench stimulus and found no flaw in the reasoning of run 11, so we ran
none. The proof below covers every stimulus within the assumptions listed next.

The clock model
---------------

The earlier harnesses used the multiclock model of the proof tools, which keeps for every flop
its clock and data input of the step before as well. We model each clock by its rising edges
instead, so that each register of the design is exactly one register of the proof. A clock
input is high in exactly the model steps that hold its edge, and tests/formal/clock_edges.v
maps every flop of the design to one that takes D in those steps and holds otherwise. The map
leaves a falling-edge flop alone, and the job then fails on it.

Both harnesses take their inputs through tests/formal/response_environment.v, which makes these
assumptions:

- Power-up has both resets low.
- Every model step holds a rising edge of ``clk`` or ``ring_clock``. A step without one could
  change only inputs and resets, and these act as if changed at the next edge.
- At least three ``clk`` edges lie between two ``ring_clock`` edges, and no two edges fall on the
  same instant. This follows from the periods of 8 ns and 32 ns (*Kolyma-DBA plan*, "Clocks and
  modes", and *Kolyma-DBA interface*, "Ports"). The earlier harness made the same assumption.
- Either reset is low for at least 16 ``clk`` and 4 ``ring_clock`` edges (*Kolyma-DBA
  interface*, "Resets", and *Kolyma-DBA plan*, "Ring crossing and resets").

The invariant
-------------

response_single proves by k-induction at depth 6 that a response which the node may push finds
the response FIFO empty as the core side sees it. The induction needs the invariant to be
strengthened with assertions of three kinds, each of them proved in the same run:

- Helper invariants in tests/formal/response_single_node.sv. The registers' state agrees with
  ``read_taken``, and the ring frame's index and queue flags agree with ``read_pending``. Each
  side's pointers keep their Gray codes, and a synchronizer stage sampled since the other
  side's last clear holds a pointer that side has had, at most the FIFO's depth behind. A read
  is one token from its push into the request FIFO until its result is collected, and there is
  at most one. Outside the reset handshake the tokens match ``read_pending``.
- Proof state in the same file, registers that only watch the design: whether both sides'
  pointers come from the same clear, whether a stage was sampled since the other side last
  moved its pointers by a clear or since the ring reset began, and whether the ring side has
  been up since its last clear.
- 9,122 handshake clauses. tests/formal/response_handshake.py enumerates the 193,362 states
  of a model of the handshake that are reachable from power-up, with each side's pointers reduced to whether they are
  zero, and prints every clause of up to four literals that holds in all of them. The clauses
  are asserted, so a fault in the model would fail the proof rather than pass it.

response_sync then proves the mutant. It assumes the invariant on the original copy, which
response_single proves with the same inputs and environment, and shows by induction at depth 2
that every register is the same in both copies, apart from the mutated stage, which is either
equal or differs in bit 1, and that the outputs are equal.

Results
-------

``make mutant-proofs`` on 83ba692 passed all nine proofs in 9 min 59 s, 38 s of which went to
generating the clauses. ``make mutant-proofs-fault`` was run first for the two changed harnesses
(``MUTANT_FAULT_RUNS="response_single response_sync"``, figures below), and then whole at
ab53c8b, where all nine fault cases gave their counterexample in 5 min 36 s. On the patched RTL
of release 1.1, ``make eco-mutant-proofs`` with the same two harnesses passed both in 1 min 24
s. A clean clone of 83ba692, which builds the clauses and mutated copies afresh, passed both
proofs in 1 min 10 s. 9913f44 changes only comments of the harness, and both proofs passed again
on it (24 s and 19 s). After the merge, a clean clone of d029c3c passed all nine proofs of
``make mutant-proofs`` in 11 min 56 s and all nine of ``make eco-mutant-proofs`` in 12 min 37
s.

===========================  ==========================================  ============
Job                          Result                                      Time
===========================  ==========================================  ============
response_single proof        pass, k-induction at depth 6                26 s
response_sync proof          pass, k-induction at depth 2                18 s
response_single fault        fails at step 31, as it must                27 s
response_sync fault          fails at step 46, as it must                106 s
===========================  ==========================================  ============

response_single's fault task drops the clock ratio and the least reset lengths, and the solver
pushes a second response behind the first::

    failed assertion response_single_top.single_response at response_single.v:71.5-71.71 step 31

response_sync's fault task reads the mutant that inverts bit 0 of the write pointer instead,
and the outputs differ::

    failed assertion response_sync_top.outputs at response_sync.v:67.5-67.36 step 46

The cover task of response_single, run by hand at 83ba692 and not part of make
(``sby -f tests/formal/response_single.sby cover``), reaches an offered response at step 82 in
6 min 7 s under the same assumptions, so they leave the node room to answer a read.

The attempts, with the solver's figures where one stopped:

=========================================================  ====================================
Attempt                                                    Result
=========================================================  ====================================
multiclock model, abc pdr after scorr and dc2               undecided at 900 s, frame 128
multiclock model, abc dprove                                undecided at 904 s
multiclock model, abc interpolation                         undecided at 900 s
edge model, abc pdr, interface assumptions                  frame 195 at 257 s, stopped
edge model, abc pdr, one reset at power-up, any ratio      frame 78 at 192 s, time-out at 400 s
edge model, k-induction, helper invariants alone           induction fails from states of the
                                                           handshake that no run reaches
same, with clauses of up to three literals                 induction fails on states that
                                                           only longer clauses rule out
same, with clauses of up to four literals, any clock       induction fails at depth 10 on
ratio                                                      handshake states, not pursued
same, with the clock ratio and the proof state above       pass at depth 10 (50 s) and at depth
                                                           6; depth 3 fails
same, without the assumption that every step holds an      induction fails at depths 6 and 12,
edge                                                       not pursued
pair, abc pdr with the invariant assumed                   undecided at 200 s, frame 77
pair, k-induction with the registers equal                 pass at depth 2
=========================================================  ====================================

Left open
---------

- The proof holds for the interface's clock ratio only. Test mode, where the ring side runs on
  ``clk``, and edges on the same instant are not covered. In particular two handshake flags
  that change on one edge and are sampled as that edge occurs are not modelled, as in the
  earlier harness.
- That a step without an edge adds nothing is argued above, not proved. The induction without
  that assumption fails, and we did not strengthen it further.
- Sign-off's mutant check runs only its own bench and its own proof, so it still counts the
  mutant as a survivor. The figures of run 11 stand.
