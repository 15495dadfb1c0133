.. ---------------------------------------------------------------------------
.. top_clock_tree.rst  Designed clock tree of the top against the builder's
.. ---------------------------------------------------------------------------

Designed Clock Tree of the Top
==============================

The top's clock tree of run r13 was the tree builder's own, from the stock
settings. It has been replaced by the structure of the specification's clock
section: a trunk from the southwest corner to the spine centre, a matched
distribution along the spine to the columns, one branch for each bank that
carries the bank's clock pin and the top registers that exchange data with
that bank, and region branches for the other top registers. The tree builder
grows only the leaves below the designed buffers. The structure and the
derivation of its positions are given in ``doc/specification.rst`` (clock
insertion and skew).

Every run restarted from the placed top of run r13 (``3_place.odb``, same
netlist, bank views and placement) and went through the clock tree stage,
global and detailed routing and the final stage with ``make THREADS=4
top-final-def``, then ``make THREADS=4 timing-checks``. The clock tree stage
took 1.7 minutes and the stages after it 2.5 minutes at 4 threads.

1 Results
---------

The builder's tree of run r13 and the designed tree of run r15 are compared
below. The figures of r13 come from that run's logs and from the README of
its time, those of r15 from its own run.

=================================== ==================== ==================== ===========================
Figure                              Builder's tree (r13) Designed tree (r15)  Source
=================================== ==================== ==================== ===========================
Clock insertion from ``clk``, SS    509.8 ps             535.0 ps             ``make timing-checks``
Clock insertion from ``clk``, FF    358.6 ps             385.0 ps             ``make timing-checks``
Clock skew across the hierarchy, SS 94.1 ps              68.0 ps              ``make timing-checks``
Clock skew across the hierarchy, FF 73.8 ps              55.8 ps              ``make timing-checks``
Skew among the top's registers, SS  not read             62.1 ps              ``make timing-checks``
Clock slew, SS                      81.9 ps              121.9 ps             ``make clock-slew``
Bank clock pins, TT, spread         13.3 ps              1.3 ps               routed top, own script
Clock buffers, builder's            618, 146.6 um2       820, 215.6 um2       final report, cell types
Clock buffers, designed             none                 223 (BUFx16f, x4f)   clock tree stage log
Clock power, TT                     11.6 mW (29.4%)      15.3 mW (35.0%)      ``report_power``, own script
Hold buffers after the tree         1,437                2,394                clock tree stage log
Hold buffers in the routed top      3,974                3,814                routed top, own script
Flat setup slack, SS, worst mode    +14.7 ps             -3.6 ps              ``make timing-checks``
Flat hold slack, FF, func and bist  +7.1 ps              +4.0 ps              ``make timing-checks``
Flat hold slack, FF, shift, capture +7.1 ps              -2.1 ps              ``make timing-checks``
Sign-off slack, setup               +32.7 ps             met, every mode      sign-off, slack check
Sign-off slack, hold, FF            +7.0 ps              -5.8 ps              sign-off, slack check
=================================== ==================== ==================== ===========================

The tree stage's own lines for the designed tree read::

    clock_tree: 282 registers of a single bank lie beyond the branch's reach
    clock_tree: bank 0, 611 top registers on its branch in 3 cells
    clock_tree: column 1, 3782 registers of its region in 3 cells
    clock_tree: centre at 172.8 ps, bank clock pins at 326.7 to 327.1 ps
    clock_tree: 223 designed buffers, 33 leaf nets for the builder

and the flat check's worst paths::

    FIGURE flat_setup_wns_func_SS_ps                  -3.6 min=0 FAIL
      u_req_xbar.g_half[1].g_bus[0].copy_op[0] to u_bank_3/u_miss_queue.used_q[2]
    FIGURE flat_hold_wns_shift_FF_ps                  -2.1 min=0 FAIL
      u_fabric.u_ahb_slave.phase_valid to ahb_hreadyout
    FIGURE flat_hold_wns_func_FF_ps                    4.0 min=0 PASS
      ls1_req_data[39] to g_port[1].u_skid.entry[0][71]

The designed tree meets every clock limit and has a quarter less skew, with
the eight bank clock pins within 1.3 ps of each other on the routed top,
against 13.3 ps. Its insertion is 25 ps longer at SS and its clock power a
third higher. It misses flat setup by 3.6 ps on one endpoint inside bank 3
and flat hold by 2.1 ps in the test modes, where the builder's tree met
both. The sign-off's slack check (``make top-partial``) passes setup in every
mode and misses hold at FF by 5.1 ps (func, bist) and 5.8 ps (shift,
capture), on 13 to 16 endpoints from the load-store request inputs into the
skid buffers. Its electrical and routing checks pass::

    PASS  electrical   25 of 25 items passed, 1081 s
    FAIL  slack        92 of 96 items passed, 1084 s
            fail hold/func/FF: -0.005127 ns (at least 0), ls1_req_data[39] to
            g_port[1].u_skid.entry[0][71]$_DFFE_PP_/D; 13 of 38699 endpoints miss
    PASS  routing      6 of 6 items passed, 1265 s

Those misses are open.

2 Causes and fixes
------------------

The first designed tree hung every group on one leaf buffer and padded each
group with delay buffers to the latest one. Banks 0 and 4 have top registers
up to 260 um from their column, whose leaf trees took 215 ps against 105 to
150 ps for the others, so every group was padded to them. That tree read
630.3 ps of insertion at SS and -5.9 ps of flat hold. Splitting each group into cells of at most 100 um, and hanging a bank's
registers that lie more than 175 um along the spine from its clock pin on
their column instead, took the slowest leaf down to the others.

The bank pins then set the latest arrival, 60 to 90 ps after the top's
registers, because they hung behind the branch buffer. Driving each bank pin
from its column tap, one buffer earlier, brought the latest arrival from 566
to 490 ps in the tree stage's estimate and the designed buffers from 440 to
223, and the flat insertion to 533 ps.

The test input of the fabric clock mux was first fed from its column. Its
feed crosses a channel without rows, so the fabric flops came 90 ps after the
core and left hold at the AHB slave 67 ps short in the layout constraints.
Fed from the trunk's foot beside the mux, they needed ten pads, which scale
more from SS to FF than the core's wire-heavy path, and the fabric flops ran
96 ps early at FF: -14.8 ps of hold at the AHB outputs in shift and capture.
Fed from the centre back down the channel they need two pads, and that hold
reads -2.1 ps. Three more pads, aimed at the banks' flops at FF, broke the
hold from the core into the fabric flops (-21 ps after repair), so they were
not kept. The flow's repair does not mend the AHB output paths, since with
both corners in one session it gives the fabric clock the slow corner's
latency up to the mux.

The skid buffers' registers sit in the north edge channel, whose cells are
fed from their column across a channel without rows. That feed is mostly
wire, which scales less from SS to FF than the cells of the rest of the
tree, so at FF these registers come after the core's mean arrival, from
which the load-store input delays count, and the input hold at the skid
buffers misses at sign-off. The flow's repair read it met with its 15 ps
margin. It was not mended in run r15.

The clock power rose by 3.7 mW, 2.7 mW of it internal power of the clock
cells. The builder grows a separate tree on each of 33 leaf nets (820
buffers against 618),
and the designed nets carry double width over the trunk and spine.

The slew figure rose from 81.9 to 121.9 ps. The highest slew is at the input
of the half taps, which the centre drives over 172.8 um without a repeater
(trunk spacing 175 um). The limit is 320 ps and the slew at register clock
pins stays at 44.7 ps, so the spacing was kept for the buffer it saves on
every path.

3 Not run and left open
-----------------------

* Flat setup (-3.6 ps, one endpoint inside bank 3) and the test-mode hold at
  the AHB outputs (-2.1 ps) are open. The hold needs a repair that times the
  fabric clock one corner at a time, or the fabric balanced at FF as well as
  SS; the setup miss moved between runs (+4.4 to +17.4 ps in earlier
  designed trees) and was not traced.
* The hold buffers rose from 1,437 to 2,394. The groups are balanced on
  their mean arrival at SS, and the OCV on the paths below each split and
  the pads' different scaling at FF are left to hold repair.
* Sign-off hold at FF (-5.8 ps) at the skid buffers' inputs is open. The
  whole sign-off run and ``make top-gate`` were not run on the designed
  tree. Of the sign-off's slack, electrical, clocks and routing checks, the
  clocks check had not ended when this record was written.
* The clock power is a third over the builder's tree and was not brought
  down (section 4).
* The routed database holds the rule on the designed nets (read back on
  ``clock_trunk_1_net``). Which layers the router used for them was not read
  back.

Runs r16 and r17 closed the flat setup and hold misses and the sign-off's
hold at FF listed above (``top_closure.rst``), and the whole sign-off of
release 1.0.1 passed on r17 (``signoff_1_0_1.rst``). The clock power gap is
still open (sections 4 and 6).

4 Clock Power of the Release Layout
-----------------------------------

After the release, the clock power of the routed top of run r17 (commit
4760105, the layout of release 1.0) was split by the part of the tree that
each clock cell belongs to, with ``make top-clock-power
TOP_PLACED=<results>/6_final.odb`` (``scripts/clock_power.tcl``). It reads
the routed database, its parasitics and the banks' TT views with the
functional constraints, and sums each cell's internal and switching power
at TT, the switching power of a net counting to its driver. The flop clock
pins are loads of the builder's leaves, so their power counts there. On the
placed top, which has no clock cells, the target fails (``no cell of part
designed``).

============================== ======= ========= ========= ==========
Part                           Cells   Internal  Switching Total (mW)
============================== ======= ========= ========= ==========
Designed trunk, taps, branches 67      0.722     0.936     1.662
Designed pads                  112     0.320     0.097     0.419
Builder's leaf trees           833     5.791     7.382     13.208
All clock cells (report_power)         6.85      8.42      15.3
============================== ======= ========= ========= ==========

Against the builder's own tree of run r13 (11.6 mW, 618 cells), the
designed part costs 2.1 mW, 0.4 mW of it the pads that balance each group
to the latest arrival, and the leaves 1.6 mW more, because the builder
grows 35 separate trees (33 leaf nets, the fabric clock and ``tck``) instead
of one. The trees of the bank branches drive 10 to 22 registers a leaf
buffer with 15 to 28 ps of slew at the registers, where the region trees
drive 38 to 46 with 34 to 38 ps, and ``tck`` takes 136 cells for 630
registers. Three leaf settings were tried at the tree stage alone, from the
placed top of r17 in a scratch copy of the build (``make top-cts
CTS_ARGS=...``, four threads), and read with the same target on the tree
stage's database, with placement estimates (15.2 mW for the release
layout's own tree stage):

=================================================== ======= ========== ===============================
Builder's settings added to ``CTS_ARGS``            Leaf    Clock (mW) Largest slew at a
                                                    trees'             register (ps)
                                                    cells
=================================================== ======= ========== ===============================
none (the release layout)                           833     15.2       39.6
``-sink_clustering_max_diameter 150``               833     15.5       38.2
``-sink_clustering_size 40``, diameter 150          822     not read   not read (database overwritten)
``-sink_clustering_size 40 -max_slew 55``           785     14.9       50.3
=================================================== ======= ========== ===============================

None changes the bank branches' small clusters, which neither the cluster
span nor the cluster size limits. The best saves 0.3 mW (2%) at up to 50 ps
of slew at the registers, and its 48 fewer cells all come from ``tck``,
whose tree falls from 136 to 67 cells while the others gain 21. The remaining gap is
the designed structure's own cost: the pads and the wide trunk buy the
spread of 1.3 ps between the bank clock pins and the skew of 74.0 ps at SS
against the builder's 94.1 ps. At 0.9% of the top's 396.4 mW, it was not
judged worth a new closure of the top's hold, and the release keeps its
settings. Merging each bank's branch cells into one leaf tree would cut the
separate trees, but the first designed tree, which did so, took 215 ps in
its slowest leaf (section 2). None of these settings was routed.

5 Budget Shares of the Release Layout
-------------------------------------

The flat clock check (``scripts/clock_tree.tcl``) was extended to hold each
share of the skew budget as a limit of its own: the spread of late arrivals
at the first clock pin inside each bank (30 ps), the bank's skew with
derates (40 ps) and the spread of late arrivals below each of the 33
designed leaf buffers (20 ps). It was run with ``make clock-tree`` and
``make clock-tree-bank`` on the routed top of run r17 and the bank of run r8
(release 1.0.1) and passed at both corners::

    FIGURE flat_clock_bank_pin_spread_SS_ps            3.0 max=30 PASS
    NOTE  skew with derates in one leaf tree at most 21.5 ps, in clock_region_1_leaf_2_1
    FIGURE flat_clock_leaf_skew_SS_ps                  9.0 max=20 PASS
    FIGURE flat_clock_skew_u_bank_0_SS_ps             38.9 max=40 PASS
    FIGURE bank_clock_skew_SS_ps                      39.0 max=40 PASS

The figures of both corners are listed below.

=============================================== ========= ========= =========
Share                                           Limit     SS        FF
=============================================== ========= ========= =========
Trunk balance between bank clock entries        30 ps     3.0 ps    3.2 ps
Bank tree, skew with derates                    40 ps     39.0 ps   35.0 ps
Widest top leaf tree, late arrivals             20 ps     9.0 ps    9.2 ps
Top leaf tree, skew with derates                          21.5 ps   16.4 ps
=============================================== ========= ========= =========

The widest leaf tree at SS is that of the region buffer of column 1 (2,465
registers, the response crossbar's merge slots and the predictor). With the
derates its skew reads 21.5 ps, over the leaf share. The budget counts the
OCV on the paths below the split in a share of its own, so the leaf share is
read without it. The bank's skew of 39.0 ps leaves 1 ps of its share.
``make timing-check-demos`` shows the check failing on a top whose west
column tap and one leaf buffer are derated three times
(``tests/cases/timing/uneven_top_tree.sdc``)::

    FIGURE demo_clock_skew_SS_ps                     122.1 max=120 FAIL
    FIGURE demo_clock_bank_pin_spread_SS_ps           55.0 max=30 FAIL
    FIGURE demo_clock_leaf_skew_SS_ps                 62.2 max=20 FAIL

The same target's utilization case had passed on the bank's floorplan
database, which since the bank grew reads 62.1%, inside the window. It now
reads the routed top (67.2%), which fails.

6 Designed Clusters on the Bank Branches
----------------------------------------

The builder's leaf trees below the bank branches are the larger part of the
gap to its own tree. Their 23 nets hold 4,804 registers behind 349 of its
buffers, where the region nets hold 11,602 behind 340. The registers of a
bank's branch lie in thin, dense strips along the bank's edge (bank 0's
first cell holds 187 registers in 82 x 7 um), and the builder clustered them
14 to 26 at a time behind BUFx8 to BUFx16f cells, whatever its cluster
settings. A fourth attempt therefore built that level itself: each bank
branch cell was halved across its longer span until no part held more than
40 registers, and each part got a BUFx12f at its centroid, with no builder
tree below it. The run restarted from the placed top of run r17 (the same
``3_place.odb``) in a scratch checkout of commit c6df559 with the change,
at eight threads, through routing, the hold repair on the routed wires and
the final stage. It was read with ``make top-gate``, ``make timing-checks``
and ``make top-clock-power``.

================================= =================== ===================
Figure                            Release (r17)       Clusters
================================= =================== ===================
Clock power, TT                   15.3 mW             13.6 mW
Builder's leaf cells              833                 484
Designed cells, pads              67, 112             232, 130
Clock insertion, SS / FF          545.6 / 392.6 ps    550.2 / 396.7 ps
Clock skew, SS / FF               74.0 / 63.9 ps      82.1 / 71.4 ps
Bank clock entry spread, SS       3.0 ps              8.1 ps
Widest top leaf tree, SS          9.0 ps              17.7 ps
Hold buffers, repair after route  4,794               5,622
Hold buffers, routed-wire repair  1,054               928
Flat setup, SS, func / capture    +22.3 / +22.2 ps    +1.2 / -8.1 ps
Flat hold, FF, every mode         +10.5 ps            +10.5 ps
================================= =================== ===================

The clusters cut the clock power by 1.7 mW, 0.4% of the top's power, but
the layout was not kept. Flat setup fell to +1.2 ps in the functional mode,
on scan inputs into the banks' chain heads, and missed by 8.1 ps in capture
at ``scan_out[47]``, behind eight hold buffers on the output of fabric
register ``pred_index[7]``. Two of them (an HB2 and an HB3) came from the
hold repair on the routed wires (they are absent from the detailed route's
database and present after the repair), while the flat check reads 106 ps
of hold slack on that path in shift at FF. The repair times both corners in
one session with the layout constraints, and why it padded this path was not
traced. Skew grew as well, because the cluster buffers stand at different
distances from their leaf buffer. The clusters need a new closure of the
top's hold repair and a whole sign-off before they can be released, so the
release keeps its tree and the gap stays open. The change was not
committed.

7 Clusters with the Banks' Derated Views
----------------------------------------

The trial of section 6 read the banks through their plain views, so its
repair saw the paths into the banks up to 14.7 ps better for setup than the
sign-off, which reads the views with the bank's derates in their setup and
hold arcs. Three more runs were made from the synthesized netlist of the
release, each from the floorplan on, at eight threads, in scratch checkouts,
and read with ``make top-gate`` (then still with the plain bank views),
``make timing-checks``, ``make top-clock-power`` and the sign-off's slack
check alone (``signoff run ... --only slack``):

* r19: the layout reads the views with the derates, and the bank branches
  get the clusters of section 6. Its inputs are those of commit e2d5407.
* r20: the layout reads the views with the derates, with the release's tree
  (the inputs of commit bdc224b).
* r21: as r19, with the nets from each cell's leaf buffer to its cluster
  buffers on M5 to M7 at double width and spacing, like the other designed
  nets, to cut the wire delay that parts the clusters.

============================== ============= ============= ============= =============
Figure                         r17           r19           r20           r21
============================== ============= ============= ============= =============
Clock power, TT                15.3 mW       13.6 mW       15.2 mW       13.7 mW
Designed cells, pads           67, 112       230, 141      66, 124       230, 143
Builder's leaf cells           833           411           752           411
Sign-off slack, setup / hold   +4.0 / +18.2  +14.2 / +18.2 +8.2 / +18.6  not run
Layout gate, setup / hold      +14.1 / +18.7 +4.8 / +18.2  +8.3 / +18.9  -17.1 / +17.5
Flat setup, SS, func / capture +22.3 / +22.2 +4.5 / +4.8   +8.0 / +7.3   not run
Flat hold, FF, every mode      +10.5         +10.5         +10.5         not run
Clock insertion, SS / FF       545.6 / 392.6 554.6 / 399.8 562.0 / 406.3 not run
Clock skew, SS / FF            74.0 / 63.9   75.3 / 67.5   89.3 / 77.3   not run
Bank clock entry spread, SS    3.0           6.3           9.2           not run
Widest top leaf tree, SS / FF  9.0 / 9.2     19.9 / 17.0   10.1 / 8.8    not run
Hold buffers, route / wires    4,794 / 1,054 3,940 / 1,907 4,808 / 943   3,965 / 1,567
============================== ============= ============= ============= =============

Slacks, insertion, skew and spreads are in ps.

The r17 column is the release layout (sections 4 and 5, sign-off of
release 1.0.2). Reading the derated views changes the placement, whose
timing is driven by them, and with it every figure: r20, with the release's
tree, lost 14 ps of flat setup and 15 ps of skew to r17 and gained 4 ps of
sign-off setup. r19 keeps the clusters' 1.7 mW of clock power from section 6
and reads +14.2 ps of setup at sign-off, 10 ps over the release. Its flat
setup fell to +4.5 ps, on ``l2_fill_data`` inputs into the fill router's
entries, which its tree clocks 73 ps before the ports' mean arrival at SS
and whose input nets carry hold and repair buffers. The widest leaf tree of
a bank branch parts its registers by 19.9 ps at SS (26.3 ps with derates),
inside the 20 ps share with 0.1 ps to spare. r21 put the nets to the
clusters on the upper layers and failed the layout gate by 17.1 ps of setup,
so it was not kept.

r19 was taken for release 1.1 (commits bdc224b and e2d5407): it keeps the
clusters' saving, and its sign-off setup is the best of the four layouts,
while its flat setup is the lowest of those that pass and its widest leaf
tree stands at the share's edge (README, known weaknesses). The layout gate now reads the
derated bank views as well (commit bdc224b), so its figures of r19 and r20
above, read with the plain views, are the last of that kind.

The padding of ``scan_out[47]`` in r18 (section 6) was looked at again on
r18's database before the routed-wire repair, with both corners loaded as
the repair does: the worst hold through the output of ``pred_index[7]`` was
27.3 ps at FF towards ``scan_out[47]`` and 50.2 ps towards the register
itself, both over the repair's 15 ps margin, so the two pads were not for
an endpoint behind that pin. Where they came from is still not traced.

8 Both Corners in One Session
-----------------------------

Section 2 says that with both corners in one session the repair gives the
fabric clock the slow corner's latency up to the mux. This was measured on
the routed top of r17 with the version of the layout tool on this machine:
one session with both corners and the extracted parasitics read once, one
with them read for each corner (``read_spef -corner``), and one with the FF
libraries alone. The worst five hold endpoints of every clock group at FF,
the fabric clock's latency at ``pred_index[7]`` (289.09 ps) and the hold
slack towards ``scan_out[47]`` (71.96 ps) came out the same in all three.
The statement of section 2 does not hold for this version, and the misses
described there had another cause that was not traced.
