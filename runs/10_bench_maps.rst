Run 10: review maps W1 and W4, and the bench in four states
===========================================================

Two gaps of the bench were left after release 1.1. The maps of review cases W1 and W4 had been
measured only in trial copies of the bench, and the bench failed in the four-state simulator
because its tests leave most contract words unwritten. Run 10 adds both to the bench and
records what they give on release 1.0 and on the patched 1.1 copy. The RTL, the sign-off
bench's runs and ``make ci`` are unchanged.

Review maps
-----------

The maps are their own bench top, ``kd_review_maps_tb``, because W1 needs eight tenants and the
sign-off bench overrides no parameter. It runs in the four-state simulator like the
eight-tenant refill map, and it writes every burst entry, contract word and report ONU field
before the first map. ``make review-maps`` runs it on release 1.0 and ``make eco-review-maps``
on the patched copy. Every map is also checked against the model, and no map error was found.

- W1 is the refill map of U1 at eight tenants with 16 consecutive indices to each ONU in place
  of four: every index busy, tenants four apart sharing ONUs, slices of 600 words. It is built
  at BURST_LIMIT 4 and 16. The map at 16 may take at most 5% more cycles than at 4, the bar
  that the refill map and the sign-off goal hold U1 to.
- W4 is seven tenants of eight runs of eight candidates at BURST_LIMIT 8, each run to its own
  ONU. An idle index is provisioned with occupancy 0 and has an ONU of its own. The runs
  without idle indices come first as the control, and then one idle index after the fifth,
  sixth or seventh candidate, and three after the fourth. The plan says that a run an idle
  index interrupts is not ended, so every map must open 56 bursts, 8 a tenant.

Both maps fail on both releases, as the review found, and they stay in as listed misses::

    REVIEW w1 MISS: map at BURST_LIMIT 16 took 2226 cycles against 2096 at 4, 6.2% more, above the 5% allowed
    REVIEW w4 MISS: idle_after5 opened 111 bursts, expected 56
    REVIEW w4 MISS: three_idle_after4 opened 105 bursts, expected 56

============================================  ==============  ==============  ==========
Map                                           Release 1.0     Release 1.1     Bar
============================================  ==============  ==============  ==========
W1, cycles at BURST_LIMIT 4                   2,096           2,096
W1, cycles at BURST_LIMIT 16                  3,900 (forced)  2,226
W1, ratio                                     1.861           1.062           1.05
W1, bursts at 4 and 16                        40, 26          40, 26
W4, no idle index (control)                   56              56              56
W4, idle index after the fifth candidate      111             111             56
W4, idle index after the sixth candidate      111             111             56
W4, idle index after the seventh candidate    111             111             56
W4, three idle indices after the fourth       105             105             56
============================================  ==============  ==============  ==========

Release 1.1 misses the W1 bar by 1.2 points, close to the review's own copy (2,213 against
2,095 cycles). Release 1.0 reaches the forced close, as U1 did at eight tenants. The W4 counts
are those of the review, and the control map opens its 56 bursts on both releases, so the count
itself is sound. The W4 maps take 858 to 881 cycles on release 1.1, and the three idle index map
takes 1,049 on release 1.0.

An earlier draft of the W1 map gave every tenant ONUs of its own (32 a tenant). Release 1.1
then took 2,193 cycles against 2,111 (3.9% more) and passed, so the miss depends on tenants
that share ONUs. We kept the review's layout.

Four-state bench
----------------

The bench now takes ``+preset_contracts``, which writes every contract word as 0 (peak 0, not
provisioned) over the ring as soon as the ring is up, before any test loads its own. This adds
about 690 us to each run. ``make four-state-bench`` and ``make eco-four-state-bench`` run the
twelve runs of the sign-off bench in the four-state simulator with it, and judge each as
sign-off does. With ``BENCH_PRESET=`` they run without it, as sign-off's runs do. Sign-off's
Verilator runs do not select the plusarg.

=====================  ==========  ==========  ==========  ==========
Run                    1.0 as is   1.0 preset  1.1 as is   1.1 preset
=====================  ==========  ==========  ==========  ==========
workload               pass        pass        pass        pass
reset_alone            fail        pass        fail        pass
reset_minimum seed 3   fail        pass        fail        pass
ring_tables            fail        pass        fail        pass
tap_mbist              pass        pass        pass        pass
backpressure           fail        pass        fail        pass
early_sync             fail        pass        fail        pass
all_rejected           fail        pass        fail        pass
reoffer                fail        pass        fail        pass
fairness_poll          pass        pass        pass        pass
between_walks          fail        pass        fail        pass
burst_continuation     fail        pass        fail        pass
Total                  3 of 12     12 of 12    3 of 12     12 of 12
=====================  ==========  ==========  ==========  ==========

Every failing run fails first on the tenant context's ``credits_bounded`` assertion, whose
credit count turns unknown once the walk reads an unwritten contract word. ``ring_tables`` and
``between_walks`` still end with BENCH PASS, but the assertion fails in them, so they fail.
``backpressure`` runs into the bench watchdog at 4 ms. The longest run with the contracts
written is ``reset_minimum``, at 2,165 us of the watchdog's 4,000.

Commands and times
------------------

Each target was run with ``FLOW_THREADS=4`` on four cores.

==============================================  =======  ====================================
Target                                          Time     Result
==============================================  =======  ====================================
``make review-maps``                            3 s      fails, W1 and W4 missed
``make eco-review-maps``                        2 s      fails, W1 and W4 missed
``make four-state-bench``                       13 s     12 passed, 0 failed
``make four-state-bench BENCH_PRESET=``         18 s     3 passed, 9 failed
``make eco-four-state-bench``                   14 s     12 passed, 0 failed
``make eco-four-state-bench BENCH_PRESET=``     21 s     3 passed, 9 failed
``make bench``                                  48 s     design and bench pass
``make eco-bench``                              57 s     design and bench pass
``make eco-bench-8``                            2 s      passes, 2,090 against 2,096 cycles
``make eco-bench-8-fault``                      2 s      fails on release 1.0, as it must
==============================================  =======  ====================================

The bench patch of release 1.1 still applies, with line offsets, and was not regenerated.

Not done
--------

- W1 and W4 are not fixed, and the maps are in neither ``make ci`` nor the sign-off bench.
- The four-state bench is not part of ``make ci``.
- The review maps write contract words only. The bench's four-state runs with the contracts
  written leave burst entries and report ONU fields that no test uses unwritten, and no run
  failed on them.
- No mutant, coverage or gate-level run was made on this change. The sign-off bench's runs
  are unchanged unless ``+preset_contracts`` is given.
