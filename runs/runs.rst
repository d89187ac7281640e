Runs
====

One row for each run that decided something. Slacks are at the slow corner in mode func with
the flow SDC; hold at the fast corner. Figures before detailed routing are estimates from
placement or global-route parasitics.

=====  ========================  =========  =============  ==========  =========  ===========  =========  ===========  ==============================
Run    Stage reached             TENANTS    WNS / TNS ns   Hold ns     Overflow   Router DRC   Cells      Util.        Record
=====  ========================  =========  =============  ==========  =========  ===========  =========  ===========  ==============================
01     synthesis (count)         7, 8, 9    not timed      not timed   n/a        n/a          88,345     n/a          01_first_count.rst
02a    global route              8          -0.24 / -3.7   not run     13% die    not run      115,491    64.5%        02_trial_layout.rst
02b    global route, regions     8          -0.09 / -0.09  not run     none       not run      124,303    64.1%        02_trial_layout.rst
02c    global route              7          -0.27 / -0.40  +0.07       none       not run      108,218    59%          02_trial_layout.rst
=====  ========================  =========  =============  ==========  =========  ===========  =========  ===========  ==============================

Commits: run 01 at 51732b6 (RTL) with 7911172 for the choice; runs 02a to 02c on the flow up to
df21480 (run 02c).
