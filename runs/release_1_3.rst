.. ---------------------------------------------------------------------------
.. release_1_3.rst  Mends of four port faults, laid out at both levels
.. ---------------------------------------------------------------------------

==================================================
Release 1.3: Four Mends, the Bank's ECO, a New Top
==================================================

.. sectnum::
   :suffix: .

Simulation of release 1.2 at its ports showed four faults: a stray fill
answered a new load with its data, a BIST abort late in a run still set
done, a bank's ``idle`` stayed high while an eviction record waited in the
bank, and the miss bus left slots empty while stops held messages. The
IR-drop checks also took their power from a window in which each bank saw a
quarter of a sustained stream's request rate. Release 1.3 mends the RTL
(``eco/rtl_2.patch``), adds a test of each fault to the project's own
testbench, runs the bank's ECO again from release 1.1 with every patch, lays
out the top afresh from the patched RTL, and takes the power of both levels
from a window in which each port is held on one bank. The miss bus's mend
then gave a far bank only a small share of the miss port beside a near bank
with a message every cycle; ``eco/rtl_3.patch`` restores equal shares and
the top was laid out again (section 7). Its stops then left slots empty for
banks that claimed a share but held no message; ``eco/rtl_4.patch`` fills
every slot and keeps the shares, and the top was laid out once more
(section 8).

Faults and tests
================

Each test was run on the sources of functional ECO 1 with the new bench
(``ECO_PATCHES`` without ``eco/rtl_2.patch``) and on the mended sources. The
first lines of the failures before the mends are listed below. With the
mends ``make eco-tb`` passes 12 of 12 runs, ``make eco-tb-unit`` passes at 12
and 24 entries and ``make eco-bist-unit`` passes.

============== ================================ =========================================================
Fault          Test                             Before the mends
============== ================================ =========================================================
Stray fill     ``ordering``, stray timing       ``port 0 id a1a load 0ec0031960 returned b1a3cae2..e6973a4e,
                                                expected one of 0ceb9987..81aa2e99``
BIST done      ``bist``, late aborts            ``BIST aborted by trst_n 10 cycles before ls*_req_ready
                                                would rise: done reads 1``
BIST done      ``make eco-bist-unit``           ``full run: done rose -38 cycles after the last bank clear
                                                ended``
Bank idle      ``make eco-tb-unit``             ``record wait: idle high in 50 of 50 cycles while a record
                                                waited for a credit, 3 until it left``
Miss bus       ``workload``, store streams      ``store stream on 3 banks a port: no write on l2_miss_ in
                                                188 of 3000 cycles``
============== ================================ =========================================================

The stray fill is dropped at the top. The fill router keeps one bit for each
bank, MSHR slot and sector, set in the cycle after a read leaves on
``l2_miss_`` and cleared when a fill takes it, and frees a fill that finds no
bit without sending it. The banks are unchanged there, so the bank's own
check with stray fills (the fill-credit loop of the ``ordering`` run) was
rewritten with real fills. The BIST controller waits in a state of its own
until every bank has finished its clear, so done rises with
``ls*_req_ready``, and takes an abort in every state until then. The bank's
quiet condition also requires its record slot to be empty. The miss stops
send hole requests west and hand reserved slots to them in order, in place
of the token and the spreading wait flag. On the store stream with four
banks a port the mended bus carries a write in every cycle of the window
(3,000 of 3,000), against 2,797 before.

The bank's mutant check on the mended bench left two new survivors. Mutant
19 (entry 7's closed flag left clear) shows only in a disabled bank, and the
bench's closed-entry phase ran on bank 4 while the mutants alter bank 0;
``eco/tb_4.patch`` runs the phase on bank 0 too, and the mutant then fails
the ``ordering`` run. Mutant 22 changes only a fill that matches no MSHR
entry, which no longer reaches a bank (testbench section 13.6).

The bank's ECO
==============

The patched bank's synthesis differs from release 1.1's at 857 compare
points, one more than functional ECO 1 (``u_mode.idle_q``), and the patch
copies 828 cells against 725, since the new synthesis changes more of the
cones around the quiet condition. The ECO's layout reached the utilization
figures below. Its setup repair on the global routes' estimate added 1,288
buffers, against 810 for functional ECO 1, and the floorplan check's band
ends at 64.5%.

========================================= ============ ============ ========== ==============
Setting                                   Utilization  Gate setup   Gate hold  Cells added
========================================= ============ ============ ========== ==============
Release settings (shrink at 60 ps)        64.57%       +15.6 ps     +10.5 ps   2,404
Release cells shrunk at 40 ps             64.69%       +23.8 ps     +10.5 ps   2,649
ECO's own cells given back by power       64.61%       +22.6 ps     +10.5 ps   2,465
recovery at 60 ps
Half the repair's area price (15 %)       64.62%       +27.4 ps     +10.4 ps   2,438
========================================= ============ ============ ========== ==============

Shrinking more release cells made slew and hold repair add cells again, and
neither recovery nor a lower price cut the buffering, so the release
settings were kept and the miss stays listed in ``signoff/pending``
(``eco-bank-utilization``, ``bank_utilization_pct``). The other three
settings ran in a scratch work tree and are not kept. The ECO's DEF has MD5
10919090 and was rebuilt byte for byte by a second run. The bank's clock
skew is 30.5 ps at SS and 26.0 ps at FF against its 40 ps share, its
netlist is proved equal to the patched RTL, and its LEF abstract is release
1.1's.

The top's layout
================

The top's flow now reads the patched RTL and the views of the bank's ECO.
Synthesis gives 66,868 cells against 63,631 for release 1.1, most of the
difference in the fill router's table. The flow ran unchanged at first, and
its paths from ``l2_fill_data`` into the fill router's entries missed setup
at the layout gate (-1.1 ps). The hold repair on the routed wires had padded
those inputs ahead of their eight-register fanout, as far as zero setup
slack by its own reading. Three changes to that stage followed, each judged
at the layout gate and in flat timing:

* The stage read the extracted parasitics once without a corner, and then
  timed the slow corner's setup 10 ps better than a session with that
  corner alone. It now reads them at every corner.
* The open extraction, which the stage uses for hold, read the same input
  paths up to 16 ps better than the layout tool's own, which the layout gate
  and the timing views read. A second round now extracts with the layout
  tool, pads hold and then repairs setup to 10 ps. Setup repair before the
  pads left +4.8 ps at the gate and -2.4 ps in flat timing, and after them
  +2.6 ps and -4.3 ps, since the pads had taken the inputs' slack first.
* The layout SDC repairs hold at the load-store and L2 inputs 15 ps inside
  their budget, for the error of the estimated wires. The stage on the
  extracted wires keeps its own 15 ps at every endpoint and now leaves that
  extra margin out, which halved the pads on the inputs.

============================================= ========== ========= ========= ===========
Hold stage on the routed wires                Gate setup Gate hold Flat      Cells added
                                                                   setup
============================================= ========== ========= ========= ===========
Hold pads alone (as release 1.1)              -1.1 ps    +16.6 ps  not run   1,472
Second round, setup then hold                 +4.8 ps    +18.2 ps  -2.4 ps   1,870
Second round, hold then setup                 +2.6 ps    +18.0 ps  -4.3 ps   1,879
The same, inputs' extra hold margin left out  +9.7 ps    +18.2 ps  +2.6 ps   1,133
============================================= ========== ========= ========= ===========

The last row, run r26 (top DEF MD5 7beaad8b, rebuilt byte for byte), keeps
its hold stage in the layout of release 1.3, whose clock tree section 5
changes (run r28). Chain 47 of the new placement ends on
``u_fabric.u_ahb_slave.select_thresh``, which the top's crossing entry now
names.

Power window
============

The workload run holds port 0 on bank 0 and port 1 on bank 4 for 1,200
cycles at 2.00 sectors a cycle, and ``eco/tb_3.patch`` prints the ends of
that phase. Both levels now take their power from it. The sign-off gives
every copy of a block the power of the block's own run, so at the top all
eight banks draw as much as the two held ones, which bounds the drop of any
pair from above. On release 1.1's layouts, with the sign-off's power and IR
checks alone (``--only power,ir``), the window moved the figures as listed
below.

================== ============== ============== =============================
Level              Old window     Held ports     Drop VDD / VSS, held ports
================== ============== ============== =============================
Bank               38.97 mW       44.59 mW       0.337% / 0.283% (0.4% share)
Top                398.98 mW      439.56 mW      1.801% / 1.386% (2.0% share)
================== ============== ============== =============================

Leaf group skew
===============

The project's clock check holds the registers of each of the top's leaf
groups within 20 ps of one another. In run r26 the widest group,
``clock_bank_1_leaf_2_1`` with 353 registers in 16 clusters, parted them by
27.7 ps at SS and 25.5 ps at FF, where release 1.1's widest read 19.9 ps.
A probe of r26's routed wires at SS, cluster by cluster, found two parts:

* Bank 1's branch registers fell in three cells of the designed tree, and
  the third, beyond x = 336 um, held fewer than 16 registers (the fill
  router's ``fill_valid[1]``, eight lockup latches and a few more), so it
  joined leaf 2. The halving that forms clusters put them with the leaf's
  easternmost registers, and that cluster spanned 82 um: its buffer reached
  its registers 42 to 46 ps after its input, against 29 to 37 ps in the
  leaf's other clusters, and ``fill_valid[1]`` came last at 572.4 ps.
* The leaf wire, on the lower layers, brought the clock to the leaf's 16
  cluster buffers 12.7 ps apart. Without the far cluster the leaf's
  registers part by 17.8 ps.

Three changes were run, each through the top's routed flow from its
placement, and judged with the layout gate and the clock check on the
routed wires:

======================================= ========= ========= ========== ========== ==========
Tree                                    Widest    Widest    Gate setup Flat setup Total skew
                                        leaf, SS  leaf, FF  (worst)    func, SS   SS
======================================= ========= ========= ========== ========== ==========
r26, as built for release 1.3           27.7 ps   25.5 ps   +9.7 ps    +2.6 ps    76.2 ps
Early clusters of each bank leaf padded 18.5 ps   11.9 ps   not run    -2.0 ps    90.8 ps
to its latest (scratch, 64 pads)
r27: clusters at most 30 um across, and 28.7 ps   32.4 ps   -1.9 ps    not run    84.4 ps
the nets to them on M5 to M7 at double
width and spacing
r28: a bank branch's small cells keep   13.9 ps   13.4 ps   +11.5 ps   +5.9 ps    82.4 ps
leaves of their own
======================================= ========= ========= ========== ========== ==========

In r27 the clusters' own delays in that leaf fell from 29 to 46 ps to 26
to 37 ps, but the far registers then stood in clusters of one to eleven at
the end of a leaf wire that now reached 110 um, and the clock came to the
leaf's cluster buffers 34.5 ps apart (12.7 ps in r26); the faster
upper-layer wires also clocked the leaf's other clusters 12 to 14 ps
earlier, and the paths from ``l2_fill_data`` into the
fill router's entries, which those clusters clock, lost the same (-6.0 ps
in the layout's own report). r28 changes only the rule that merged the
small cell: on a bank branch, where clusters hang on the leaf wire without
a builder's tree, a cell of any size keeps its own leaf, which the balance
pads to the others like any leaf group. Only bank 1's branch changes, from
two cells to three (commit f619577, top DEF MD5 e5f394a7).

Slew on the routed wires
========================

A whole sign-off of r28 failed its electrical check, after 39 minutes, on
two pins over the 320 ps slew limit at SS in every mode::

    fail slew/func/SS: 2 pins over; worst rebuffer34410/A 0.3286 ns (at most 0.32),
        hold46513/A 0.3233 ns (at most 0.32)

Each is the only load of a buffer on the input path of a port at the north
edge (``input1408`` and ``rebuffer24927``, side by side), 130 um away down
the channel between banks 1 and 2. In a session on r28's database the open extraction
of the routed-wire stage, which gives the cut layers their resistance, read
the same slews as the sign-off's parasitics (329.7 and 324.4 ps), and the
layout tool's own extraction, on which that stage repairs setup, read
276.5 and 277.0 ps; no step after global routing repaired slew. The stage
now ends with a slew repair to the flow's 10% margin on the open
extraction, which sized three drivers, and routes the nets it touched
again (run r29, commit fd6a562, top DEF MD5 419676f1). The sign-off's
electrical check then passed 25 of 25 items (``--only electrical``), and
the layout gate, flat timing and the clock check read as on r28. r29 is
the layout of release 1.3.

Miss port shares
================

The miss stops of ``eco/rtl_2.patch`` served their own waiting message
before any request from the east and kept one hole request out at a time.
A stop d stops east of a stop with a message every cycle so got about one
slot in 2d + 1 cycles. ``eco/rtl_3.patch`` replaces the hole requests and
reserved slots by claims: a stop claims while its bank presents a message
and until 16 cycles from its last one, the claims move west one stop a cycle, and after
each message it inserts a stop lets one empty slot pass for each claiming
stop east of it (specification, section Miss bus). ``eco/tb_5.patch`` adds
the test, a phase at the end of the ``workload`` run (``doc/testbench.rst``,
section 14). Its results on the sources with and without the patch:

======================================  =============================  =============================
Case                                    With ``eco/rtl_3.patch``       Without
======================================  =============================  =============================
Banks 0 and 7 storing                   0.500 and 0.500                0.922 and 0.078
Banks 4 and 3 storing                   0.500 and 0.500                0.903 and 0.097
Banks 0 and 4 storing                   0.500 and 0.500                0.667 and 0.333
Bank 7's misses, bank 0 storing         9.15 of 9.37 B a cycle         2.45 of 9.37 B a cycle
======================================  =============================  =============================

``make eco-tb`` passes 12 of 12 runs with the patch and fails the
``workload`` run without it. The store streams of 1 to 4 banks a port
carry a write in each of their 3,000 cycles with both, and ``make
eco-miss-targets`` gives the sector-miss shares of release 1.1 in all 14
rows and the whole-line shares as before (92.2, 90.9, 94.4%). A first form
of the patch counted only the slots that a stop left while its own message
waited, so a stop took its turn late after a gap; it cut five sector-miss
rows of two banks (98.0% against 100%, 97.2% against 98.5%, and three
more), and counting every slot that passes mended them. The patch changes
the top's RTL alone: the bank's synthesis now follows the content of the
bank's own patched sources, so the bank's layout (DEF 10919090) stands.

The top's flow from the new RTL, run r30 (commit e845866, top DEF MD5
62c01cfb, 66,992 synthesized cells), met the layout gate (setup +6.1 ps,
hold +15.9 ps) but flat timing read -3.1 ps at SS on 24 endpoints, the paths
from ``l2_fill_data`` into the fill router's entries, behind six hold pads
and an input buffer. The routed-wire stage had repaired setup to its 10 ps
margin on the layout tool's own extraction only, and its last report on the
open extraction read +1.8 ps. The stage now also repairs setup to the same
margin on the open extraction, in the session of the slew repair (run r31,
commit 28de840, top DEF MD5 f706a596). The repair inserted 351 buffers and
made the fill path's input buffer SLVT. On r31's database the layout gate's
timing counts the port budgets from a register whose clock arrives at
564.8 ps at SS, and flat timing, whose mean arrival takes in the banks'
registers, from one at 572.8 ps; the gate reads the path into fill router
entry 1053 at +13.0 ps, and flat timing's worst is now ``l2_fill_valid``
into the fill router (+1.9 ps, captured 77.5 ps before the mean):

=============================  ============  ============
Figure                         r30           r31
=============================  ============  ============
Layout gate setup, hold        +6.1, +15.9   +9.9, +15.9
Flat setup (func, capture)     -3.1, -2.4    +1.9, +1.3
Flat hold (func, shift)        +10.5, +8.6   +10.5, +8.6
Stage's last report, open      +1.8, +14.3   +2.2, +14.3
extraction, setup and hold
=============================  ============  ============

The new synthesis maps ``scan_en && test_mode`` to a NOR2 of the inverted
inputs, which the chain check did not follow (0 of 16,996 enables traced);
it now follows a NOR2 that the enable reaches inverted, and ``make
eco-top-scan-bad`` shows it failing on a copy whose inverter ahead of the
NOR2 is a buffer (commit ec74489). On r31 the project's checks passed: the
layout gate, equivalence of the top with its RTL, the chain rules (64 chains
of 1,452 to 1,457 flip-flops, 16,996 enables), the scan shift, scan capture
and TAP-driven BIST netlist simulations, flat timing, the clock check (clock
insertion 590.1 ps at SS and 416.5 ps at FF, skew 83.1 and 64.9 ps, widest
leaf group 16.7 and 15.3 ps against 20 ps, 23.4 and 20.5 ps with derates,
clock slew 138.4 ps), the SLVT shares (top 10.8%, bank 7.1%), the bank's own
timing checks but its listed utilization, and the four-state reset check.
Chain 47 of r31 ends on ``u_fabric.u_ahb_slave.read_data[2]``, which the
top's crossing entry now names (commit 34ee424).

The bank's whole sign-off on the bench with the miss-share phase (commit
e845866) passed with mutant 19 of its draw alive: it holds the closed flag
of MSHR entry 7 for one cycle after the store that closes it, and the
closed-entry phase's load followed the store so closely that its lookup
still found the entry closed. ``eco/tb_6.patch`` adds a second load 16
cycles after the store in each round (``doc/testbench.rst``, section 13.6),
and the whole sign-off below was run again on it.

Miss port without empty slots
=============================

The stops of ``eco/rtl_3.patch`` let one empty slot pass for each claiming
stop east of them after each message they inserted, whether or not that stop
held a message when the slot reached it, and a stop kept its claim for 16
cycles after its bank's last message. With port 0 storing to bank 0 and port
1 to banks 0 and 7 in turn, bank 7 claimed all the time but held a store
about one cycle in four, so half of the slots that bank 0 left reached the
head empty: 0.750 stores a cycle, against one in release 1.3 before the
patch. With both ports on random banks the streams reached 0.955 to 0.985,
and with port 0 on banks 0 to 3 and port 1 on banks 4 to 7, 0.968 to 0.999
(``+test=store_stream``, seeds 1 to 6, on scratch copies).

``eco/rtl_4.patch`` gives each stop east of the west end a second register
that holds a passing message, with a ready bit to the west from that
register, so a stop can take its bank's message while the passing one waits
(specification, section Miss bus). Claims move east, and a stop weights the
choice between the two when both are there: it takes its own after as many
passing messages as there are claiming stops west of it, at least one. A
claim never leaves a slot empty. ``eco/tb_7.patch`` adds the three streams to
the store streams of the ``workload`` run, each held to 0.99 stores and
writes a cycle (``doc/testbench.rst``, section 15):

==========================  ==========================  ==========================
Stream, ``workload`` run    ``eco/rtl_4.patch``         Without it
==========================  ==========================  ==========================
Bank 0, banks 0 and 7       1.000, 3,000 writes         0.750, 2,250 writes
Random banks                1.001, 3,000 writes         0.989, 2,963 writes
Random halves               1.003, 3,000 writes         0.976, 2,935 writes
Bank 7's misses beside      9.37 B a cycle, bank 0      9.15 B a cycle, bank 0
bank 0's stores             0.707, 3,000 messages       0.500, 2,357 messages
==========================  ==========================  ==========================

``make eco-tb`` passes 12 of 12 runs with the patch and fails the
``workload`` run without it, on all three streams. The two-bank shares stay
0.500 each, the store streams of 1 to 4 banks a port carry a write in every
cycle, ``make eco-miss-targets`` gives the sector-miss shares of release 1.1
in all 14 rows and the whole-line shares as before, and ``make eco-tb-unit``,
``eco-bist-unit``, ``eco-tb-bad`` (10 of 10 cases caught) and ``eco-xprop``
pass. A first form of the patch kept a hold register in the west-end stop
too, which nothing can fill; synthesis kept its 335 flip-flops, and the patch
now leaves them out.

The top's flow from the new RTL (73,889 synthesized cells against 66,992),
run r32 at commit d5824c5 with the west end's register (top DEF MD5
5f345aff), met the layout gate and flat setup (+16.2 ps) but read flat hold
-1.7 ps at ``ahb_hrdata[8]`` in the shift and capture modes. The layout
constraints hold the AHB outputs to a capture-mode bound that counts from
hclk's tree, about 250 ps tighter than the capture mode itself, which flat
timing read at +237 ps there; on the routed wires the bound read -11 ps, and
the routed-wire stage's setup repair against it took that output's hold pads
from the 15 ps margin to 6.1 ps. The routed-wire stage now leaves the bound
out (commit a377487). Run r33 at that commit (top DEF MD5 883e48fd):

=============================  ============  ============
Figure                         r32           r33
=============================  ============  ============
Layout gate setup, hold        +16.3, +0.5   +3.0, +15.4
Flat setup (func, capture)     +16.2, +15.5  +3.4, +3.7
Flat hold (func, shift)        +10.5, -1.7   +10.5, +10.5
Stage's last report, open      -13.0, +6.1   +11.1, +17.8
extraction, setup and hold
=============================  ============  ============

r33's worst flat setup paths run from ``rst_n`` into the link reset
synchronizer (+3.4 ps), from ``l2_miss_credit`` into the miss head's credit
count (+3.8 ps) and from ``l2_fill_valid`` into the fill router (+4.3 ps).
The new synthesis qualifies the scan enable by test mode with an AND2, where
the earlier one had a NOR2 of the inverted inputs, and the chain check's bad
input found no inverter ahead of a NOR2; it now turns the last buffer ahead
of an AND2 into an inverter, and the check fails that copy (commit e5ebfb4).
Chain 47 of r33 ends on ``u_fabric.u_ahb_slave.read_data[31]``, which the
top's crossing entry now names (commit 6c6a9f7). On r33 the project's checks
passed: the layout gate, equivalence of the top with its RTL, the chain rules
(64 chains of 1,489 to 1,493 flip-flops, 19,335 enables) and their bad input,
the scan shift, scan capture and TAP-driven BIST netlist simulations, flat
timing, the clock check (insertion 545.0 ps at SS and 392.5 ps at FF, skew
78.7 and 68.2 ps, widest leaf group 16.5 and 15.4 ps against 20 ps, 23.4 and
19.9 ps with derates, clock slew 126.4 ps), the SLVT shares (top 11.8%, bank
7.1%) and the bank's own checks but its listed utilization.

The whole sign-off of r33 (``signoff run signoff/whelk_l1d_eco.toml -j 4
--record`` at commit 6c6a9f7) failed slack alone: -0.56 ps at SS in the
functional and BIST modes and -0.38 ps in the capture mode, each on one
endpoint, from ``l2_fill_valid`` into ``u_fill_router.older[28]``, where the
layout gate had read +3.0 ps and flat timing +4.3 ps. Its lock, size,
structure, placement, design, equivalence, grid, crossings, bench, macros,
RTL, coverage, parasitics, electrical, corners, power, IR and gate-level
simulation checks passed, and the run was stopped in its mutant check. The
sign-off counts the port budgets from the clock pin of
``g_stop[5].u_stop.out_data[109]`` (529.7 ps at SS), the register that it
picks nearest the mean arrival on its own extraction. The routed-wire stage
read the layout constraints once, at its start, when no wire was timed, and
its pick of that register counted the budgets from an earlier arrival. The
stage now reads the constraints again after each extraction (commit
c774ddb). In run r34 at that commit (top DEF MD5 8d9da297) the stage's
first report read -1.6 ps of setup, its repairs reached +10.1 ps, and its
budgets count from ``g_stop[6].u_stop.skid_data[36]``:

=============================  ============  ============
Figure                         r33           r34
=============================  ============  ============
Layout gate setup, hold        +3.0, +15.4   +11.6, +15.4
Flat setup (func, capture)     +3.4, +3.7    +11.3, +11.6
Flat hold (func, shift)        +10.5, +10.5  +10.5, +10.5
Stage's last report, open      +11.1, +17.8  +10.1, +17.8
extraction, setup and hold
=============================  ============  ============

The clock figures of r34 equal r33's, and its chains are r33's (chain 47
still ends on ``read_data[31]``). On r34 the layout gate, equivalence of the
top with its RTL, the chain rules and their bad input, the netlist
simulations, flat timing and the clock check were run again and passed, and
``make handoff`` timed every hand-off SDC (top +11.6 ps setup and +47.1 ps
hold in the functional mode, bank +15.6 ps and +38.3 ps).

Sign-off
========

The whole sign-off of the layout of release 1.3 with the miss bus of
``eco/rtl_4.patch`` (bank DEF 10919090, top run r34) was run once at each
level. The bank's, ``signoff run signoff/whelk_bank_eco.toml -j 6 --record``
at commit a377487, took 35 min and ended::

    PASS  slack        72 of 72 items passed, 800 s
    PASS  power        3 of 3 items passed, 1476 s
    PASS  ir           2 of 2 items passed, 1710 s
    PASS  mutants      2 of 2 items passed, 2084 s
    SIGNOFF PASS whelk_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +19.2 ps, hold +9.8 ps, 44.6 mW in the held-port window,
IR drop 0.336% (VDD) and 0.285% (VSS) against 0.4%, 48,801 bench cycles in
the workload run, the new streams at 1, 1 and 0.994 stores a cycle in the
sign-off's simulator, and mutants 14, 22, 30, 93 and 110 alive, as before. A
start of the same run at commit d5824c5 was stopped after its slack check,
once the west end's hold register was to be taken out of the patch. The
top's, ``signoff run signoff/whelk_l1d_eco.toml -j 4 --record`` at commit
c774ddb, took 2 h 19 min and ended::

    PASS  crossings    12 of 12 items passed, 365 s
    PASS  electrical   25 of 25 items passed, 1723 s
    PASS  slack        96 of 96 items passed, 1733 s
    PASS  ir           2 of 2 items passed, 2125 s
    PASS  mutants      2 of 2 items passed, 6128 s
    PASS  drc          3 of 3 items passed, 8242 s
    SIGNOFF PASS whelk_l1d_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +9.9 ps (``l2_fill_data[73]`` into
``u_fill_router.entry[871]``), hold +17.8 ps at FF (a scan path into the
response merge), 446.9 mW of which 356.8 mW the banks, clock power 15.6 mW,
IR drop 1.81% at VDD (over bank 1) and 1.39% at VSS (over bank 2) against
2.0%, 107,631 placed cells of the top's own at 67.9%, a clock-pin slew of at
most 39.5 ps at TT, port registers within 30.4 ps of their mean arrival in
the functional mode and 40.3 ps in the capture mode against 45.5 ps, and 30
of 30 and 20 of 20 mutants caught in the top's draw. The whole sign-off of
r33 at commit 6c6a9f7 failed slack alone and was stopped in its mutant check
(section 8).

The sign-off runs of the layout with the miss bus of ``eco/rtl_3.patch``
(bank DEF 10919090, top run r31) follow, one at each level. The bank's, ``signoff run
signoff/whelk_bank_eco.toml -j 6 --record`` at commit 42a360a, took 32 min
and ended::

    PASS  slack        72 of 72 items passed, 714 s
    PASS  power        3 of 3 items passed, 1399 s
    PASS  ir           2 of 2 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 1884 s
    SIGNOFF PASS whelk_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +19.2 ps, hold +9.8 ps, 44.6 mW in the held-port window,
IR drop 0.336% (VDD) and 0.285% (VSS) against 0.4%, 38,738 bench cycles in
the workload run, and mutants 14, 22, 30, 93 and 110 alive, as at d1c7bac.
A run at e845866, before ``eco/tb_6.patch``, had ended SIGNOFF PASS as well
with mutant 19 alive too (section 7). The top's, ``signoff run
signoff/whelk_l1d_eco.toml -j 4 --record`` at commit 6559efd, took 2 h 31
min and ended::

    PASS  crossings    12 of 12 items passed, 363 s
    PASS  electrical   25 of 25 items passed, 1726 s
    PASS  slack        96 of 96 items passed, 1738 s
    PASS  ir           2 of 2 items passed, 2280 s
    PASS  mutants      2 of 2 items passed, 6825 s
    PASS  drc          3 of 3 items passed, 8995 s
    SIGNOFF PASS whelk_l1d_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +7.2 ps (``l2_fill_valid`` into ``u_fill_router.older``),
hold +16.6 ps at FF (a scan path between two AHB slave registers), 443.1 mW
of which 356.8 mW the banks, clock power 14.1 mW, IR drop 1.80% at VDD (over
bank 1) and 1.39% at VSS (over bank 2) against 2.0%, 102,963 placed cells of
the top's own at 67.5%, a clock-pin slew of at most 40.8 ps at TT, port
registers within 23.5 ps of their mean arrival in the functional mode and
43.2 ps in the capture mode against 45.5 ps, and 30 of 30 and 20 of 20
mutants caught in the top's draw. A start of the same run at d82555e was
stopped before its crossings check, once the chain file showed chain 47
ending on a new flip-flop, and one at 34ee424 after its RTL check had
failed: the kernel's out-of-memory killer had stopped that check's
synthesis while the bench was being built in another simulator beside it
and ``.ci/run`` ran. ``make handoff`` on r31
timed every hand-off SDC (top +9.9 ps setup and +32.9 ps hold in the
functional mode, bank +15.6 ps and +38.3 ps). ``.ci/run`` in a fresh clone
of commit 42a360a, with an empty HOME, exited 0 in 1,619 s and rebuilt both
DEFs byte for byte (10919090 and f706a596).

The sign-off runs of the layout with the miss bus of ``eco/rtl_2.patch``
follow. The whole sign-off of the bank, ``signoff run
signoff/whelk_bank_eco.toml -j 8 --record`` at commit d1c7bac, took 25 min
and ended::

    PASS  slack        72 of 72 items passed, 538 s
    PASS  power        3 of 3 items passed, 1311 s
    PASS  ir           2 of 2 items passed, 1423 s
    PASS  mutants      2 of 2 items passed, 1492 s
    SIGNOFF PASS whelk_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +19.2 ps (``cfg_enable`` into the miss queue), hold
+9.8 ps, 44.4 mW in the held-port window, IR drop 0.336% (VDD, at a clock
buffer) and 0.285% (VSS) against 0.4%, utilization 64.57%, 2,404 cells
added, 713 removed and 2,469 resized. A run of the same layout before the
bench's closed-entry phase and without ``--record`` failed only the record
check, on the bench cycles (6,223 to 20,433) and the power (39.07 to
44.40 mW) of the new window.

The bank's inputs have not changed since that run. The whole sign-off of
the top's run r29, ``signoff run signoff/whelk_l1d_eco.toml -j 4 --record``
at commit fd6a562, took 2 h 12 min and ended::

    PASS  crossings    12 of 12 items passed, 502 s
    PASS  electrical   25 of 25 items passed, 1486 s
    PASS  slack        96 of 96 items passed, 1491 s
    PASS  ir           2 of 2 items passed, 1920 s
    PASS  mutants      2 of 2 items passed, 5734 s
    PASS  drc          3 of 3 items passed, 7828 s
    SIGNOFF PASS whelk_l1d_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +11.9 ps (``scan_in[9]`` into bank 1), hold +18.3 ps,
442.7 mW of which 355.2 mW the banks at 44.4 mW each, clock power 13.8 mW,
IR drop 1.79% at VDD (over bank 1) and 1.38% at VSS (over bank 2) against
2.0%, 99,275 placed cells of the top's own at 67.5% utilization, a clock-pin
slew of at most 44.4 ps at TT, port registers within 29.9 ps of their mean
arrival in the functional mode, and 30 of 30 mutants caught in the top's
draw. The top's sign-off times the banks through the views of the bank's
ECO, so its figures into and out of the banks are estimates. The whole
sign-off of r26 at commit d1c7bac had ended SIGNOFF PASS as well (setup
+13.6 ps, hold +17.9 ps, 442.4 mW), and that of r28 failed electrical
(section 6).

``make handoff`` built both levels' views from the build of run r29, and
its constraint check timed every hand-off SDC from the hand-off's own
files::

    PASS  whelk_bank func setup 15.6 ps hold 38.3 ps
    PASS  whelk_l1d func setup 17.9 ps hold 41.1 ps
    PASS  whelk_l1d capture setup 16.6 ps hold 41.1 ps
    PASS  whelk_l1d bist setup 17.9 ps hold 41.1 ps

``.ci/run`` in a fresh clone of commit fd6a562, with an empty HOME and its
own build folder, exited 0 in 1,365 s. It rebuilt release 1.1's bank (MD5
check passing), the bank's ECO and the top's layout with the same DEFs as
the working build (MD5 10919090 and 419676f1). A fresh clone of f619577
before it ran to its end with no failed step and rebuilt r28's DEF
(e5f394a7) the same way. ``make signoff`` from a clean checkout was not run
on release 1.3.
