.. ---------------------------------------------------------------------------
.. integration.rst  Integration notes of Whelk-L1D
.. ---------------------------------------------------------------------------

=============================
Whelk-L1D Integration Notes
=============================

Whelk-L1D is the 128 KB sectored L1 data cache of one GPU compute unit, built
in ASAP7 for 1.1 GHz at the slow corner. It is delivered as one hard block,
``whelk_l1d``, which contains eight hardened bank partitions (``whelk_bank``)
and the top logic between them. The block meets the load-store unit on its
north edge, the L2 on its east edge, and the fabric, the TAP host and the
tester on its south edge. Its core clock enters at the southwest corner.

The hand-off (``make handoff``) holds the top's GDS, routed netlist and
database, parasitics, LEF abstract, Liberty views at SS, TT and FF (plain
and with the derates of on-chip variation, section 3), a
stand-alone SDC of each sign-off mode, the scan chain definitions and the
TAP register map.

The figures below are from the sign-off run of release 1.1 (commit
e2d5407, ``runs/signoff_1_1.rst``): the routed top of run r19 and the
bank of run r8, with the RTL frozen at commit 39e9445. In that run the bank
ended SIGNOFF PASS and the top passed every check but crossings, whose list
named the last flip-flop of scan chain 47 of the former placement
(corrected in commit df8da19, whose whole sign-off of the top on the same
layout ended SIGNOFF PASS); the hand-off held the views with the derates
of on-chip variation (section 3).


1 Placement, Outline and Pins
=============================

1.1 Outline and orientation
---------------------------

The block is placed in its own orientation (R0), north edge up. Its pin
sides and its clock entry are laid out for that orientation, and these notes
assume it. Its outline is listed below.

========================= =====================================================
Item                      Value
========================= =====================================================
Die                       722.304 x 362.880 um (0.262 mm2), origin at the
                          southwest corner
Core                      721.224 x 361.800 um from (0.540, 0.540) um
Placement step            1.728 um, a whole number of tracks on M1 to M7, the
                          die being 418 x 210 steps
Banks                     two rows of four, each 169.344 x 119.232 um, in
                          columns 179.712 um apart from x = 6.912 um
North row                 banks 0 to 3 at y = 233.280 um, unmirrored
South row                 banks 4 to 7 at y = 6.912 um, mirrored about the
                          x axis so that both rows face the spine
Spine                     y = 126.144 to 233.280 um, between the bank rows
========================= =====================================================

The pins on M4 and M5 stand on the block's tracks, 48 nm apart from 12 nm
off its origin, so an origin on the 1.728 um step keeps them on a chip track
grid of the same offset.

1.2 Layers
----------

The block uses every metal layer of the kit up to M9, as listed below. It
leaves no tracks over itself for the chip, so chip nets must be routed around
it.

====== ================================================================
Layer  Use in the block
====== ================================================================
M1     cell rails, no signal routing
M2     cell rails, signal routing
M3     signal routing
M4     signal routing, clock tree, pins of the east edge
M5     signal routing, clock tree, supply straps in the spine and
       channels, pins of the north and south edges
M6     signal routing, clock tree, supply straps in the spine and
       channels, the banks' supply pins
M7     signal routing, clock tree, supply straps over the whole die
M8     supply mesh over the whole die
M9     supply mesh over the whole die, under the bumps
====== ================================================================

1.3 Pins
--------

Every signal pin is on the die edge. The load-store ports stand on the north
edge over banks 1 and 2, port 0 first, each with its request then its
response, spread evenly over the span. The L2 ports stand on the east edge
beside the spine, next to the miss bus head and the fill queue. The scan
ports of chain 8b+k stand on the south edge under bank column b mod 4, so
each column carries the chains of its north and its south bank. The AHB-Lite,
TAP, scan enable, reset, ``hclk`` and ``tck`` pins stand within 40 um of the
middle of the south edge, and ``clk`` stands alone at the southwest corner.
The pins of the north edge and ``clk`` are 0.024 x 0.384 um, the other pins
of the south edge 0.024 x 0.084 um and those of the east edge
0.084 x 0.024 um. The block has no supply pins at its edge (section 4).

The tables below are generated from the routed DEF of run r19 (the same
table as for run r17) by
``scripts/pin_table.py`` (``make integration-pins``). The meaning of each port
is given in the Whelk-L1D Interface Specification, section "Ports of
whelk_l1d".

.. include:: integration_pins.rst


2 Clock Entry
=============

``clk`` enters on M5 at x = 1.980 um of the south edge, at the southwest
corner, where the unit's clock spine reaches the block. A trunk runs from a
buffer at the port along the south channel and up the channel between banks
5 and 6 to the centre of the spine, which drives the four bank columns
through matched taps, each column tap driving the clock pins of its two
banks. The top's registers hang on their bank's branch or their column's
region (Whelk-L1D Specification, section "Clock insertion and skew"). ``hclk`` and ``tck`` enter on the south
edge and are asynchronous to ``clk`` and to each other.

The insertion delay from the ``clk`` pin to every register and macro clock
pin of the block (92,397 sinks, the banks' own trees included) is listed
below, from the flat clock check on the routed hierarchy of the release run
(``make timing-checks``). Skew is the late arrival at one sink less the early
arrival at another, less the derate spread on the clock path they share. The
specification's limits are 650 ps of insertion and 120 ps of skew.

======== ============== ============== ============== ============
Corner   Earliest (ps)  Mean (ps)      Latest (ps)    Skew (ps)
======== ============== ============== ============== ============
SS       450.8          497.2          554.6          75.3
FF       310.9          349.5          399.8          67.5
======== ============== ============== ============== ============

The unit's clock spine balances against these arrivals. The port budgets of
section 3 count from the mean clock arrival at the block's registers, so a
register of the unit that exchanges data with the block should see its clock
about the mean insertion delay after the ``clk`` pin. The block's own
registers that sit on port paths are listed below with their mean arrival,
as the sign-off's clock check of the release run measured it in the
functional mode.

======== =============== =============== ==============================
Clock    Mean, SS (ps)   Mean, FF (ps)   Port registers
======== =============== =============== ==============================
clk      501.0           353.6           4,561, within 28.3 ps (SS) and
                                         31.7 ps (FF) of the mean
hclk     141.2           87.3            69
tck      277.0           191.9           10
======== =============== =============== ==============================

The highest slew in the ``clk`` tree is 144.4 ps at SS, against the Liberty
limit of each pin, and the highest at a clock pin 51.0 ps at TT, against
the sign-off's 60 ps. The constraints assume that a BUFx2_ASAP7_75t_R drives
each clock pin, as it drives every other input.


3 Port Budgets
==============

The budgets below are the chip's share of the period at each port. An input
must arrive at its pin at most that long after the clock edge, and an output
is due at the chip's register that long before the next edge. Both are
counted from the mean clock arrival at the block's registers (section 2), at
every corner. The minimum delay is 0 ps at every pin, so inputs may change
at the clock edge and outputs change no earlier than the edge. The budgets
are those of the constraints by mode and interface (``sdc/whelk_l1d``) and of
the specification's port limits.

========================== ======= ================= ============ ============
Ports                      Clock   Modes             Input (ps)   Output (ps)
========================== ======= ================= ============ ============
``ls0_*``, ``ls1_*``       clk     func, capture,    363.6 (40%)  363.6 (40%)
                                   bist
``l2_*``                   clk     func, capture,    454.5 (50%)  454.5 (50%)
                                   bist
``rst_n``                  clk     func, capture,    454.5 (50%)
                                   bist
``ahb_*``                  hclk    func, bist        1,125 (45%)  1,125 (45%)
``hresetn``                hclk    func, bist        1,250 (50%)
``ahb_*``, ``hresetn``     clk     capture           454.5 (50%)  454.5 (50%)
``scan_in``, ``scan_en``,  clk     shift             5,000 (50%)  5,000 (50%)
``scan_out``
``scan_in``, ``scan_en``,  clk     func, capture,    454.5 (50%)  454.5 (50%)
``scan_out``                       bist
``tap_tms``, ``tap_tdi``   tck     every mode        10,000 (50%)
``tap_tdo``                tck     every mode                     10,000 (50%)
========================== ======= ================= ============ ============

In shift mode ``clk`` runs at 10 ns, and every port on it is held to half of
that period (5,000 ps), the load-store, L2 and AHB ports and both resets
included. ``tap_tdo`` changes on the falling edge of ``tck``, and its budget
counts from that edge.
``trst_n`` is asynchronous and has no budget at an edge. Its release must
reach every TAP flip-flop within 10 ns, and ``tap_tms`` must be high while it
rises (section 5). ``hclk`` is idle in capture and shift and is then timed as
a data input at half the ``clk`` period.

Every input is driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF.
Each port that switches, the clock pins aside, has one buffer of its own at
the pin inside the block, so the chip sees one buffer input or output a pin.
The clocks carry an uncertainty of 27 ps for setup and 8 ps for hold. Cells
and nets are derated by 5% early and late, and the bank's memory macros,
whose views are typical only, by 10%.

``clk``, ``hclk`` and ``tck`` are asynchronous, and every path between them
is bounded inside the block with its own synchronizer or handshake. The chip
needs no timing between the three clocks at the block's pins.

The hand-off holds two Liberty views of the block at each corner, listed
below. Both hold the arcs of every mode, because ``test_mode``, ``scan_en``
and ``bist_active`` are left free when they are written.

=============================== ==================================================
View                            Use
=============================== ==================================================
``whelk_l1d_<corner>_ocv.lib``  Timing with the unit's own on-chip variation of
                                5% early and late on cells and nets. Its setup
                                and hold arcs hold the block's share of that
                                derate, and its delay arcs take the unit's.
``whelk_l1d_<corner>.lib``      Timing without derates. With a derate, its inputs
                                read up to 42 ps optimistic at SS.
=============================== ==================================================

A cell derate scales a view's delay arcs but leaves its setup and hold
arcs as they are, while in the routed block it acts on the data path and the
clock tree apart. The on-chip-variation view was therefore written with the
derates applied, which changes its setup and hold arcs alone. Timed with
the unit's 5% derate, it agrees with the routed block within 5.1 ps on the
40 ports compared, and is never more than 0.1 ps optimistic
(``runs/top_views.rst``, run r17; the comparison was not repeated on the
layout of run r19). A unit that derates by
another amount should use the plain view with its own margin at the inputs.


4 Power Hookup
==============

4.1 Bumps and straps
--------------------

The block takes its supply from C4 bumps over its own M9 straps. The bumps
and their pads are not part of the block's layout, so the chip places them at
the sites listed below.

====================== ========================================================
Item                   Value
====================== ========================================================
Sites                  91, 13 columns by 7 rows, on a 50 um grid centred on
                       the die
First and last site    (47.328, 31.440) and (647.328, 331.440) um
Nets                   VDD and VSS alternate in a checkerboard, VDD at the
                       first site and wherever column plus row is even
                       (46 VDD and 45 VSS)
Pad                    16 um square, over two or three M9 straps of its net
====================== ========================================================

The upper straps of the block's grid are listed below. M8 and M9 cover the
whole die, and M7 feeds the banks, whose supply pins are on M6, wherever it
crosses them.

====== ========== ======== ============== =====================================
Layer  Direction  Width    Pitch per net  Positions
====== ========== ======== ============== =====================================
M9     vertical   1.9 um   6.0 um         VDD at x = 4.378 + 6k um, VSS at
                                          x = 7.378 + 6k um, 115 of each
M8     horizontal 1.9 um   6.0 um         VDD at y = 5.540 + 6k um, VSS at
                                          y = 2.540 + 6k um, 60 of each
M7     vertical   0.544 um 10.8 um        VSS 5.4 um west of each VDD strap
====== ========== ======== ============== =====================================

The spine and the channels also carry M5 and M6 straps of each net every
5.4 um and the cell rails on M1 and M2.

4.2 Power and drop
------------------

The sign-off's power check of the release run reads 394.8 mW at the typical
corner in the steady window of the testbench's workload run, a sustained hit
stream on both ports, half of it full-sector stores. Of that, the eight
banks take 38.97 mW each from their own run and the top's own cells
83.0 mW.

The static drop of each level is listed below. Each was analysed with ideal
supplies at points spread over each bump's pad (520 VDD and 520 VSS points at
the top) and at the workload's power. The drop from the chip's supply to the
bumps is not in these figures.

================ ============ ================== ================== ==========
Level            Share        VDD                VSS                Run
================ ============ ================== ================== ==========
Top              2.0%         1.58% (11.1 mV)    1.22% (8.57 mV)    top r19
Bank             0.4%         0.33% (2.29 mV)    0.30% (2.08 mV)    bank r8
Sum              2.4%         1.91%              1.52%
================ ============ ================== ================== ==========

The specification's limit is 3% per rail at 1.25 times the workload's power,
which is 2.4% at that power, and it shares all of it between the two levels
(Whelk-L1D Specification, section "IR drop"). The share leaves no part of the
limit to the chip. The measured drops leave 0.49% of VDD and 0.88% of VSS of
it unused at the workload's power (0.61% and 1.10% at 1.25 times that
power). That margin rests on the macro power estimates of section 7.


5 Resets
========

The three resets are active low and assert asynchronously. Their minimum
lengths are listed below. The reasons for them are given in the Whelk-L1D
Specification, section "Resets".

=========== ====== ========================= ===================================
Reset       Domain Minimum length            Release
=========== ====== ========================= ===================================
``rst_n``   clk    8 ``clk`` cycles and 3    timed to ``clk`` within its port
                   ``hclk`` cycles, with     budget (section 3)
                   both clocks running
``hresetn`` hclk   4 ``hclk`` cycles and 4   synchronous to ``hclk``, as
                   ``clk`` cycles, with      AHB-Lite releases it
                   both clocks running
``trst_n``  tck    1 ``tck`` cycle, no       asynchronous, with ``tap_tms``
                   clock needed              held high while it rises
=========== ====== ========================= ===================================

When the resets are asserted together, they may be released in any order.
The core leaves reset only when its own sequence is complete. Its reset
synchronizer releases, every bank clears its tag words (32 cycles), and the
first configuration transfer from the AHB side arrives, which cannot start
before ``hresetn`` has also ended. ``l2_link_up`` rises after the tag clear,
changing to 1 at the 36th rising edge of ``clk`` after ``rst_n`` is
released, so the L2 first samples it high at the 37th, and
``ls*_req_ready`` rises once the first configuration transfer has arrived.
While the logic behind a port is in reset the port accepts nothing. The
load-store unit and the L2 port's partner must be reset with ``rst_n``, and
the AHB master with ``hresetn`` (Whelk-L1D Interface Specification, section
"Resets in mid-transfer").

The L2 link follows these rules, given in full in the Whelk-L1D Interface
Specification, sections "Link-up", "Miss credits" and "Fills and fill
credits":

* While ``l2_link_up`` is low the cache sends no miss message and no fill
  credit, and the L2 must send no miss credit and no fill.
* The cache's miss credit count is zero when the link comes up. The L2
  returns at most one credit a cycle on ``l2_miss_credit``, every miss
  message costs one, and the L2 must never have more than 255 outstanding.
* After link-up the cache returns 8 fill credits, one a cycle, and then one
  for each fill that leaves its fill queue. The L2 sends a fill only with a
  credit, and fills never wait for miss credits.
* ``l2_link_up`` falls with ``rst_n``. Every read in flight, its fills and
  every credit are then lost, and the L2 starts again from zero credits.


6 Test
======

6.1 Scan chains
---------------

The block has 64 scan chains. Chain 8b+k starts at ``scan_in[8b+k]``, runs
through chain k of bank b, passes a lockup latch at the bank's edge and ends
through top flip-flops near that bank at ``scan_out[8b+k]``. The chains of
run r19 are listed below. The hand-off holds their definitions in shift
order with the lockup latches marked (``whelk_l1d_scan_chains.txt``).

=============================== =============================================
Item                            Value
=============================== =============================================
Chains                          64, 92,464 flip-flops in all
Length                          1,444 to 1,446 flip-flops
Bank part                       1,187 or 1,188 flip-flops in each chain of a
                                bank
Lockup latches                  one a chain, and a second on chain 47 where
                                it passes to the fabric clock domain
Inverting chains                30, whose ``scan_out`` holds the complement
                                of the bit shifted in (listed per chain)
Shift                           ``clk`` at up to 100 MHz, 14.5 us a load
Capture                         ``clk`` at speed (909 ps), ``scan_en`` low
=============================== =============================================

``scan_en`` acts only while ``test_mode`` is 1, and every memory macro is
disabled while it is high, so a shift leaves the macros' words unchanged. In
test mode the fabric flip-flops run from ``clk`` through the test clock mux,
and the reset synchronizers of ``clk`` and ``hclk`` are held inactive. The
TAP keeps running on ``tck`` and is not scanned.

6.2 Test mode
-------------

``test_mode`` is the one bit of the TAP's SCAN_SETUP register (instruction
4'b1001). It is set by loading SCAN_SETUP and updating it with bit 0 at 1,
and it is cleared by an update with 0, by Test-Logic-Reset and by
``trst_n``, so the TAP must not pass through Test-Logic-Reset during a test.

The test clock mux is not glitch-free. It switches the fabric flip-flops
between ``hclk`` and ``clk`` as ``test_mode`` changes, and the switch can cut
a clock pulse short. ``test_mode`` must therefore change only while ``rst_n``
and ``hresetn`` are both asserted. After ``test_mode`` falls, both must stay
asserted for at least their minimum lengths (``rst_n`` 8 ``clk`` and 3
``hclk`` cycles, ``hresetn`` 4 ``hclk`` and 4 ``clk`` cycles) with ``clk`` and
``hclk`` running, so that every flip-flop behind the mux is reset after the
switch. A scan test therefore goes as follows:

#. Assert ``rst_n`` and ``hresetn``.
#. Load SCAN_SETUP through the TAP and update it with 1.
#. Release both resets, and hold ``hresetn`` high for the rest of the test.
#. Shift and capture as in section 6.1. ``hclk`` is not used and may stop.
#. Assert ``rst_n`` and ``hresetn`` again, then clear ``test_mode``.
#. With ``clk`` and ``hclk`` running, keep ``rst_n`` asserted for at least 8
   ``clk`` cycles and 3 ``hclk`` cycles and ``hresetn`` for at least 4
   ``hclk`` cycles and 4 ``clk`` cycles after ``test_mode`` has fallen, then
   release them as in section 5.

The netlist scan simulation shifts every chain of the routed top, and the
capture simulation runs at the bank. The shift simulation sets
``test_mode`` after it has released the resets, and no simulation clears
``test_mode`` again, so neither part of the rule is exercised. It rests on
the reasoning above.

6.3 Memory BIST
---------------

The BIST controller tests all 64 memory macros at once with March C- at
1.1 GHz, in functional mode (``test_mode`` 0) with ``rst_n`` released. It is
run through the TAP's BIST register (instruction 4'b1000, 579 bits), whose
layout is given in the Whelk-L1D Interface Specification, section "BIST
register". A run goes as follows:

#. Load BIST into the instruction register, then shift and update the data
   register with bit 0 (run) at 1.
#. The load-store ports stop taking requests. The run waits until the whole
   cache has been idle for 16 cycles, so the L2 must answer every
   outstanding read and return the miss credits that the queued messages
   need. It must send no fill during the run.
#. Capture and shift the register until bit 1 (done) reads 1, shifting bit 0
   as 1 each time. The March takes 2,560 cycles (2.3 us) besides the
   hand-over and the banks' clear, and one scan of the register at 20 ns
   takes 11.6 us.
#. Read the results and update with bit 0 at 0 before the next run.

Bit 2 is the OR of all fail flags. Macro i, numbered 8 x bank + m with m 0
to 3 for the tag macros of ways 0 to 3 and 4 to 7 for data macros 0 to 3,
has its fail flag at bit 3 + i and its first failing word address at bits
67 + 8i to 74 + 8i. A tag macro's address is below 32. The results are
meaningful only while done is 1. Clearing bit 0 or asserting ``trst_n``
before done aborts the run, and done then stays 0. After a run every bank is
empty and the predictor and the registers are unchanged. The hand-off's TAP
register map (``whelk_l1d_tap.csv``) lists every field.


7 Figures That Rest on Estimates
================================

The figures listed below rest on estimates rather than on measured views of
the memories.

============================== ================================================
Figure                         Estimate it rests on
============================== ================================================
Every timing path through a    the kit's memory views, which are typical only
memory macro, the bank's tag   and are derated by 10% at every corner
stage among them
Memory power                   3.5 mW for each of the 32 fakeram_256x128 and
                               0.8 mW for each of the 32 fakeram_32x46, the
                               requirements' figures (137.6 mW in all), in
                               place of the kit's placeholder power
Workload power, 394.8 mW       the memory power above, which is 35% of it,
                               and activity from a simulation without cell
                               delays, which leaves glitch power out
Static drop (section 4)        the workload power above
Configuration crossing         about 27 ns a transfer (Whelk-L1D
latency                        Specification, section "AHB Slave and
                               Configuration Crossing")
============================== ================================================
