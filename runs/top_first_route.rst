.. ---------------------------------------------------------------------------
.. top_first_route.rst  First routed tops and the response ready loop
.. ---------------------------------------------------------------------------

First Routed Tops
=================

The top was synthesized on the pipelined RTL with the bank as a black box
timed by its slow view, placed, given its clock tree and routed to GDS in a
sequence of runs on the same floorplan (die 694.656 x 362.880 um, banks in
two rows of four, spine in between). Each stage keeps its own database, and
``make top-final`` rebuilds from the stage whose inputs changed.

1 Placement
-----------

The first placement on the pipelined RTL missed by 169 ps in func mode. The
flow's global placement had added 24,844 buffers and no setup repair ran
after legalization. A repair step after detailed placement
(``flow/whelk_l1d/place_repair.tcl``) brought func to -42.3 ps. The table
gives the worst slack in the layout tool's own timing at SS, with placement
parasitics and ideal clocks.

========================= ============ =========== ==========================================
Placement                 func / bist  capture     Worst path
========================= ============ =========== ==========================================
No repair after legal     -168.8 ps    -516.0 ps   ``u_fill_router.fill_data`` to bank 4
Repair after legal        -42.3 ps     -372.4 ps   bank ``rsp_valid`` to bank ``rsp_ready``
========================= ============ =========== ==========================================

The capture miss was the AHB read path, which the flow's constraints then
timed only on ``hclk``. The layout constraints now hold the AHB ports to the
capture budget as well (half the core period, less uncertainty, on top of the
fabric budget), and capture closed after the clock tree.

2 The response ready loop
-------------------------

After the clock tree the worst func path was a loop from one bank's
``rsp_valid`` through its 4:1 response merge back into the ``rsp_ready`` of
the banks of that merge (-57 to -106 ps). The merge's grant depended on the
valids of the same cycle, so a bank output crossed up to 280 um of spine and
returned into a bank, whose own budget gives its outputs 50% and needs
``rsp_ready`` by 60%. Flat timing across the hierarchy on the first routed
top read -50.6 ps on that loop (739 of 745 failing endpoints).

The RTL was changed at the cause: each bank input of the response crossbar
got a one-entry skid register that the response passes by when its merge
takes it, and ``rsp_ready`` is now that register's empty flag (commit
7d0eafb). The bench figures stayed at 2.00 sectors a cycle and a 10-cycle
hit. Flat timing on the next routed top read +23.5 ps setup in every
at-speed mode.

3 Clock tree
------------

The tree is the tree builder's, with SLVT buffers and a skew bound of 40 ps.
The banks' timing views carry their own tree as ``max_clock_tree_path``, so
the builder balances the top's registers against the banks' registers, not
against their clock pins. Its shape, traced from the ``clk`` port: a buffer
at the southwest port, two more along the south channel, one up the channel
between banks 5 and 6 to the spine, then a west and an east branch, with one
buffer per bank column at its clock pins that drives the north and the south
bank together. No trunk was drawn by hand, and the top registers that talk
to a bank are not forced onto that bank's branch.

4 Bank drop grid and the rerun
------------------------------

The bank's power grid was made denser for its drop share (see
``bank_signoff.rst``), which changed its abstract and views. The top was run
again from synthesis on them (commit bf74c09), with 15 ps of hold margin in
the repair after the tree. The project's own checks on that top read:

=================================== ================ ==============
Figure                              First route      Rerun, bf74c09
=================================== ================ ==============
Flat setup, SS, func                -50.6 ps         +32.0 ps
Flat hold, FF                       -2.7 ps          +6.9 ps
Clock insertion from ``clk``, SS    497.0 ps         512.6 ps
Clock skew across the hierarchy, SS 93.9 ps          89.3 ps
Router violations                   0                0
Top standard cells with taps        --               129,554
=================================== ================ ==============

The first route's setup figure is from the RTL before the skid change.

5 Port budgets outside their modes
----------------------------------

The rerun's constraints held ``scan_in`` only from the launch edge outside
shift mode, and the AHB inputs likewise in capture mode, because the chains
are cut by ``scan_en`` and the tester holds its inputs through capture. The
sign-off's constraint check failed on that in the landing run of bf74c09::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 61 more:
         [0, 0] ns as written at SS (min at most 0, max at least 0.4545)
    fail input_delay/capture: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and
         94 more: [0, 0] ns as written at SS (min at most 0, max at least 0.4545)

The locked test-port budget (half the period for every port in a mode that
does not use it) is what the requirements state, so the relaxation was taken
out and the top was laid out again with the full budgets.

With the full budgets (run r11, commit f76ee09) the top misses by 3.6 ps in
func and bist and 6.6 ps in capture in the layout tool's timing with the
bank views, and by 33.8 ps in flat timing, on the paths from ``scan_in`` into
the first scan flip-flops of the bank chains and, in capture, from the AHB
inputs into the register read data. The top's ``scan_in`` pins are on the
south edge, as the requirements place them, and the north banks' scan
inputs are on their spine edges. A run with 15 ps of setup margin in the
repair after the clock tree (r12) made the miss worse (-39.5 ps on
``u_bank_1/scan_in[5]``) and was not kept. The misses are listed in
``signoff/pending``.

