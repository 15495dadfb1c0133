.. ---------------------------------------------------------------------------
.. signoff_release.rst  Sign-off run of release 1.0
.. ---------------------------------------------------------------------------

Sign-off Run of Release 1.0
===========================

Release 1.0 is commit ced3987: the RTL frozen at commit 39e9445, the bank of
run r8 and the top of run r17, with the hold repair on the routed wires. The
repository was cloned at that commit into a new folder with an empty build
folder, and ``make signoff`` was run there at eight threads (four jobs for
the top's sign-off). The bank and the top were rebuilt from their RTL. The
top's databases came out bit for bit equal to those of run r17 (the same
SHA-1 for ``5_2_route.odb``, ``5_route.odb``, ``6_final.def`` and
``6_final.v``).

1 Result
--------

The bank ended SIGNOFF PASS. The top passed every check but the record,
whose file still held the top's figures of run r13, so the top is not signed
off by this run::

    SIGNOFF PASS whelk_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL whelk_l1d (not signed off): 28 passed; failed: record; not applicable: lock, frozen,
                 antenna, rebuilt, faults

The record check compares the run's main figures with ``runs/signoff.csv``,
which the sign-off writes only when asked to (``--record``). The top's rows
were last written by the whole run of r13, before the last RTL changes, the
wider die and the designed trees::

    FAIL  record       12 of 20 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them):
                 bench_miss_bytes_per_cycle, bench_miss_bytes_per_cycle_shared, bench_miss_latency_cycles,
                 bench_miss_round_trip_cycles, bench_stream_hit_sectors_per_cycle
            fail bench_cycles: 6236, recorded as 3386 (within 67.7)
            fail cell_area_um2: 13696, recorded as 15560 (within 311)
            fail core_area_um2: 2.6092e+05, recorded as 2.5092e+05 (within 5.02e+03)
            fail die_area_um2: 2.6211e+05, recorded as 2.5208e+05 (within 5.04e+03)
            fail power_mw: 396.45, recorded as 380.43 (within 7.61)
            fail setup_slack_ns: 0.012623, recorded as 0.032666 (within 0.0182)
            fail wire_length_um: 2.3695e+06, recorded as 2.299e+06 (within 4.6e+04)

Each of these moves has a known cause: the wider die and bank of the frozen
RTL, the stream and miss-bandwidth runs added to the bench, the designed
trees and the hold buffers. A run of the sign-off that renews the top's
rows on the same layout followed (section 4).

2 Top checks
------------

The lines of the top's checks, with their notes shortened::

    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  crossings    12 of 12 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  coverage     3 of 3 items passed, 1228 s
    PASS  bench        17 of 17 items passed, 1366 s
    PASS  power        5 of 5 items passed, 1382 s
    PASS  rtl          6 of 6 items passed, 1426 s
    PASS  grid         7 of 7 items passed, 1792 s
    PASS  parasitics   3 of 3 items passed, 1951 s
    PASS  electrical   25 of 25 items passed, 1954 s
    PASS  slack        96 of 96 items passed, 1962 s
    PASS  corners      17 of 17 items passed, 1962 s
    PASS  macros       7 of 7 items passed, 2079 s
    PASS  ir           2 of 2 items passed, 2451 s
    PASS  gatesim      24 of 24 items passed, 2893 s
    PASS  exceptions   3 of 3 items passed, 5153 s
    PASS  constrained  33 of 33 items passed, 5154 s
    PASS  clocks       38 of 38 items passed, 5154 s
    PASS  sdc          40 of 40 items passed, 5159 s
    PASS  lvs          7 of 7 items passed, 5600 s
    PASS  routing      6 of 6 items passed, 6727 s
    PASS  mutants      2 of 2 items passed, 8217 s
    PASS  drc          3 of 3 items passed, 10284 s
            note: the deck ran on 541 of the die's 2701 windows; --seed draws others
            note: 512183 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s

The figures of both levels are listed below, from each level's report.

================================= ================== ==================
Figure                            ``whelk_bank``     ``whelk_l1d``
================================= ================== ==================
Setup slack, worst mode, SS       +46.7 ps           +12.6 ps
Hold slack, worst mode, FF        +9.6 ps            +18.2 ps
Clock latency, SS                 159.1 ps           497.7 ps (mean)
Clock skew                        26.8 ps            85.2 ps
Static drop, VDD / VSS            0.33% / 0.30%      1.58% / 1.22%
Workload power                    39.0 mW            396.4 mW
Of it, macros or banks            17.4 mW            311.7 mW
Die area                          20,191 um2         262,110 um2
Placed standard cells             42,042             96,428
Wire length                       368,334 um         2,369,481 um
Mutants caught, all / control     28 of 30, 19 of 20 28 of 30, 18 of 20
================================= ================== ==================

The top's power counts each bank with the 38.97 mW of the bank's own run.
The drop is static, with the bumps as ideal supplies. The DRC deck ran on a
sample of windows, as its note says, and LVS traced metal and vias to the
cells' pins, since the kit has no LVS deck. The top's surviving mutants are
0 and 16, and control mutants 93 and 108 (``doc/testbench.rst``).

3 Project checks and durations
------------------------------

After each level's sign-off the make target ran the project's own checks
on the routed netlists. Every one passed: the layout gates, the equivalence
proofs (EQUIVALENT at both levels), the chain rules (64 chains of 1,444 to
1,446 flip-flops), the floorplan check of the bank, flat timing across the
hierarchy (+22.2 ps setup at SS, +10.5 ps hold at FF), the clock checks
(545.6 ps insertion and 74.0 ps skew at SS, 392.6 and 63.9 ps at FF, 132.9
ps slew), the scan shift, scan capture and BIST simulations of the routed
netlists and the four-state reset check. ``make handoff`` then built both
levels' views with their manifests, and timed every hand-off SDC from the
hand-off's own files (``make handoff-read``)::

    PASS  whelk_l1d func setup 14.1 ps hold 42.4 ps
    PASS  whelk_l1d shift setup 689.1 ps hold 42.4 ps
    PASS  whelk_l1d capture setup 13.8 ps hold 42.4 ps
    PASS  whelk_l1d bist setup 14.1 ps hold 42.4 ps

The make target ended with exit status 2, from the top's sign-off alone.

The run's steps took the times below, from the files' dates and the
sign-off's own clock.

=================================== ===========
Step                                Duration
=================================== ===========
Bank synthesis and layout           2 min
Bank sign-off                       26 min
Bank project checks                 2 min
Top synthesis and layout            8 min
Top sign-off                        2 h 51 min
Top project checks and hand-off     10 min
Whole run                           3 h 38 min
=================================== ===========

The top's sign-off ran alone on the machine but for a mutant and bench run
of four jobs, which shared its first hour and a half. Its drc check took
most of it.

4 Record renewed
----------------

The sign-off renewed the top's rows of ``runs/signoff.csv`` in a run of the
checks that give the recorded figures, on the build of the release
checkout, whose layout is the release layout::

    signoff run signoff/whelk_l1d.toml --only size,placement,bench,slack,constrained,exceptions,power,routing
      -j 4 --record --out build/record_top -D bank_lef=build/bank/whelk_bank.lef

It passed its eight checks in 60 minutes and wrote the top's 23 figures::

    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  bench        17 of 17 items passed, 696 s
    PASS  power        5 of 5 items passed, 860 s
    PASS  slack        96 of 96 items passed, 1070 s
    PASS  routing      6 of 6 items passed, 1298 s
    PASS  exceptions   3 of 3 items passed, 3591 s
    PASS  constrained  33 of 33 items passed, 3591 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared

Every figure it wrote equals the release run's own (die 262,110 um2, power
396.448 mW, setup +12.623 ps, hold +18.189 ps, wire 2.36948 m, the bench's
figures), so the record check of the release run would have passed against
the renewed rows. The miss row was taken out of ``signoff/pending``.

A whole run of the top with the renewed record, which would end SIGNOFF
PASS if nothing else moved, was not made on this checkout. It was made
for release 1.0.1 and ended SIGNOFF PASS (``signoff_1_0_1.rst``). Release 1.0 therefore goes
out from the routed databases of this run, with the bank signed off and the
top passing every check of the sign-off but the record of this run.
