.. ---------------------------------------------------------------------------
.. top_closure.rst  Top runs with the frozen RTL and both designed trees
.. ---------------------------------------------------------------------------

Top Runs at RTL Freeze
======================

These runs put together the RTL frozen at commit 39e9445 (five input and four
fill-queue entries a bank, issue turns), the bank's designed clock tree, the
top's designed clock tree and the top's repair without buffering against
crosstalk. Each ran from the netlist to GDS in the layout tool at eight
threads, then through the layout gate (``make top-gate``) and flat timing
across the hierarchy (``make timing-flat`` or ``make timing-checks``). The
bank had grown to 169.344 um, which widened the die to 722.304 um.

1 Grid and bank feed points
---------------------------

The first routed top on the wider die stopped in ``make bank-feeds``::

    Error: bank_feeds.tcl, 111 bank_feeds.tcl: u_bank_1 gets other VDD feed points than u_bank_0

The banks stand 179.712 um apart, which the M7 strap pitch of 10.8 um does
not divide, so every bank met the straps at other points of its M6 pins,
while the bank's own drop analysis takes one set of points for all eight.
``pdn.tcl`` now derives the M7 pitch from the banks' pitch, 16 straps a bank
pitch (11.232 um), and the feed points (645 VDD, 660 VSS a bank) and the 98
bumps of the wider die were written again (commit d8e9a46).

2 Iterations
------------

The runs are listed below, slacks in ps from the layout gate (worst mode, SS
setup, FF hold) and from flat timing. Each row's change is added to the one
above it.

===  ===============================================  =========  =========  ==========  ==========
Run  Change                                           Gate WNS   Gate hold  Flat WNS    Flat hold
===  ===============================================  =========  =========  ==========  ==========
a    Builder's tree, new RTL, 10.8 um M7 straps       +16.6      +8.2       -10.3       +7.2
b    Builder's tree, 11.232 um M7 straps              -19.9      +6.4       not run     not run
c    Designed trees of both levels                    +23.7      -1.1       +31.2       -3.5
d    Load-store and L2 input hold 15 ps inside        +6.1       +3.4       +14.1       +3.4
e    Repair after global route keeps 15 / 8 ps        +27.4      -6.3       +18.9       -9.7
f    Leaves beyond the bank rows fed through their    +16.0      -0.0       not run     not run
     plain channels, 10% slew margin, bank data
     taps moved off the row ends
g    Repair after global route keeps 20 ps of hold    +13.4      +2.0       +22.1       +2.0
h    Hold repair on the routed wires, 15 ps in hand   +14.1      +18.7      not run     not run
===  ===============================================  =========  =========  ==========  ==========

Run a missed flat setup at a scan input into bank 3 (``scan_in[25]`` to
``u_bank_3/u_input_queue.data_q[3][168]``), through four hold buffers in the
bank, and run b at a load-store input into its skid buffer. Both are port
paths whose budgets count from the mean clock arrival, and the builder's tree
left the port registers apart from the mean.

With the designed trees (run c) setup gained, but hold failed at the skid
buffers' inputs, whose clock arrived 46 ps after the mean port arrival at FF
while the tree balances its groups at SS::

    ls1_req_id[11] (in)                       314.59
    g_port[1].u_skid.entry[0][301]/CLK        357.55 (reference 311.55)
                                              -1.15   slack (VIOLATED)

Run d repaired those inputs 15 ps inside their budget in the layout's
constraints, which cleared them. Run e's larger repair margins moved the
tree's skid leaf to 66 ps after the mean, because the leaf buffers of a
straight path over a bank row had been legalized far from their places and
the wire between them, which speeds up less at FF than cells, dominated the
leaf. Run f routes such leaves through the row's plain channel, from a
buffer at the spine's edge to one just beyond the row. Its worst hold moved
to scan paths between registers of the response crossbar, 64 ps apart at FF
on two leaves that the padding balances at SS::

    u_rsp_xbar.held_data[326]/CLK             315.34
    u_rsp_xbar.held_data[145]/CLK             379.46 (less 27.26 of common path)
                                              2.04    slack (MET), run g

Run g is the routed top of commit 27b256d (r16 in the table of runs). Its
flat clock check reads 545.6 ps of insertion at SS and 392.6 ps at FF, 74.0
and 63.9 ps of skew and 132.9 ps of clock slew at SS. The top holds 95,374
standard cells and the whole design 431,710.

The sign-off's slack, electrical and routing checks were run on run g
alone (``signoff run signoff/whelk_l1d.toml --only slack,electrical,routing
-j 4``). Electrical passes with the 10% slew margin, where run d had read
337 ps of slew against 320 ps on ten skid-buffer inputs. Setup passes with
+12.5 ps, and hold misses at FF::

    PASS  electrical   25 of 25 items passed, 784 s
    FAIL  slack        92 of 96 items passed, 786 s
    hold/func/FF: -0.006142 ns (at least 0), g_stop[5].u_stop.out_data[109]$_DFFE_PP_/QN
      to g_stop[3].u_stop.out_be[22]$_DFFE_PP_/SI; 6 of 38715 endpoints miss, by 0.01681 ns in all

The same path reads +6.9 ps in the layout gate, which times the layout's own
extraction. The sign-off's extraction prices the double-width clock wires of
the designed trees at the resistance of plain wires (seen on the bank,
``bank_clock_tree.rst``), so the leaves' arrivals differ by some picoseconds
between the two.

The sign-off's ir check alone on run g reads 1.58% of drop on VDD (11.1 mV
at ``u_bank_1``) and 1.22% on VSS, against the top's share of 2.0%, with the
M7 straps at 11.232 um.

3 Hold repair on the routed wires
---------------------------------

The miss of run g was traced by timing the same routed database in the
layout tool twice, once with the layout's own extraction and once with the
sign-off's SPEF of that run (both with FF views and the functional
constraints). The second read -6.19 ps on ``g_stop[3].u_stop.out_be[22]``,
the sign-off's own figure, and the first +6.94 ps, so the timers agree and
the extractions differ. Stage by stage, the launch clock through the east
half of the trunk is within 2.4 ps in the two, and the capture clock through
the west half arrives 14.4 ps later with the sign-off's SPEF, most of it on
``clock_west_1``, ``clock_west_2``, ``clock_west_column_1_1`` and the first
pad of ``clock_bank_5``'s leaf 3 (4.5, 2.3, 4.7 and 4.2 ps). The nets'
totals of resistance and capacitance agree within 1% and 3% in the two
files, but the layout's extraction splits them into two to three times as
many resistors, so the difference lies in where the loads tap the wire;
which of the two is closer to the metal was not found out. The technology
LEF gives the cut layers no resistance, which both the layout's final
extraction and the repair's estimates had left at zero.

Run h adds a stage between the detailed route and the fillers
(``flow/whelk_l1d/eco_hold.tcl``, make restarts it alone when its scripts
change). It writes a DEF of the routed database, extracts it in the open
extraction with the kit's rules and the via resistances of the platform's
RC settings (``extract.tcl``, ``cut_resistance.tcl``), reads the SPEF at both
corners, repairs hold with 15 ps in hand, places the new cells, updates the
global routes of the nets they touched and routes them in detail, then
extracts again. The final report's extraction prices the vias too. On the
netlist of run g the stage read::

    before  worst setup +5.79 ps, worst hold -6.19 ps, hold TNS -17.05 ps
            (layout constraints, both corners)
    repair  1,054 hold buffers, 848 cells resized
    route   181, 25, 3, 0 violations in four iterations
    after   worst setup +5.31 ps, worst hold +18.19 ps

Run h is the routed top of commit 4760105. The whole top flow took 5 min 54 s
at eight threads, the stage 140 s of it. The layout gate reads +14.1 ps of
setup at SS and +18.7 ps of hold at FF in the worst mode. The sign-off's
slack and electrical checks on run h (``signoff run signoff/whelk_l1d.toml
--only slack,electrical,routing -j 4``) read::

    PASS  electrical   25 of 25 items passed, 760 s
    FAIL  slack        96 of 97 items passed, 762 s
            fail pending/hold/*/FF: nothing fails under the pending row
            whelk_l1d:slack:hold/*/FF: remove the row

that is +12.6 ps of setup at SS and +18.2 ps of hold at FF in the worst mode
(from its reports), and the pending row was removed (commit 270211f).

4 What is open
--------------

The whole sign-off of run h, in the release run of commit ced3987, is
recorded in ``signoff_release.rst``. The layout's own extraction and the sign-off's still differ by up
to 14 ps on the west half of the clock trunk; the repair after global
routing and the layout gate read the layout's, and only the hold repair on
the routed wires reads the sign-off's kind. The designed tree still pads
its groups to one arrival at SS, so groups part by up to 64 ps at FF, which
the hold buffers of the routed-wire stage pay for.

5 Delay Cells in the Setup Repair (run r22)
-------------------------------------------

In the routed top of release 1.1 (run r19), 2,638 of the 18,495 cells that
the setup repair inserted (named ``rebuffer``) are delay cells (2,616
HB1xp67, 21 HB2xp67 and one HB3xp67, of all three threshold flavours), which
the layout's dont-use list (``*xp*_ASAP7*``) names, and the worst flat
setup path runs through one of them (124 ps at 240 ps of slew on
``l2_fill_data[17]``). Counting the ``rebuffer`` cells by cell type in each
stage's database of the release run (the layout of r19) showed where they
came from: none is a delay cell after placement's resizing, 4,693 are after
the detailed placement stage, and 2,590 are left after global routing. The detailed placement stage runs
the project's setup repair (``flow/whelk_l1d/place_repair.tcl``), and the
stock script of that stage sets no dont-use list, so the repair sized
buffers down to the delay cells and the xp33 inverters that the list bars.
A session of the layout tool with the list set (``set_dont_use``) reports
the cells as dont-use, so the list itself is right.

Run r22 set the list at the top of ``place_repair.tcl`` and laid the top
out again from the floorplan, at eight threads, in a scratch checkout of
commit 00ee64c with that change. No ``rebuffer`` cell was a delay cell
until the hold repair on the routed wires, which turned 146 of them into
HB1xp67, HB2xp67 and HB3xp67 (that stage's stock script sets no dont-use
list either). The standard cell area rose by 2.2% (14,093 against 13,791 um2 by
the same count), the hold buffers fell from 5,847 to 5,375, and the hold
repair's own report read +12.7 ps of setup against +2.9 ps. But the layout
gate read -10.8 ps of setup in three modes and flat timing -14.1 ps, on a
load-store input into a skid buffer entry through two HB2xp67 cells that
the routed-wire repair had made of ``rebuffer`` cells (152 and 165 ps, at
290 ps of slew on 12 fF). Run r22 was not kept. The fix needs the same list
in the routed-wire hold repair, or a repair that does not resize the setup
repair's buffers into delay cells on long wires; neither was tried.
