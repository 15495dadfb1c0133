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
bank r5, M5/M6 at 2.7 um final (GDS)  +31.6   0        +6.5   not read      0     63.7%            949a1ba
top r1, pipelined RTL    placement    -168.8  -15,108  n/a    not read      n/a   694.7 x 362.9    02938c4+wt
top r2, placement repair placement    -42.3   -93      n/a    not read      n/a   694.7 x 362.9    02938c4+wt
top r8, first GDS        final (GDS)  -50.6   -10,800  -2.7   40 edges      0     67.8%            f07a8c0+wt
top r9, response skid    final (GDS)  +31.3   0        +3.7   32 edges      0     67.8%            7d0eafb+wt
top r10, new bank views  final (GDS)  +32.0   0        +6.9   not read      0     68.1%            bf74c09
top r11, full budgets    final (GDS)  -6.6    -14      +5.4   not read      0     67.9%            f76ee09
top r12, 15 ps margin    final (GDS)  -39.5   n/a      +5.0   not read      0     n/a              f76ee09+wt
bank r6, scan input rep. final (GDS)  +30.8   0        +4.9   9 edges       0     63.5%            4b03fd9
top r13, grid and margin final (GDS)  +22.6   0        +7.1   37 edges      0     see README       f6d4b03
top r14, no xtalk cures  final (GDS)  +10.0   0        +9.3   18 edges      0     13,434 um2 cells 2050f42+wt
bank r7, designed tree   final (GDS)  +55.0   0        +7.8   not read      0     63.5%            2050f42+wt
top r15, designed tree   final (GDS)  -3.6    -3.6     -2.1   31 edges      0     see README       f6d4b03+wt
bank r8, RTL freeze      final (GDS)  +44.3   0        +10.5  not read      0     64.3%            df97fba
top r16, RTL freeze      final (GDS)  +13.4   0        +2.0   not read      0     262,110 um2 die  27b256d
top r17, hold on wires   final (GDS)  +14.1   0        +18.7  72 edges      0     262,110 um2 die  4760105
top r18, bank clusters   final (GDS)  +1.1    0        +18.8  not read      0     262,110 um2 die  c6df559+wt
top r19, derated views   final (GDS)  +4.8    0        +18.2  not read      0     262,110 um2 die  e2d5407
top r20, views, r17 tree final (GDS)  +8.3    0        +18.9  not read      0     262,110 um2 die  bdc224b
top r21, cluster feeds   final (GDS)  -17.1   n/a      +17.5  not read      0     262,110 um2 die  e2d5407+wt
top r22, dont-use list   final (GDS)  -10.8   n/a      +18.4  not read      0     262,110 um2 die  00ee64c+wt
bank ECO 1, on r8        final (GDS)  +5.8    0        +10.4  not read      0     64.40%           457eb58
bank ECO 1, held ports   final (GDS)  +4.5    0        +10.5  not read      0     64.39%           d17187c
bank ECO 1, leaf 60      final (GDS)  +23.3   0        +10.5  not read      0     64.43%           505f1ea
bank ECO, mends          final (GDS)  +15.6   0        +10.5  not read      0     64.57%           a174f04
top r23, hold pads alone final (GDS)  -1.1    n/a      +16.6  not read      0     262,110 um2 die  ca8e370+wt
top r24, setup round     final (GDS)  +4.8    0        +18.2  not read      0     262,110 um2 die  783089b+wt
top r25, hold, setup     final (GDS)  +2.6    0        +18.0  not read      0     262,110 um2 die  783089b+wt
top r26, no input extra  final (GDS)  +9.7    0        +18.2  not read      0     262,110 um2 die  a174f04
top r27, cluster span    final (GDS)  -1.9    n/a      +18.6  not read      n/r   262,110 um2 die  4e89b62+wt
top r28, small cells     final (GDS)  +11.5   0        +18.6  not read      0     262,110 um2 die  f619577
top r29, slew repair     final (GDS)  +11.5   0        +18.6  not read      0     262,110 um2 die  fd6a562
top r30, fair miss bus   final (GDS)  +6.1    0        +15.9  not read      0     262,110 um2 die  e845866
top r31, setup on open   final (GDS)  +9.9    0        +15.9  not read      0     262,110 um2 die  28de840
top r32, hold registers  final (GDS)  +16.3   0        +0.5   not read      0     262,110 um2 die  d5824c5
top r33, no AHB bound    final (GDS)  +3.0    0        +15.4  not read      0     262,110 um2 die  a377487
top r34, budgets read    final (GDS)  +11.6   0        +15.4  not read      0     262,110 um2 die  c774ddb
======================== ============ ======= ======== ====== ============= ===== ================ ===========

Bank r4 slack is from the sign-off's slack check on the routed bank
(--only slack,electrical,clocks,routing, all four passing). The 3 edges
over by one track in r4 each had free tracks, and detailed routing finished
with no violation. The bank files of r1 to r4 are those of commit 2f676b5
(3d90a8b+wt means that commit's working tree).

The first top placement was made on the RTL before the timing changes of
the top's merge, fill-bus and miss-bus paths. The worst paths there were the
response ready chain through both merges (-361 ps), the fill bus across the
spine (-289 ps) and the miss-bus stall (-234 ps). The RTL was changed at
those causes. Top r8 and r10 slacks are from the project's flat timing
across the hierarchy (``make timing-checks``), r9 from the sign-off's slack
check, and r11 and r12 from the layout gate (``make top-gate``), each in
the worst mode. Flat timing on r11 reads -33.8 ps setup and +5.4 ps hold.
Bank r6 slack is from its whole sign-off run, which ended SIGNOFF PASS
(``bank_signoff.rst``). Its layout repairs the scan inputs 150 ps inside
the port budget, because at the top that budget holds the whole path from
the die's scan_in port to the chain's first flip-flop. Top r13 slack is from
the layout gate; the sign-off's own slack check on r13 reads +32.7 ps setup
and +7.0 ps hold in the worst mode and corner, and flat timing +14.7 ps
setup and +7.1 ps hold. Its grid has twice the M7 straps over the banks and
twice the M8 and M9 metal of r11, which took the drop from 2.64% to 1.47%
in the whole sign-off run of r13. That run ended SIGNOFF PASS.
Top r15 slacks are from flat timing across the hierarchy (``make
timing-checks``), on the placement of r13 with the designed clock tree
(``top_clock_tree.rst``). The sign-off's slack check on r15 passes setup and
misses hold at FF by 5.8 ps. Bank r8 is the bank of the frozen RTL with its
designed tree, its slack from flat timing of the bank (``make
timing-checks-bank``), and top r16 the top of the frozen RTL with both
designed trees, its slack from the layout gate (flat timing +22.1 ps setup
and +2.0 ps hold); both are described in ``top_closure.rst``. Top r17 adds
the hold repair on the routed wires (``flow/whelk_l1d/eco_hold.tcl``) to
r16; its slack is from the layout gate, whose extraction now prices the
vias, and the sign-off's slack check on it reads +12.6 ps setup and +18.2 ps
hold (``top_closure.rst``, section 3). The release run of release 1.0,
which rebuilt bank r8 and top r17 from a clean checkout of commit ced3987,
is recorded in ``signoff_release.rst``. The sign-off run of release 1.0.1,
which rebuilt the same two layouts bit for bit from a clean checkout of
commit 472d9bc and ended SIGNOFF PASS at both levels, is recorded in
``signoff_1_0_1.rst``, and that of release 1.0.2 (commit 47d1f94), the same
layouts again with the top's sign-off reading the bank views that carry the
derates (+4.0 ps setup), in ``signoff_1_0_2.rst``. The clock power of r17 by part of its tree, and the
leaf settings tried at its tree stage, are in ``top_clock_tree.rst``,
section 4, and the comparison of its views with and without the derates in
``top_views.rst``, section 4.
Top r18 builds clusters of at most 40 registers below the bank branches on
the placement of r17. Its slack is from the layout gate (capture); flat
timing reads +1.2 ps setup in the functional mode and -8.1 ps in capture, so
it was not kept (``top_clock_tree.rst``, section 6).
Top r19 to r21 were laid out from the floorplan on with the layout reading
the bank views that carry the derates; their slacks are from the layout
gate, then still with the plain bank views. r19 adds the clusters of r18,
r20 keeps the tree of r17 and r21 puts the nets to the clusters on the upper
layers. The sign-off's slack check reads +14.2 ps setup and +18.2 ps hold
on r19 and +8.2 ps and +18.6 ps on r20; r19 was taken for release 1.1
(``top_clock_tree.rst``, section 7). The sign-off run of release 1.1, which
rebuilt bank r8 and top r19 (the same DEF, netlist and database) from a clean checkout of commit
e2d5407, ended SIGNOFF PASS at the bank and failed the top's crossings
check alone, on the name of chain 47's last flip-flop; the top's whole
sign-off at df8da19, with that name corrected, then ended SIGNOFF PASS on
the same layout. Both are recorded in ``signoff_1_1.rst``. Top r22 sets the dont-use list in the project's setup
repair at detailed placement, which the stock step leaves unset; its slack
is from the layout gate (flat timing -14.1 ps), and it was not kept
(``top_closure.rst``, section 5).
Run r12 added 15 ps of setup margin to the repair after the clock tree and
was not kept. Overflow counts global-route edges over the adjusted capacity, all
with free tracks left. Run r14, without the layout tool's crosstalk cures, with its
breakdown of the cells that the layout adds, is described in
``top_buffering.rst``; its slack is the layout gate's in the worst mode
(capture, ``scan_out[47]``). The top runs are described in ``top_first_route.rst``
the bank's sign-off in ``bank_signoff.rst`` and the top's first whole
sign-off run in ``top_signoff.rst``. Bank r7 slack is from the sign-off's
slack check, and its designed clock tree is described in
``bank_clock_tree.rst``.
The bank's ECO 1 run is the ECO flow on bank r8's routed database with
the third form of ``eco/rtl.patch``. Its setup and hold are from the
layout gate, and the sign-off's slack check reads +9.5 ps and +9.8 ps,
with its frozen, parasitics, power, IR drop and equivalence checks passing
(``bank_eco.rst``). The run with held ports keeps the release's nets on the
bank's boundary paths out of the ECO's hold repair; its whole sign-off
ended SIGNOFF PASS with setup +8.7 ps and hold +9.8 ps (``bank_eco.rst``,
section 4.7). The run named leaf 60 also moves the far registers of clock
leaf 60 to nearer leaves; its whole sign-off ended SIGNOFF PASS with setup
+27.9 ps and hold +9.8 ps (section 4.8).
The runs of release 1.3 are described in ``release_1_3.rst``. The bank's
ECO with the mends runs the ECO flow on bank r8's routed database with every
patch of ``eco/``, and its slacks are the layout gate's; three other
settings of its area recovery missed the utilization band as well (section
3 there). Top r23 to r26 are the top's flow from the patched RTL with that
bank's views, each with a different hold stage on the routed wires, and
their slacks are the layout gate's in the worst mode; r26 has flat setup
+2.6 ps and flat hold +10.5 ps, and its widest leaf group of the top's clock
tree missed the 20 ps share. r27 and r28 change only that tree (section 5
of ``release_1_3.rst``): r27 capped each bank cluster at 30 um across and put
the nets to the clusters on the trunk's layers, and its detailed-route
violations (n/r) were not read; r28 gives a bank branch's small cells leaves
of their own, with flat setup +5.9 ps and flat hold +10.5 ps, and failed
the sign-off's slew limit on two pins; r29 adds a slew repair on the open
extraction to the routed-wire stage (section 6 there), with the same
slacks. r30 is the flow from the RTL of ``eco/rtl_3.patch``, whose miss bus
shares the port equally, and read flat setup -3.1 ps; r31 adds a setup
repair on the open extraction to the routed-wire stage and reads flat setup
+1.9 ps and flat hold +10.5 ps (section 7 there). r32 is the flow from the
RTL of ``eco/rtl_4.patch``, whose stops hold a passing message so that the
shares leave no slot empty, and read flat hold -1.7 ps at an AHB output; r33
leaves the layout constraints' capture-mode bound of the AHB outputs out of
the routed-wire stage and reads flat setup +3.4 ps, but failed the
sign-off's slack by 0.56 ps; r34 reads the constraints again after each
extraction in that stage, reads flat setup +11.3 ps and flat hold +10.5 ps,
and is the layout of release 1.3 (section 8 there).
