.. ---------------------------------------------------------------------------
.. README.rst  Table of layout runs
.. ---------------------------------------------------------------------------

Runs
====

The runs that decided something are listed below. Slacks are at SS for setup
and FF for hold, in ps, from the layout tool's reports unless the sign-off is
named. Commit names the repository state the run was made from.

======================== ============ ======= ======== ====== ============= ===== ================ ===========
Run                      Stage        WNS     TNS      Hold   Overflow      DRC   Area / util.     Commit
======================== ============ ======= ======== ====== ============= ===== ================ ===========
bank, 24 entries         CTS          +37.7   0        +9.3   not routed    n/a   169.3 x 119.2    005f50d
bank r1, 12 entries      global route +19.1   0        +6.8   545 edges     n/a   162.4 x 119.2    3d90a8b+wt
bank r2, tag row +8 um   global route +21.0   0        +9.9   259 edges     n/a   162.4 x 119.2    3d90a8b+wt
bank r3, pins by bit     global route +33.6   0        +9.9   128 edges     n/a   162.4 x 119.2    3d90a8b+wt
bank r4, M6 reserve 0.10 final (GDS)  +30.4   0        +9.1   3 edges       0     63.6%            3d90a8b+wt
top, first placement     placement    -361.3  -71,300  -8.5   9 edges       n/a   722.3 x 362.9    4debf57
======================== ============ ======= ======== ====== ============= ===== ================ ===========

Bank r4 slack is from the sign-off's slack check on the routed bank
(--only slack,electrical,clocks,routing, all four passing). The 3 edges
over by one track in r4 each had free tracks, and detailed routing finished
with no violation. The bank files of r1 to r4 are those of commit 2f676b5
(3d90a8b+wt means that commit's working tree).

The top was placed on the RTL before the timing changes of the top's merge,
fill-bus and miss-bus paths. The worst paths there were the response ready
chain through both merges (-361 ps), the fill bus across the spine (-289 ps)
and the miss-bus stall (-234 ps). The RTL has been changed at those causes
and the top has not been placed again.
