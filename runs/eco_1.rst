.. ---------------------------------------------------------------------------
.. eco_1.rst  Functional ECO 1 on release 1.1
.. ---------------------------------------------------------------------------

=========================================
Functional ECO 1: Issue, Replay and Fills
=========================================

.. sectnum::
   :suffix: .

Release 1.1 left three faults that its own records named: whole-line misses
reached only 83.3 to 89.6% of their bound, a whole-line load that would hit
waited at issue while fewer than four MSHR entries were expected free, and a
whole-line load right behind another could be cut to one sector. Functional
ECO 1 changes the bank's rules for these, as patches in ``eco/`` to a copy
of the frozen RTL and testbench, and as a script on the routed bank of
release 1.1. The specification's section Functional ECO 1 states the rules;
this record gives the runs that chose them.

Rules tried
===========

Every design was run through ``make eco-miss-streams`` (the miss streams on
the patched copy) and the bench's twelve runs. The designs and their
figures are listed below, with the shares of the MSHR bound of the three
whole-line streams (bank 0 at L = 30, bank 7 at L = 30, bank 0 at L = 50) and
of the sector stream with lines absent at bank 0, L = 30, which the tag
port limits.

===================================================== ================== ======== ===================
Design                                                Whole-line shares  Sector   Bench
===================================================== ================== ======== ===================
Release 1.1                                           85.5, 83.3, 89.6   100%     12 of 12
No entry check at issue, fills of a line moving on    88.7, 87.0, 91.8   93.0%    11 of 12 (ordering)
without a tag read
The same, the wait also counting the cancelled load   77.0, 74.1, 82.7   94.1%    not run
The first, fills ahead of requests while no entry is  88.7, 87.0, 91.8   92.8%    not run
free
The same, with a replayed load ahead of the fills     88.7, 87.0, 91.8   92.8%    not run
Check at issue for one entry, fills moving on         88.7, 87.0, 91.8   100%     12 of 12
Check at issue for one entry, a line's fills with     92.2, 90.9, 94.4   100%     12 of 12
one tag write (release 1.2)
===================================================== ================== ======== ===================

Without a check at issue, a load issues into full MSHRs, replays and
cancels the request behind it, and those slots were missing from the fills
(111 replays against 245 fills in the window of the present-line stream at
bank 0). Every such design lost sector bandwidth, and the first failed the
bench's ordering run (``miss bandwidth of bank 0 alone 7.84 B a cycle,
below 95% of 12 x 32 B per 46 cycles (8.35)``). The check was kept for one
entry, so that the target that no hit waits for it is missed (below).

With the fills of a line moving on without a read, the load that replayed
for want of entries still waited in S1 through the last two fills' tag
writes, and each entry was held R + 1.5 and idle 4.5 cycles, R / (R + 6).
Dropping the tag write of a fill whose line's next fill follows it into S2
leaves the macros free, the load reads in the cycle after the last fill,
and each entry is idle 2.5 cycles, which reaches the limit R / (R + 4) that
the specification derives for any design fetching a line as four sector
entries.

The patch then took two more forms for the layout ECO. In its first form
the drop changed the forwarding's select, which changed the function of the
whole tag compare and every register after it (801 changed points and 2,195
copied cells, setup -159.8 ps in the layout gate). In the second the drop
acts only on the macros' write and the S1 hold, and the forwarding keeps
its function (1,054 copied cells, -100.4 ps). In the third a whole-line
load counts as four entries in S2, whatever its missing sectors, so that
the replay decision is as shallow as release 1.1's: with ideal wires the
slack to ``s1_valid_q`` is 205.4 ps against 130.7 ps with the exact count
(release 1.1: 209.2 ps). The replay reaches every accessed-mask and PLRU
bit through the access update. The three forms give the same miss-stream
figures.

Targets
=======

The targets of the ECO and the results on the third form are listed below
(``make eco-miss-targets``, ``make eco-hit-through``, ``make eco-tb``, the
sign-off's bench).

======================================= ================ ================================== ============
Target                                  Limit            Release 1.2 (release 1.1)          Result
======================================= ================ ================================== ============
Whole-line misses, share of the bound   >= 95%           92.2, 90.9, 94.4% (85.5, 83.3,     missed,
                                                         89.6%)                             pending
Sector misses, share of the bound       release 1.1's    equal in all 14 rows               met
Cut whole-line loads, from the start    none             0 (2 in each whole-line stream)    met
Hits held by the entry check            none             30 of 90 hits, one cycle each, at  missed,
                                                         bank 0, L = 30 (81 of 81, 972      pending
                                                         cycles)
Hit sectors a cycle, workload           2.000            2.000                              met
Isolated load hit                       10 cycles        10 cycles                          met
One bank's miss bandwidth, L = 30       8.00 B a cycle   8.00                               met
Two banks on the shared fill queue      8.00 B a cycle   8.00 (project's simulator), 7.97   see text
                                                         (sign-off's)
======================================= ================ ================================== ============

The whole-line target cannot be met by any design that fetches a line as
four sector entries, since the L2 returns a line one sector a cycle and
entries free at most one a cycle. Three designs were run against it (the
table above), and the release reaches the limit. The hit target conflicts
with the sector bandwidth as shown above; four designs without the check
were run. Both stay in ``signoff/pending``. In the sign-off's simulator the
shared miss bandwidth of the ordering run reads 7.97 B a cycle, above the
bench's limit of 7.60 B, where the project's simulator reads 8.00. The cause
was not traced.

Verification
============

The bench's twelve runs pass on the patched RTL in both simulators, with a
checker of the new rules bound into every bank (``make eco-tb``: no cut
whole-line load, at most one replay for want of entries, a load held at
issue only while no entry is expected free, every dropped tag write taken on
by an install fill of its set and way). The testbench patch adds to the
ordering run a phase of line fills, set fills and fills behind a store that
checks hit latencies and L2 reads after a line's fills pass with dropped
writes, because a lost sector-valid bit costs only a second L2 read, which
the scoreboard does not see. The sign-off's mutant check left two mutants of
the ECO's logic alive in the bank's draw (``s1_follows`` stuck at 0, and bit
0 of the way of entry 7 inverted in the fill search) and one in the top's
draw (the no-install bit of entry 7 read as 0). Each is caught by that phase
and by a fault patch of ``make eco-tb-bad``. No survivor of the draws made
on the second form lies in the ECO's logic; the draw of the third form is
the sign-off run's to make. ``make model`` checks both rule sets; its first
run of the draft rules found the second replay of finding F4, which gave the
rule for a whole-line load's need. Two reviews of the change gave rows D1 to
D15 of the design review record.

Sign-off runs
=============

A whole sign-off of the ECO's bank (``signoff/whelk_bank_eco.toml``, four
jobs, 33 min 48 s) on the working build at commit 0469d6d, with the ECO's
DEF c280ee25, passed 25 checks, among them frozen, slack (+10.8 ps setup,
+9.8 ps hold), goals (7 of 7), bench, coverage, mutants, gatesim, drc and
lvs, and failed five::

    SIGNOFF FAIL whelk_bank_eco (not signed off): 25 passed; failed: equiv, power, ir, parasitics, record
    fail SS: 19 of 44666 loaded nets have no or partial parasitics (unrouted or open?): _03935_, _08669_, ...
    error run: the parasitics do not fit the layout (net s1_way_q\[0\]$_DFFE_PP_ not found)
    error registers: 1 of 9505 registers' next states are undecided: s3_miss_slot_q[4]
    error run: runs/signoff.csv has no row for whelk_bank_eco: run once with --record, and commit it

The ECO had created its added registers and their nets under names with
plain brackets, which the DEF then wrote as bus bits beside the release's
escaped names, and it had left ``s3_miss_slot_q[4]`` on its routed cone,
which agrees with the new synthesis only because 12 entries never take 16
request slots. Commit 457eb58 escapes every name that the ECO creates and
copies such a point's cone from the new synthesis after the shrink step. On
that ECO (DEF 3fb09a4d) frozen, equiv, parasitics, slack (+9.5 ps, +9.8 ps),
power (39.07 mW) and ir passed in one run with ``--only`` (10 min 51 s). No
whole sign-off of the bank was run on it, and the record row is still to
be made, so both stand in ``signoff/pending`` or in this record.

A whole sign-off of the top (``signoff/whelk_l1d_eco.toml``, four jobs,
2 h 25 min) with the views and GDS of the ECO at DEF c280ee25 ended::

    SIGNOFF FAIL whelk_l1d_eco (not signed off): 27 passed; failed: slack, levels, record; not applicable: frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.001848 ns (at least 0), scan_in[17] to u_bank_2/scan_in[1]; 1 of 38722 endpoints miss
    fail whelk_bank: build/signoff/whelk_bank_eco/report.json says FAIL

Levels followed the bank's failed run, and record needs a first row. Drc,
lvs, mutants, goals (10 of 10, hold +18.2 ps) and the rest passed. Its slack
check failed by 1.8 ps on ``scan_in[17]`` into ``u_bank_2/scan_in[1]`` in the
functional and BIST modes, while lock, size, structure, placement, design,
equiv, crossings, bench, coverage, rtl, power, grid, macros, gatesim,
parasitics, electrical, corners and ir passed. The bank's view requires
73.9 ps of setup at ``scan_in[1]`` against 47.5 ps in release 1.1, with the
same first flip-flop on chain 1. The layout gate of the top with the views
of the current ECO reads +0.8 ps. The shrink of release cells was taken
for the cause at first. Three trials, each a whole ``make eco-bank`` from
synthesis in a work tree of its own and not kept, left cells out of the
shrink: those on the paths of all the bank's ports (two trials, on commit
509b464) and those on the paths from the scan inputs alone (on commit
17680c6):

================================= ========== ============== =====================
Trial                             Gate setup Utilization    Shrunk
================================= ========== ============== =====================
Port paths kept, 60 ps to spare   +3.6 ps    64.57%, fails  1,715 cells, 51.8 um2
Port paths kept, 40 ps to spare   -1.4 ps    not reached    1,915 cells, 58.7 um2
Scan input paths kept, 60 ps      +5.8 ps    64.40%         2,585 cells, 87.5 um2
Commit 457eb58 (all cells)        +5.8 ps    64.40%         2,581 cells, 87.5 um2
================================= ========== ============== =====================

Keeping all the port paths leaves too few cells to bring the bank back
into the utilization band, and taking cells with less slack to spare costs
the bank's own setup. Keeping the scan inputs' paths left the requirement
at ``scan_in[1]`` at 74.0 ps, so the shrink is not its cause. None of the
three was kept. The path from ``scan_in[1]`` in both databases shows the
cause (SS, the bank's own constraints, extracted wires)::

    release 1.1  input737 (HB1xp67) 67.2, hold8333 (BUFx4) 65.9, hold8334 (BUFx2) 27.3   slack 232.7 ps
    ECO          the same three, then hold12337 (BUFx2) 25.4                              slack 206.9 ps

The ECO's hold repair added ``hold12337`` on the bank's input path from
``scan_in[1]``, 25.4 ps, which the top's path from ``scan_in[17]`` then
lacks. Commits 8bca3a8 and d17187c hold the release's nets on the bank's
boundary paths while the ECO's hold repair runs, so that it pads none of
them (``bank_eco.rst``, section 4.7). On that ECO (DEF 9027b721, commit
d17187c) the bank's view requires 48.0 ps at ``scan_in[1]``, and:

* the bank's whole sign-off (eight jobs, 18 min 32 s, ``--record``) ended
  ``SIGNOFF PASS whelk_bank_eco: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record``, with setup +8.7 ps, hold +9.8 ps,
  39.065 mW and the frozen check's 1,968 cells added, 694 removed, 2,600
  resized, none moved and 8,525 nets rerouted; its figures are the
  ``whelk_bank_eco`` rows of ``runs/signoff.csv``;
* the top's slack check with its views (``--only slack``, four jobs,
  10 min 34 s) passed 96 of 97 items with setup +14.2 ps and hold
  +18.2 ps; the one failure was the pending row of the miss above, which
  was then removed.

The project's clock check of that bank then failed on the bank's skew with
derates, 41.4 ps at SS against its 40 ps share of the clock budget, because
the ECO's wires had loaded the route of clock leaf 60, which clocks the
bank's latest registers. Commit 505f1ea moves that leaf's far registers to
nearer leaves (``bank_eco.rst``, section 4.8): skew 30.7 ps at SS and
26.7 ps at FF, layout gate +23.3 ps setup and +10.5 ps hold, utilization
64.43% (DEF 859e8bd4). The top's slack check with that bank's views, given
by ``-D``, passed 96 of 96 items with setup +14.2 ps and hold +18.2 ps.

The whole sign-off of the top with ``--record`` (four jobs, 2 h 20 min 49 s)
ran on the views and GDS of DEF 9027b721, since it had started before the
clock leaf fix, and ended::

    PASS  slack        96 of 96 items passed, 1548 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS whelk_l1d_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +14.2 ps, hold +18.2 ps, 395.56 mW and drc, lvs, mutants and
gatesim among the checks passed. The bank's whole sign-off with
``--record`` was then run again on the ECO of commit 505f1ea (DEF
859e8bd4, eight jobs, 20 min 56 s) and ended::

    PASS  frozen       6 of 6 items passed, 99 s
    PASS  slack        72 of 72 items passed, 518 s
    SIGNOFF PASS whelk_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +27.9 ps, hold +9.8 ps, 39.074 mW, and the frozen check's 2,051
cells added, 694 removed, 2,576 resized, none moved and 8,511 nets
rerouted; its clock tree exceptions are 19, the eleven registers moved off
clock leaf 60 (``bank_eco.rst``, section 4.8) and the ECO's own eight (seven
added registers and the one removed). The ``whelk_bank_eco``
rows of ``runs/signoff.csv`` are this run's, and the ``whelk_l1d_eco`` rows
the top's run above. No whole sign-off of the top has been run on the views
of DEF 859e8bd4; its slack check with them read the same setup and hold
figures. These runs were made in the working build, not from a clean
checkout, so they are not the release run that ``make signoff`` makes.

Before and after
================

Release 1.1's figures are those of its sign-off run (``signoff_1_1.rst``)
and records; release 1.2's are the runs above (bank: commit 505f1ea; top:
the ECO's views of DEF 9027b721 for power and cell area, of DEF 859e8bd4
for slack) and the targets' runs on the third form of the patch. Slacks
are in ps at SS for setup and FF for hold.

=============================================== ====================== ======================
Figure                                          Release 1.1            Release 1.2 (ECO 1)
=============================================== ====================== ======================
Whole-line shares of the bound, three streams   85.5, 83.3, 89.6%      92.2, 90.9, 94.4%
Sector shares                                   97.6 to 100%           equal in all 14 rows
Cut whole-line loads                            2 in each stream       0
Hit run, hits held by the entry check           81 of 81, 972 cycles   30 of 90, 1 cycle each
Bank, setup and hold (sign-off)                 +46.7, +9.6            +27.9, +9.8
Bank, workload power                            39.0 mW                39.07 mW
Bank, standard cell area                        6,540 um2              6,573 um2
Bank, utilization (floorplan check)             64.26%                 64.43%
Bank, synthesized cells                         36,560                 37,288
Bank, placed cells without fill and taps        42,050                 43,407
Bank, registers                                 9,499                  9,505
Bank, clock skew with derates, SS               39.0 ps                30.7 ps
Top, setup and hold (sign-off)                  +14.2, +18.2           +14.2, +18.2
Top, workload power                             394.8 mW               395.6 mW
Top, standard cell area, die area               13,590, 262,110 um2    13,590, 262,110 um2
Top, synthesized cells                          63,631                 63,631
=============================================== ====================== ======================

The placed cell counts are read from each final DEF (components other than
fill, decap and tap cells). The top's own layout is release 1.1's, byte for
byte in its DEF, netlist and database.
