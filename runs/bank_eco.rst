.. ---------------------------------------------------------------------------
.. bank_eco.rst  Functional ECO flow on the routed bank of release 1.1
.. ---------------------------------------------------------------------------

Functional ECO of the Bank
==========================

A functional ECO changes the routed bank of release 1.1 in place rather than
laying it out again. The RTL and the scripts of the release stay as they
are, so that make still rebuilds release 1.1. The patches of ``eco/`` are
applied to a copy of the sources (``make eco-source``), the copy is
synthesized as the release was, and the logic that the patch changes is
copied into the release's routed database, placed, repaired and routed
there. Every result goes to ``build/eco/bank`` under the names of
``build/bank``. The flow is in ``mk/eco_bank.mk``, ``flow/whelk_bank/eco.tcl``
with ``eco_edit.tcl``, ``scripts/eco_cut.py`` and ``scripts/eco_patch.py``,
and the tool recipes in ``tools/eco.mk`` and ``tools/eco_repair.tcl``.

1 Steps
-------

The make targets run the steps below in order. ``make eco-bank`` runs them
all, and ``make eco-bank-checks`` runs the checks of section 4.

=========================== ==========================================================
Target                      Step
=========================== ==========================================================
eco-bank-synth              Synthesis of the patched copy, with the script, constraints
                            and libraries of the release
eco-bank-points             Compare points that the patch changes (section 2)
eco-bank-patch              Cells and connections for the routed database, and the
                            patched netlist, which is compared with the new synthesis
eco-bank-layout             ECO session on ``6_final.odb`` of the release, written as
                            ``5_route.odb`` of the ECO's own flow folder
eco-bank-final              Final report, netlist, parasitics and GDS by the stock
                            flow's last steps
eco-bank-final-def          DEF, GDS and netlist under the bank's names, and the
                            frozen layout's exceptions for sign-off (``frozen.toml``)
eco-bank-lef                LEF abstract, which must equal the release's byte for byte
eco-bank-views              Timing views at SS, TT and FF, one corner a session, and
eco-bank-ocv-views          the same with the bank's derates
eco-bank-chain-view         Scan chain definitions traced from the database
=========================== ==========================================================

The ECO session (``eco.tcl``) takes these steps on the routed database:

1. Fill cells are removed, and the pins, masters and places of every net
   are recorded.
2. The patch adds the copied cells, drives each changed point from its new
   cone and removes the registers that the new netlist lacks. A removed
   register's successor in its scan chain takes its scan input. Every cell
   and net that the patch makes is named as the release's are, with its
   brackets escaped unless the name is a bus bit.
3. Dead cells are swept, from each net that lost a load back through every
   cell whose outputs drive nothing.
4. The new cells are placed by the global placer with every release cell
   locked, then legalized into free sites.
5. A new register takes the clock leaf net of the nearest release register,
   the nearest scan enable net with room for a load, and the place just
   ahead of that register in its scan chain. The chains must stay within 2%
   of each other.
6. Release cells are held (dont_touch and locked), and the flow repairs
   slew, capacitance, setup with 5 ps in hand at SS and hold with 10 ps in
   hand at FF, on the global routes, as the bank flow does after global
   routing.
7. Release cells on the paths still short of setup are freed for one more
   repair, which may size them but not move them. A cell that has grown
   into another release cell, a macro's halo or past the end of its row
   takes its release master again. The ECO's cells are then repaired again.
8. Release cells outside the clock tree whose outputs hold 60 ps of setup
   slack or more take smaller sizes of the same function and threshold, the
   largest saving first, until the cells, taps and macros come to 64.3% of
   the core. A smaller cell always fits where the larger one stood. The
   ECO's cells are then repaired once more, hold among them, because a
   smaller cell also speeds up its driver.
9. The late patch drives the points that are copied only for their leaves
   (section 2). Its cells start at the mean place of their neighbours and
   are legalized, and the ECO's cells are repaired once more on new global
   routes.
10. Nets whose pins, masters or places changed lose their wires, and the
    router routes them with the rest of the wiring in place. Fill cells are
    placed again.

2 Finding the change
--------------------

The change is found at the compare points of the two synthesized netlists:
each register's data input, each output port and each macro input pin. The
equivalence checker compares the release's synthesis with the new one,
registers paired by name, and lists every point that differs or stays
undecided. A point proved equal is left alone, so that its cone in the
routed database is not touched. Registers that only one netlist has are
cut to inputs of the same new name in both copies first, because the
comparison pairs every register. A new register is added whole, and a
removed one is taken out.

Where the routed cone of a changed register has the new cone's cells at
its top, and those cells drive nothing else, they stay: only the pins
whose nets differ are moved to new nets. A shared enable whose function
changed then takes one copy of its new logic, rather than one copy of each
register's multiplexer. Any other changed point, and each moved pin, takes
a copy of the new cone, back to registers, ports and macro outputs, and
stopped early at any net of the routed netlist that computes the same
function:

- by structure, where the two cones have the same cells and leaves (sizes,
  buffers and the order of like pins aside), or
- by function, where random patterns of the leaves give a candidate and a
  SAT solver proves the two cones equal or complementary (the latter
  through a new inverter).

A routed net that lies behind a pin the patch moves no longer computes
what it did in the release, so it is never matched. The pins to move are
planned first, for every point, and the tables of routed nets are built
again without the nets behind them before any cone is copied.

A point proved equal can still need its new cone. Where the cones of the
two syntheses read different registers, ports or macro outputs, they agree
only through a redundancy of one of them, and the sign-off's proof of the
result against the new synthesis has to find it again. Every such point is
copied as a changed point is, in the late patch of step 9.

The routed netlist is matched on its own cones, not on the names of the
release's synthesis, because the layout's repair rebuilds logic and may
keep a net's name for another function. The same edits on the routed
netlist give a patched netlist, which must equal the new synthesis at every
compare point but the scan outputs before the layout starts.

A proof whose two cones hold more than 1,000 gates is not tried, and the
net is copied. The copy may over-include in four ways, that limit among
them. A point that differs only in
states that the design never reaches is still changed, since the
comparison starts from free register values. A net of the new cone whose
function the routed netlist has only spread over several nets, or only
inside a larger cell, is copied. Logic shared between a changed cone and an
unchanged one is copied once for the changed cone, and the release's copy
stays for the other.

3 Trial runs
------------

The flow was run on two stand-in patches before the ECO's own patch was
written. Neither is in the repository. The first (A) lets a load issue
without the MSHR entry check. The second (B) replaces the replay wait by
a new register that holds a whole-line load one cycle when too few entries
are expected, so that the new synthesis adds one register and drops one.
The figures are listed below. Slacks are in ps, from the layout gate (worst
of the four modes) unless the sign-off is named.

============================================ ================= =================
Figure                                       A                 B
============================================ ================= =================
Changed compare points                       34                32
Registers added, removed                     0, 0              1, 1
Cells copied from the new netlist            163               178
Nets matched by structure, function,         32, 53, 14        25, 60, 20
complement
Solver calls                                 343               93
Cells added, removed (sign-off frozen)       461, 180          482, 184
Cells resized, moved                         0, 0              0, 0
Nets rerouted (sign-off frozen)              1,159             1,145
Utilization (floorplan check, 63.0 +- 1.5)   64.40%            64.40%
Setup, SS (release 44.3)                     17.9              37.7
Hold, FF (release 10.5)                      10.5              10.5
Setup and hold, sign-off slack check         +20.7, +9.6       not run
Router violations                            0                 0
LEF abstract                                 the release's     the release's
Equivalence with the patched RTL             equivalent        equivalent
============================================ ================= =================

A first version of the copy took every cone back to registers and ports
and reused nets by the names of the release's synthesis. On patch A it
copied 1,346 cells, and the equivalence check with the patched RTL failed
(a tag macro's chip enable differed after 137 cycles), because the routed
netlist had kept some of those names on nets of another function. Matched
by the routed netlist's own structure, the proof passed, but the layout
added 236 um2 of cells and missed the utilization band at 65.31%, and the
sign-off slack check read -18.1 ps (``req_valid`` to
``u_response_queue.used_q[0]``). The match by function fixed both.

4 The ECO's own patch
---------------------

The flow was then run on ``eco/rtl.patch`` in its third form, where a
whole-line load replays with fewer than four free entries and waits for
four. The new synthesis has 37,296 cells and 9,505 registers (release
36,568 and 9,499). The comparison found 856 changed points, 828 register
data inputs and 28 macro input pins. The patch adds seven registers
(``replay_list_q``, ``replay_need_q[1:0]``, the new ``replay_wait_q``,
``s1_way_q[1:0]`` and ``s3_tag_drop_q``) and takes out the old
``replay_wait_q``. The table below gives the figures of the first run that
passed the patch check and of the final run, whose repair sizes release
cells as steps 7 and 8 of section 1 describe and whose late patch takes the
two points of section 4.6. Slacks are in ps.

================================================ =================== ===================
Figure                                           First run           Final run
================================================ =================== ===================
Points kept in place, pins moved to new nets     772, 2,307          772, 2,307
Routed nets not matched (behind a moved pin)     785                 785
Cells copied from the new netlist                720                 725
Nets matched by structure, function, complement  179, 390, 96        180, 391, 96
Solver calls, cones over the limit               672, 612            673, 614
Cells added, removed (sign-off frozen)           1,809, 679          1,992, 694
Release cells resized, moved                     12, 0               2,581, 0
Nets rerouted (sign-off frozen)                  4,406               8,515
Utilization (floorplan check, 63.0 +- 1.5)       64.79%, fails       64.40%
Setup, SS, layout gate (release 44.3)            -12.7, fails        +5.8
Hold, FF, layout gate (release 10.5)             +10.5               +10.4
Setup and hold, sign-off slack check             -8.1 (5 ends), +9.6 +9.5, +9.8
Router violations, unrouted nets                 0, 0                0, 0
Scan chains, flip-flops a chain                  1,187 to 1,194      1,187 to 1,194
                                                 (0.59%)             (0.59%)
LEF abstract                                     the release's       the release's
Equivalence with the patched RTL                 equivalent          equivalent
================================================ =================== ===================

Sections 4.7 and 4.8 give two later changes of the ECO session and the
figures of the ECO of commit 505f1ea, which the sign-off signed off.

4.1 Patch check
~~~~~~~~~~~~~~~

On the third form the patch check first stopped on one point::

    differs s1_line_q[10]$_DFFE_PP_:data
    eco-bank-patch: the patched netlist differs from the new synthesis at the points above

The routed cone of ``s1_line_q[10]`` was kept in place. Its OA21 takes two
AO332 multiplexers of the input queue's entries, and the patch moved the
pins of the first of them (``_50377_``) to the new entries. The second
input of the OA21 was then matched, by the solver, to the output of that
same AO332 (``_23322_``), which in the release computes the function that
the new netlist wants there. The proof was sound for the release's netlist
but not for the patched one, so both inputs of the OA21 ended on the moved
multiplexer. The fix is the rule of section 2: the pins to move are
planned first, and the 785 routed nets behind them are left out of the
match tables. The patch check, which is unchanged, then found only the
scan outputs different, and the equivalence check with the patched RTL
passed.

4.2 Setup
~~~~~~~~~

Every end that missed in the first run starts at the input ``req_valid``
and ends at ``u_response_queue.used_q``, ``u_miss_queue.used_q`` or
``u_evict.credits_q``. After the release's port buffer and its inverter
pair (``rebuffer3996``, ``rebuffer5324``, both INVxp33), the paths run
through four buffers of the ECO's repair and some ten copied or rebuilt
cells (``eco1_38239``, ``eco1_63430``, ``eco1_63442`` and the AO332 and
AO33 multiplexers before the registers). Three changes closed them:

- Setup repair of the ECO's cells aims 5 ps beyond zero on the global
  routes, not 25. With 25 the repair ended at -26.8 ps by the estimate and
  -8.8 ps on the extracted wires, with 77 more cells. With 5 it ended at
  -10.0 ps by the estimate and +5.6 ps extracted.
- Release cells on the failing paths are sized in place (step 7), where
  they fit. On this patch four were kept and none had to be taken back.
- Release cells with slack to spare give area back (step 8, section 4.3).

The slack of the ends that missed is listed below, from the layout gate's
timing on the extracted wires at SS. The final run's column is that of its
first result (section 4.6), before the late patch.

============================================ ======= ========= =========
End (data input)                             Release First run Final run
============================================ ======= ========= =========
``u_response_queue.used_q[2]``               60.7    -12.7     11.6
``u_response_queue.used_q[3]``               68.7    -9.7      11.9
``u_miss_queue.used_q[1]``                   74.2    -7.0      6.4
``u_miss_queue.used_q[0]``                   74.2    -5.4      7.6
``u_evict.credits_q[2]``                     85.5    -9.6      20.0
============================================ ======= ========= =========

4.3 Area
~~~~~~~~

In the first run the cells were 6,643.5 um2, 56.5 um2 over the band's top
(64.5%, or 6,587.0 um2 of cells beside the taps and macros). The copies
(631 cells, 69.5 um2) were about the size of the dead cells removed (679
cells, 68.8 um2), and the excess came from the repair of the copies'
wires: 890 buffers (77.1 um2) and 152 rebuilt gates (16.0 um2). Most of
the buffers sit on nets that a copied cell or a small release driver
spreads across the bank. In the final run 2,585 release cells outside the
clock tree, nearly all buffers and inverters, took smaller sizes (87.5
um2 back), and the repair after it added 172 slew buffers and 47 wire
buffers (17.6 um2) for the smaller drivers. The late patch and its repair
add 0.7 um2. The cells end at 6,567.1 um2 and 64.40%, 27.3 um2 over the
release, against 64.26% in release 1.1.
The shrinking resizes many release cells and doubles the rerouted nets,
since a cell of another width has its pins elsewhere.

4.4 Steps tried and dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second repair on the extracted wires after detailed routing, with the
changed nets routed again, found no setup move on the extracted wires
(-13.5 ps there, 7 ends), and its hold repair read 2.0 ps at FF where the
gate reads 10.5 ps, and added 287 hold buffers. The power recovery of the
repair, with threshold swaps left out, changed no cell. Both were taken
out of the flow.

4.5 Earlier forms of the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first form of the patch (801 changed points, exact count of the
missing sectors in the replay decision) gave -131.5 ps in the gate,
-118.6 ps in the sign-off (711 ends) and 65.63%, with 1,485 copied cells.
Its worst ends lay behind the replay decision, which fanned out to all
608 accessed and PLRU bits. The third form keeps that decision as shallow
as release 1.1's, and the copy shrank to 720 cells.

4.6 Sign-off of the final run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the final run's first result (DEF MD5
``c280ee257d1510b6fe612c95c15ed00c``) failed three checks and could not run
two more::

    fail SS: 19 of 44666 loaded nets have no or partial parasitics (unrouted or open?): _03935_, _08669_, _17377_, ...
    error run: the parasitics do not fit the layout (net s1_way_q\[0\]$_DFFE_PP_ not found)
    error registers: 1 of 9505 registers' next states are undecided: s3_miss_slot_q[4]

Every net that the parasitics check named has a pin on a register that the
ECO added. The database holds the release's names as the netlist reader
gave them, with brackets escaped unless the name is a bus bit
(``u_mshr.line_q\[10\]\[0\]$_DFFE_PP_``), but the ECO session made its
registers and their output nets under the plain names of the patch
(``s1_way_q[1]$_DFFE_PP_``). The DEF then carried a bracket that reads as a
bus bit, and the extraction and the netlist named those cells in two ways.
The session now escapes the brackets of every cell and net that it makes
and keeps a bus bit's name as it is. Release cells are found as before,
since the database also looks a plain name up in its escaped form. The
frozen table's exceptions carry the escaped names, with the backslashes
doubled for TOML. On the old patch the change of names alone left the
repair's figures and the ECO's cell counts as they were.

The register ``s3_miss_slot_q[4]`` is not a changed point. On an
allocation it takes bit 4 of the lowest free request slot, which is set
only when the 16 lower slots are all in use, and the 12 MSHR entries never
hold so many. The new synthesis reads ``s2_whole_q`` in that cone, through
the new allocation condition, and the release's does not. The two agree
because that bit is 0 wherever the two conditions differ, which is a
counting argument over the entries' slot numbers that a SAT solver does not
settle by search. The sign-off's miter of that point alone (4,205 AND
gates) was still undecided after 2,000,000 conflicts in ABC's SAT
search, which took 325 s.

The patch now compares the leaves of each compare point's cone in the two
syntheses (section 2). Two unchanged points read other leaves and are
copied: ``s3_miss_slot_q[4]``, with 5 new cells, and
``u_miss_queue.u_queue.read_q[1]``, whose new cone also reads
``read_q[2]`` of the five-entry pointer and was proved equal to its own
routed data net, which it keeps. Written with the change, the five cells
moved the global placement of all the new cells. Three such runs, with two
orders of the patch, ended their first repair at -74.4 ps and -41.6 ps by
the estimate, against -32.0 ps without them, and the one that finished
read -32.7 ps by the estimate after its last repair, against -9.7 ps. The points are now
patched after the repair (step 9), and the ECO session's log gives the
same figures as the first result's up to that step.

Two of those runs stopped with ODB-0359 when the fit of steps 7 and 8 put
back a release cell that was already locked. The fit now unlocks such a
cell first and counts it in its message. None was found in the final
run.

The sign-off checks of the first result and of this one are compared
below, with the layout gate, the floorplan check's utilization and the
frozen check's cell counts. Hold is the sign-off's at FF, where it reads
+9.8 ps for both.

=========== ============================== ==============================
Check       First result (``c280ee25``)    This result (``3fb09a4d``)
=========== ============================== ==============================
frozen      pass (6 of 6)                  pass (6 of 6)
parasitics  fail, 19 nets at each corner   pass (3 of 3)
power       error, parasitics unread       pass (3 of 3), 39.07 mW
ir          error, parasitics unread       pass (2 of 2), 2.3 mV
equiv       error, 1 register undecided    pass (6 of 6)
slack       pass (72 of 72), +10.8 ps      pass (72 of 72), +9.5 ps
layout gate setup +6.4 ps, hold +10.5 ps   setup +5.8 ps, hold +10.4 ps
utilization 64.39%                         64.40%
cells       1,968 added, 679 removed       1,992 added, 694 removed
=========== ============================== ==============================

4.7 Boundary paths held in hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's whole sign-off with the views of DEF ``c280ee25`` missed setup by
1.8 ps into ``u_bank_2/scan_in[1]`` (``eco_1.rst``, Sign-off runs), because
the ECO's hold repair had put a buffer of 25.4 ps (``hold12337``) on the
bank's path from ``scan_in[1]`` to its first scan flip-flop. The repair
reads the wires as the global router estimates them, while release 1.1's
hold on that path was closed on extracted wires, so the repair saw less
than its 10 ps margin where the sign-off sees more. Commit 8bca3a8 holds the
release's nets on the bank's boundary paths (from an input port to the
first register or macro, and from the last one to an output port, 9,020
nets whose cells are all the release's) while hold repair runs
(``eco_hold_boundary`` in ``flow/whelk_bank/eco_edit.tcl``); commit d17187c
does the same in the layout tool's repair hook. A first run that held them
through setup repair as well left the bank's layout gate at -5.3 ps, on
paths from ``req_valid`` and ``cfg_enable`` into the ECO's registers that
setup repair had buffered near the ports; it was not kept.

The setup and hold arcs of the timing views at the first index of their
tables, in ps (SS with derates, from ``whelk_bank_SS_ocv.lib``; build of
commit 8bca3a8, ``make eco-bank``):

============== ========== =========== ============ ============
Pin            Arc        Release 1.1 ``c280ee25`` ``9027b721``
============== ========== =========== ============ ============
``scan_in[1]`` setup      47.5        74.0         48.0
``scan_in[1]`` hold       9.4         -13.8        8.9
``scan_in[2]`` setup      -20.8       17.6         -18.5
``scan_in[6]`` setup      -25.8       6.9          -14.4
``req_valid``  setup      191.1       254.4        255.4
``cfg_enable`` setup      191.8       248.4        248.9
``req_pc[2]``  setup      151.0       82.9         84.0
``rsp_op[1]``  clock to Q 349.9       365.2        359.6
============== ========== =========== ============ ============

The arcs of ``req_valid`` and ``cfg_enable`` grow with the ECO's logic on
those inputs (the entry check at issue), not with the repair; the top met
them with either ECO. The sign-off runs on DEF ``9027b721`` (MD5
``9027b72176ec553f2caa80beb36b69c8``):

================================== ====================================================
Run                                Result
================================== ====================================================
Layout gate (``eco-bank-checks``)  setup +4.5 ps, hold +10.5 ps, utilization 64.39%,
                                   chains 1,187 to 1,194, LEF the release's
Whole sign-off of the bank         SIGNOFF PASS, 29 passed, 18 min 32 s on 8 jobs:
(``--record``)                     setup +8.7 ps, hold +9.8 ps, 39.065 mW, 37,288
                                   cells synthesized; frozen: 1,968 added, 694
                                   removed, 2,600 resized, 0 moved, 8,525 nets rerouted
Top, ``--only slack``, with        96 of 97 items; setup +14.2 ps, hold +18.2 ps; the
these views                        one failure was the pending row of the earlier miss
================================== ====================================================

The ECO's frozen exceptions are the same 701 cells as before. Its report
ends::

    PASS  frozen       6 of 6 items passed, 105 s
    PASS  slack        72 of 72 items passed, 348 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS whelk_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

4.8 Clock leaf 60
~~~~~~~~~~~~~~~~~

The project's clock check of the bank (``make eco-timing-checks-bank``)
failed on DEF ``9027b721``: skew with derates 41.4 ps at SS against the
bank's 40 ps share of the clock budget (release 1.1: 39.0 ps). The latest
registers were those of ``clknet_leaf_60``, 188.1 ps against 186.0 ps in
release 1.1. That leaf clocks two groups of MSHR registers, eleven beside
its buffer and eleven 20 to 24 um west of it, and in release 1.1 already
the western eleven were the bank's latest registers, 8 ps after any other
clock pin. No
sink of the leaf changed in the ECO, but the ECO's wires beside its route
raised its extracted load from 14.6 to 18.5 fF, and the buffer's delay and
the wire's with it. The runs below were each an ECO session from the
patch on, on commit d17187c and its successors, in a build folder of its
own:

================================================== ========== ========== ==========
Run                                                Skew, SS   Skew, FF   Util.
================================================== ========== ========== ==========
New registers on the leaf of the nearest flip-flop 41.4 ps    37.7 ps    64.39%
New registers on the leaf with the earliest latest 41.4 ps    36.6 ps    not read
sink among the 16 nearest flip-flops
The same, leaf 60's buffer sized up to BUFx16f     45.1 ps    40.9 ps    not read
(net routed anew)
The same, leaf 60's far registers (more than 15 um 30.7 ps    26.7 ps    64.43%
from its buffer) moved to the leaf of the nearest
flip-flop on another leaf, shrink goal 64.2%
================================================== ========== ========== ==========

The last is the ECO of commit 505f1ea. The eleven registers move to
``clknet_leaf_59`` (ten) and ``clknet_leaf_62`` (one). In the routed ECO
before the move they kept at least 57 ps of setup and 56 ps of hold slack
at their data inputs, and the paths they launch at least 50 ps of setup and
31 ps of hold, against the 9 to 12 ps by which their clock moves. With the
shrink goal at 64.3% the same ECO ended at 64.5% and failed the floorplan
band. The frozen check's exceptions gain the eleven registers (712 cells).
Figures of the ECO of commit 505f1ea (DEF ``859e8bd4``, MD5
``859e8bd48b9cf5c0f37f4ac598fe496d``), against release 1.1:

============================================= ============= =============
Figure                                        Release 1.1   ECO
============================================= ============= =============
Layout gate, setup (SS) and hold (FF)         +44.3, +10.5  +23.3, +10.5
Bank clock skew with derates, SS and FF       39.0, 35.0    30.7, 26.7
Latest register, SS                           186.0 ps      177.7 ps (a
                                                            data macro)
View, setup at ``scan_in[1]`` (SS)            47.5 ps       47.8 ps
View, setup at ``scan_in[6]`` (SS)            -25.8 ps      -18.9 ps
View, setup at ``req_valid`` (SS)             191.1 ps      236.6 ps
View, longest clock tree path (SS)            162.1 ps      154.0 ps
Top, sign-off slack check with these views    +14.2, +18.2  +14.2, +18.2
Utilization (floorplan check)                 64.3%         64.43%
============================================= ============= =============

The top's figures with these views come from ``signoff run
signoff/whelk_l1d_eco.toml --only slack`` with the bank's views given by
``-D bank_lef=...``, ``-D bank_gds=...`` and ``-D bank_lib=...`` (96 of 96
items, 10 min 41 s); release 1.1's are from its sign-off run
(``signoff_1_1.rst``). With the
same views, the project's flat timing across the hierarchy (``make
eco-timing-checks``) read +5.1 ps setup at SS, worst on the top's own path
from ``l2_fill_data[17]`` into the fill router, and +10.5 ps hold at FF,
with every bank's skew 30.7 ps at SS and 26.7 ps at FF and the whole
hierarchy's 75.3 ps and 67.5 ps; the top's layout gate read +4.8 ps setup
and +18.2 ps hold.

The picture is the ECO's bank as placed, with the 2,051 cells that the ECO
added highlighted (DEF 859e8bd4 of commit 505f1ea, drawn by ``make
eco-bank-picture``, which writes ``doc/figures/whelk_bank_eco.png``). The
new cells gather in the channels between the data macros, above the tag
macros and in the north-east corner.

.. image:: ../doc/figures/whelk_bank_eco.png
   :width: 480

5 Checks
--------

Each check below ran on the trial results of section 3 and on the
ECO's own patch of section 4.

====================================== ===============================================
Check                                  Target or command
====================================== ===============================================
Patched netlist against new synthesis  ``eco-bank-patch``, fails on any point but the
                                       scan outputs
Layout gate (router report, wires,     ``eco-bank-gate``
slack in four modes at SS and FF)
Equivalence with the patched RTL       ``eco-bank-equiv``
Scan chains and scan enable tree       ``eco-bank-check-scan``
Floorplan, pins and utilization band   ``eco-bank-check-floorplan``
Frozen layout                          ``signoff run signoff/whelk_bank_eco.toml
                                       --only frozen``
Slack                                  ``signoff run signoff/whelk_bank_eco.toml
                                       --only slack``
Sign-off checks of section 4.6         ``signoff run signoff/whelk_bank_eco.toml
                                       --only frozen,parasitics,power,ir,equiv,slack``
                                       (final run only)
====================================== ===============================================

The patched-netlist check was seen to fail on a bad input: with a solver
that proves every candidate, patch A's netlist differed from the new
synthesis at 33 points and ``eco-bank-patch`` stopped.

The run times of the final run's first result on 8 threads, from a clean
build folder, are listed below. The machine's load was near 4 during the
run.

========================================= ==========
Step                                      Time
========================================= ==========
Patched sources and synthesis             5 s
Compare points                            29 s
Patch (cones, matches and proofs)         2 min 58 s
Patch check against the new synthesis     26 s
ECO session (``eco.tcl``)                 1 min 53 s
Final steps, views, LEF, chain view       45 s
``make eco-bank`` in all                  6 min 36 s
Layout gate, equivalence, scan and        1 min 8 s
floorplan checks (``eco-bank-checks``)
Sign-off frozen check                     1 min 8 s
Sign-off slack check                      5 min 9 s
========================================= ==========

Two more runs of ``make eco-bank`` after changes of comments in the ECO
scripts gave the same DEF, netlist and patch, byte for byte, in 2 min 24 s
and 2 min 42 s from the layout on. With the late patch, ``make eco-bank
eco-bank-checks`` took 3 min 16 s from the layout on, with the machine's
load near 9, and the sign-off run of section 4.6 took 10 min 51 s on 4 jobs.

Not run on the result of section 4.6: the views' comparison with the
release's, and any sign-off check other than frozen, parasitics, power, ir,
equiv and slack. On the result of section 4.7 the arcs above were compared
and the whole sign-off was run; the comparison covers the listed pins only,
at the first index of each table. The leaf compare that
chooses the late patch's points found two points here, but it only
shortens proofs. A hard point that it misses still passes the patch check
and the equivalence with the patched RTL, and can be left undecided only by
the sign-off's equivalence with the new synthesis. The shrinking of release cells reads
setup slack only, not their slew and load limits, so the repair after it
buys back some of the area with buffers.
