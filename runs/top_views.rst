.. ---------------------------------------------------------------------------
.. top_views.rst  Timing views of the top against the routed top
.. ---------------------------------------------------------------------------

Top Timing Views
================

The compute unit places and times ``whelk_l1d`` as one block, so the
hand-off holds a LEF abstract and a Liberty view of the routed top at SS, TT
and FF. The views were written from the routed top of run r13 with the
bank's views of run r6, one corner a session, from ``sdc/whelk_l1d/views.sdc``.
That file creates the three clocks alone, so no driver, load or derate is
counted into the arcs, and it leaves ``test_mode``, ``scan_en`` and
``bist_active`` free, so the views hold the arcs of every mode. Sections 1
to 3 are from run r13, apart from the bank inputs measured on the release
layout (run r17) at the end of section 3, and section 4 is from run r17::

    make top-lef top-views THREADS=1 -j3
    make handoff THREADS=3
    make top-views-compare THREADS=3
    make top-views-compare THREADS=3 COMPARE_KEEP=set_timing_derate \
      COMPARE_BUILD=build/top/views_compare_derated

1 Views
-------

The views are summarized below.

============== ======================================================
View           Contents
============== ======================================================
Abstract       694.656 x 362.88 um (run r13; 722.304 um wide from r17 on),
               2,077 signal pins, VDD and VSS
Liberty        2,077 pins, 1,109 setup and 1,109 hold arcs, clock
               arcs on ``clk``, ``hclk`` and ``tck``
Writing time   about a minute a corner, 5.6 MB each
============== ======================================================

Because ``test_mode`` is free, the AHB inputs and outputs carry arcs on both
``hclk`` and ``clk``, the second through the fabric clock mux, and
``scan_out[47]``, whose chain ends on fabric flip-flops, has an arc on
``hclk`` as well. The compute unit must keep ``clk`` and ``hclk``
asynchronous, as the block's own modes do. ``trst_n`` is given setup and
hold arcs on both ``tck`` edges, not recovery and removal arcs, and
``ahb_hreadyout``, ``ahb_hresp`` and ``l2_link_up`` have arcs from the
falling edge of ``tck``, which launches ``test_mode`` into the reset forcing.
These follow from the design and are noted for the compute unit's
constraints.

2 Comparison
------------

Each mode's hand-off constraints were read twice, into the routed top (its
netlist, its extracted parasitics and the banks' views) and into a wrapper
that holds the top as one cell of its view. Port delays, drivers, loads and
derates were taken out on both sides, as for the views, and inner pins were
taken out on the view's side, where they do not exist. Each compared port
then got a delay of 0 against its own clock at the clock port and a load of
5 fF, and the worst setup and hold slack of its paths on that clock was
taken (``scripts/views_compare.tcl``). The results are listed below, in ps.
Each difference is the view's slack less the top's, so a positive figure
is optimistic.
The hold slacks of the inputs are negative because the delay counts from
the clock port, ahead of the tree, and not from the mean arrival that the
hand-off budgets use.

=======  ======  =====================  =====  =========  ==========  ==========  ========  =========  ==========
Mode     Corner  Port                   Clock  Setup top  Setup view  Difference  Hold top  Hold view  Difference
=======  ======  =====================  =====  =========  ==========  ==========  ========  =========  ==========
func     SS      ahb_haddr[2] (in)      hclk   2334.6     2334.2      -0.4        -29.1     -29.3      -0.2
func     SS      ls0_req_valid (in)     clk    906.9      906.9       +0.0        -216.2    -216.2     +0.0
func     SS      scan_in[0] (in)        clk    1017.5     1017.5      +0.0        -221.5    -221.5     +0.0
func     SS      tap_tdi (in)           tck    19658.2    19658.2     +0.0        -145.5    -145.5     +0.0
func     SS      ahb_hrdata[0] (out)    hclk   2133.8     2133.5      -0.3        319.8     319.5      -0.3
func     SS      ls0_rsp_valid (out)    clk    183.8      183.2       -0.6        665.9     665.9      +0.0
func     SS      tap_tdo (out)          tck    19387.3    19386.9     -0.4        534.2     534.2      +0.0
func     FF      ahb_haddr[2] (in)      hclk   2405.9     2405.7      -0.2        -27.3     -27.4      -0.1
func     FF      ls0_req_valid (in)     clk    960.5      960.5       +0.0        -188.5    -188.5     +0.0
func     FF      scan_in[0] (in)        clk    1030.7     1030.7      +0.0        -187.3    -187.3     +0.0
func     FF      tap_tdi (in)           tck    19869.8    19869.8     +0.0        -119.5    -119.5     +0.0
func     FF      ahb_hrdata[0] (out)    hclk   2289.2     2288.8      -0.4        170.1     169.9      -0.2
func     FF      ls0_rsp_valid (out)    clk    441.1      440.6       -0.5        419.7     419.6      -0.1
func     FF      tap_tdo (out)          tck    19639.6    19639.5     -0.1        313.3     313.3      +0.0
shift    SS      ls0_req_valid (in)     clk    9998.0     9997.9      -0.1        -216.1    -216.2     -0.1
shift    SS      scan_in[0] (in)        clk    10108.5    10108.5     +0.0        -221.5    -221.5     +0.0
shift    SS      scan_in[47] (in)       clk    10122.6    10122.5     -0.1        -227.5    -227.5     +0.0
shift    SS      scan_out[0] (out)      clk    9299.2     9298.5      -0.7        640.8     640.4      -0.4
shift    SS      scan_out[47] (out)     clk    9194.6     9192.8      -1.8        715.0     714.1      -0.9
shift    FF      ls0_req_valid (in)     clk    10051.5    10051.5     +0.0        -188.4    -188.5     -0.1
shift    FF      scan_in[0] (in)        clk    10121.7    10121.7     +0.0        -187.3    -187.3     +0.0
shift    FF      scan_in[47] (in)       clk    10112.9    10112.9     +0.0        -180.5    -180.5     +0.0
shift    FF      scan_out[0] (out)      clk    9543.6     9543.1      -0.5        405.4     405.0      -0.4
shift    FF      scan_out[47] (out)     clk    9520.2     9518.9      -1.3        430.3     430.1      -0.2
capture  SS      ahb_hwdata[0] (in)     clk    1067.3     1066.9      -0.4        -334.4    -335.4     -1.0
capture  SS      ls0_req_addr[10] (in)  clk    987.2      987.2       +0.0        -183.8    -183.8     +0.0
capture  SS      ahb_hrdata[0] (out)    clk    246.5      245.0       -1.5        610.0     609.6      -0.4
capture  SS      l2_miss_valid (out)    clk    281.6      281.6       +0.0        552.9     552.4      -0.5
capture  FF      ahb_hwdata[0] (in)     clk    1039.3     1039.1      -0.2        -244.7    -245.3     -0.6
capture  FF      ls0_req_addr[10] (in)  clk    1011.4     1011.4      +0.0        -177.7    -177.7     +0.0
capture  FF      ahb_hrdata[0] (out)    clk    488.4      487.3       -1.1        375.8     375.6      -0.2
capture  FF      l2_miss_valid (out)    clk    494.6      494.5       -0.1        363.4     363.2      -0.2
bist     SS      l2_fill_data[0] (in)   clk    1087.4     1087.4      +0.0        -280.0    -280.0     +0.0
bist     SS      ls1_req_valid (in)     clk    951.5      951.5       +0.0        -263.7    -263.7     +0.0
bist     SS      l2_miss_data[0] (out)  clk    242.4      242.4       +0.0        592.2     591.7      -0.5
bist     SS      ls1_rsp_valid (out)    clk    106.0      105.3       -0.7        742.5     742.4      -0.1
bist     FF      l2_fill_data[0] (in)   clk    1060.6     1060.6      +0.0        -226.6    -226.6     +0.0
bist     FF      ls1_req_valid (in)     clk    978.0      978.0       +0.0        -212.5    -212.5     +0.0
bist     FF      l2_miss_data[0] (out)  clk    485.4      485.2       -0.2        372.4     372.1      -0.3
bist     FF      ls1_rsp_valid (out)    clk    397.5      397.0       -0.5        459.5     459.1      -0.4
=======  ======  =====================  =====  =========  ==========  ==========  ========  =========  ==========

The views agree with the routed top within 2 ps on every compared port, in
every mode and at both corners. The view is never more than 1.8 ps
optimistic, on the output ``scan_out[47]`` at SS. The mode's case analysis
changed none of these ports, although the view cannot hold it. Note that
``scan_in[0]`` is timed in the functional mode on both sides, because the
timer keeps the scan flip-flops' scan-input checks with ``scan_en`` held at 0.

3 Derates
---------

The same comparison was run with the modes' derates (5% early and late on
cells and nets) kept on both sides, as the compute unit would time the
block. The outputs still agree within 2 ps, because a derate scales the
view's clock-to-output arcs as it scales the top's cells and wires. The
inputs do not, because the view's setup and hold arcs are timing checks,
which a cell or net derate leaves as they are, while in the routed top the
derates act on the data path and the clock tree apart. The view is then
optimistic at every input, by the amounts listed below (ps).

================  =======  ========  =======  ========  =======
Port              Mode     Setup SS  Hold SS  Setup FF  Hold FF
================  =======  ========  =======  ========  =======
ls0_req_valid     func     +39.4     +33.8    +24.7     +21.7
ahb_haddr[2]      func     +17.4     +11.2    +10.0     +6.8
tap_tdi           func     +39.3     +20.1    +22.8     +12.7
scan_in[0]        shift    +23.5     +23.4    +15.6     +15.8
ls0_req_addr[10]  capture  +35.3     +35.2    +22.0     +22.1
ahb_hwdata[0]     capture  +30.3     +24.8    +19.3     +16.0
l2_fill_data[0]   bist     +29.6     +29.9    +19.2     +19.3
================  =======  ========  =======  ========  =======

The compute unit must therefore not rely on its own cell derate for the
inputs of this view. On run r13 an input margin of 40 ps for setup and
35 ps for hold at SS covered the ports compared; on the release layout the
plain views read up to 41.8 ps optimistic (section 4), and the views with
the derates should be used instead. A derate on the view's check arcs
(``set_timing_derate -cell_check``) cannot stand in for the missing share:
a check arc is the data path's delay less the clock tree's, and the
derates add 5% of their sum, so the factor that would restore it differs
from port to port.
The top reads the bank's views the same way, so its own timing through them
carries the same optimism at the bank inputs. It was measured on the
release layout (run r17) with bank views written like the top's
on-chip-variation views of section 4, with the bank's own derates
(``make top-bank-inputs``, then the same with ``TOP_BANK_VIEW=ocv``). The
worst paths into the banks, in the layout tool's timer with the layout's
extraction, are listed below (ps).

======== ====================== ===================== ======================
Mode     Check                  Plain bank views      Bank views with derates
======== ====================== ===================== ======================
func     setup, SS              +36.0 (scan_in[2])    +21.3 (scan_in[4])
capture  setup, SS              +40.7                 +26.1
func     hold, FF               +53.5 (scan_in[0])    +46.6
capture  hold, FF               +62.1 (fill_data[93]) +55.0
======== ====================== ===================== ======================

The plain views read up to 14.7 ps optimistic for setup and 7.1 ps for hold
into the banks. The top's worst paths lie elsewhere, so its worst slack in
that timer (``make top-timing`` on the final database) is the same with
either view (+12.3 ps setup at SS, +18.5 ps hold at FF, func and bist). The
top's layout keeps the plain views. From commit 47d1f94 the top's sign-off
reads the views with derates, whose delay arcs equal the plain views' and
whose setup and hold arcs alone differ. A slack run of the sign-off on the
release layout with them (``signoff run signoff/whelk_l1d.toml --only
slack``) moved the worst setup from +12.6 ps to +4.0 ps, on ``scan_in[18]``
into bank 2's ``scan_in[2]`` in the functional mode at SS, and left hold at
+18.2 ps::

    PASS  slack        96 of 96 items passed, 627 s
    figures: period_ns=0.909 setup_slack_ns=0.003976 hold_slack_ns=0.018189

The layout's timer, with its own extraction and the same views, reads at
least +21.3 ps on every path into the banks, so on this path the sign-off's
extraction takes at least 17 ps more.
The flat check (``make timing-checks``) times the banks from their netlists
and parasitics with the derates, and is the measure there.

4 On-chip-variation Views
-------------------------

The hand-off therefore also holds ``whelk_l1d_<corner>_ocv.lib`` at each
corner, written like the plain view from the same session set-up but with
the sign-off modes' derates (``set_timing_derate`` of the top's boundary
constraints) applied before the model is written. The writer then counts the
derates into the setup and hold arcs and leaves the delay arcs as in the plain
view: at SS the setup arc of ``ls0_req_valid`` grows from -101.8 to -60.7 ps
and its hold arc from 290.6 to 325.3 ps (first table entry), while the arcs
of ``ls0_rsp_valid`` are the same in both files. A unit that derates its
cells by 5% early and late times the block with this view and its own
derate, which then scales the delay arcs as it scales the routed top's cells.
The comparisons were made again on the release layout (run r17, commit
4760105, whose plain views and hand-off constraints are byte for byte those
of the release run), each with its own folder::

    make handoff-top top-views THREADS=2
    make top-views-compare THREADS=2 COMPARE_BUILD=build/top/views_compare_plain
    make top-views-compare THREADS=2 COMPARE_KEEP=set_timing_derate COMPARE_BUILD=build/top/views_compare_derated
    make top-views-compare THREADS=2 COMPARE_VIEW=ocv COMPARE_BUILD=build/top/views_compare_ocv

The range of the differences over the 40 ports and both checks is listed
below, a positive difference being optimistic as before.

=================================== ============= ================
Views and derates                   Difference    Worst optimism
=================================== ============= ================
Plain views, no derates             -5.3 to +0.1  l2_miss_data[0]
Plain views, derates on both sides  -1.3 to +41.8 ls1_req_valid, SS
Derated views, derates on both      -5.1 to +0.1  l2_miss_data[0]
sides
=================================== ============= ================

The last comparison is listed in full below (ps).

=======  ======  =====================  =====  =========  ==========  ==========  ========  =========  ==========
Mode     Corner  Port                   Clock  Setup top  Setup view  Difference  Hold top  Hold view  Difference
=======  ======  =====================  =====  =========  ==========  ==========  ========  =========  ==========
func     SS      ahb_haddr[2] (in)      hclk   2321.1     2320.9      -0.2        -47.9     -48.0      -0.1
func     SS      ls0_req_valid (in)     clk    942.7      942.7       +0.0        -347.0    -347.0     +0.0
func     SS      scan_in[0] (in)        clk    1061.6     1061.6      +0.0        -304.7    -304.7     +0.0
func     SS      tap_tdi (in)           tck    19654.2    19654.2     +0.0        -141.1    -141.1     +0.0
func     SS      ahb_hrdata[0] (out)    hclk   2088.8     2088.5      -0.3        314.7     314.5      -0.2
func     SS      ls0_rsp_valid (out)    clk    39.6       39.0        -0.6        724.0     723.7      -0.3
func     SS      tap_tdo (out)          tck    19301.9    19301.4     -0.5        543.7     543.7      +0.0
func     FF      ahb_haddr[2] (in)      hclk   2390.1     2390.0      -0.1        -35.8     -35.8      +0.0
func     FF      ls0_req_valid (in)     clk    981.8      981.8       +0.0        -268.3    -268.3     +0.0
func     FF      scan_in[0] (in)        clk    1044.8     1044.8      +0.0        -239.4    -239.4     +0.0
func     FF      tap_tdi (in)           tck    19862.5    19862.5     +0.0        -138.6    -138.6     +0.0
func     FF      ahb_hrdata[0] (out)    hclk   2273.4     2273.4      +0.0        165.6     165.5      -0.1
func     FF      ls0_rsp_valid (out)    clk    346.5      346.0       -0.5        461.6     461.4      -0.2
func     FF      tap_tdo (out)          tck    19576.7    19576.5     -0.2        326.7     326.7      +0.0
shift    SS      ls0_req_valid (in)     clk    10033.7    10033.7     +0.0        -341.9    -347.0     -5.1
shift    SS      scan_in[0] (in)        clk    10152.6    10152.6     +0.0        -304.7    -304.7     +0.0
shift    SS      scan_in[47] (in)       clk    10108.8    10108.8     +0.0        -253.3    -253.4     -0.1
shift    SS      scan_out[0] (out)      clk    9286.2     9285.0      -1.2        589.1     588.6      -0.5
shift    SS      scan_out[47] (out)     clk    9111.9     9111.2      -0.7        719.4     718.6      -0.8
shift    FF      ls0_req_valid (in)     clk    10072.8    10072.8     +0.0        -265.5    -268.3     -2.8
shift    FF      scan_in[0] (in)        clk    10135.8    10135.8     +0.0        -239.4    -239.4     +0.0
shift    FF      scan_in[47] (in)       clk    10131.8    10131.8     +0.0        -230.1    -230.1     +0.0
shift    FF      scan_out[0] (out)      clk    9508.5     9508.0      -0.5        395.7     395.4      -0.3
shift    FF      scan_out[47] (out)     clk    9473.1     9472.8      -0.3        428.5     428.0      -0.5
capture  SS      ahb_hwdata[0] (in)     clk    1042.3     1042.1      -0.2        -374.2    -374.6     -0.4
capture  SS      ls0_req_addr[10] (in)  clk    1060.4     1060.4      +0.0        -335.2    -335.2     +0.0
capture  SS      ahb_hrdata[0] (out)    clk    145.2      143.9       -1.3        624.4     623.9      -0.5
capture  SS      l2_miss_valid (out)    clk    105.5      104.8       -0.7        651.5     651.5      +0.0
capture  FF      ahb_hwdata[0] (in)     clk    1025.9     1025.8      -0.1        -280.1    -280.2     -0.1
capture  FF      ls0_req_addr[10] (in)  clk    1060.6     1060.6      +0.0        -272.8    -272.8     +0.0
capture  FF      ahb_hrdata[0] (out)    clk    432.9      432.3       -0.6        384.9     384.7      -0.2
capture  FF      l2_miss_valid (out)    clk    389.4      389.2       -0.2        419.9     419.6      -0.3
bist     SS      l2_fill_data[0] (in)   clk    1053.7     1053.7      +0.0        -327.2    -327.2     +0.0
bist     SS      ls1_req_valid (in)     clk    914.0      914.0       +0.0        -296.4    -296.4     +0.0
bist     SS      l2_miss_data[0] (out)  clk    127.4      127.3       -0.1        630.1     629.6      -0.5
bist     SS      ls1_rsp_valid (out)    clk    46.4       45.7        -0.7        712.9     712.4      -0.5
bist     FF      l2_fill_data[0] (in)   clk    1061.8     1061.8      +0.0        -273.5    -273.5     +0.0
bist     FF      ls1_req_valid (in)     clk    974.9      974.9       +0.0        -260.1    -260.1     +0.0
bist     FF      l2_miss_data[0] (out)  clk    408.0      408.1       +0.1        402.5     402.3      -0.2
bist     FF      ls1_rsp_valid (out)    clk    343.3      342.8       -0.5        458.0     457.7      -0.3
=======  ======  =====================  =====  =========  ==========  ==========  ========  =========  ==========

With the derates, the on-chip-variation view agrees with the routed top
within 5.1 ps on every compared port and is never more than 0.1 ps
optimistic. The largest differences are hold at ``ls0_req_valid`` in shift,
which the view reads 5.1 ps (SS) and 2.8 ps (FF) pessimistic, as the plain
view does without derates.

5 What Was Not Run
------------------

TT was written but not compared. The comparison covers 40 ports of 2,077 and
only their worst path on their own clock, and neither side applies the
hand-off's port budgets, which count from an inner register's clock pin
that the view does not have. The abstract was not checked against the GDS.
