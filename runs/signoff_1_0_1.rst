.. ---------------------------------------------------------------------------
.. signoff_1_0_1.rst  Sign-off run of release 1.0.1
.. ---------------------------------------------------------------------------

Sign-off Run of Release 1.0.1
=============================

Release 1.0.1 is commit 472d9bc. It holds the layout inputs of release 1.0
(commit ced3987, ``signoff_release.rst``), the testbench's fill credit loop
and configuration start order checks and the top's rows of
``runs/signoff.csv`` renewed on the release layout. The repository was
cloned at that commit into a new folder with an empty build folder, and
``make signoff`` was run there at eight threads (four jobs for the top's
sign-off). Both levels were rebuilt from their RTL, and their databases came
out bit for bit equal to those of release 1.0 (the same SHA-1 for the top's
``5_2_route.odb``, ``5_route.odb``, ``6_final.def`` and ``6_final.v``, and
for the bank's ``6_final.def`` and ``6_final.v``).

1 Result
--------

Both levels ended SIGNOFF PASS, and the make target ended with exit status
0::

    SIGNOFF PASS whelk_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS whelk_l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lines of the top's checks, with their notes shortened::

    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  grid         7 of 7 items passed, 492 s
    PASS  equiv        6 of 6 items passed, 553 s
    PASS  crossings    12 of 12 items passed, 836 s
    PASS  macros       7 of 7 items passed, 1134 s
    PASS  coverage     3 of 3 items passed, 1221 s
    PASS  rtl          6 of 6 items passed, 1468 s
    PASS  power        5 of 5 items passed, 1524 s
    PASS  bench        17 of 17 items passed, 1582 s
    PASS  parasitics   3 of 3 items passed, 1882 s
    PASS  electrical   25 of 25 items passed, 1884 s
    PASS  slack        96 of 96 items passed, 1890 s
    PASS  corners      17 of 17 items passed, 1890 s
    PASS  ir           2 of 2 items passed, 2090 s
    PASS  gatesim      24 of 24 items passed, 2388 s
    PASS  exceptions   3 of 3 items passed, 4927 s
    PASS  constrained  33 of 33 items passed, 4928 s
    PASS  clocks       38 of 38 items passed, 4928 s
    PASS  sdc          40 of 40 items passed, 4933 s
    PASS  lvs          7 of 7 items passed, 5232 s
    PASS  routing      6 of 6 items passed, 5852 s
    PASS  mutants      2 of 2 items passed, 6656 s
            note: survivor 16 (all): rtl/top/whelk_bist_ctrl.sv:203: '!abort && (state == BIST_MARCH)'
                  stuck at 1 as the condition of 'if (...) begin', in the logic of u_bist_ctrl.bist_addr
    PASS  drc          3 of 3 items passed, 8849 s
            note: the deck ran on 541 of the die's 2701 windows; --seed draws others
            note: 512183 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s

The figures of both levels are listed below, from each level's report.
They equal those of release 1.0 but for the mutants and the bank's miss
bandwidth with two banks on the shared fill queue, which the testbench's
new fill credit loop check moved from 7.97 to 8.00 B a cycle.

================================= ================== ==================
Figure                            ``whelk_bank``     ``whelk_l1d``
================================= ================== ==================
Setup slack, worst mode, SS       +46.7 ps           +12.6 ps
Hold slack, worst mode, FF        +9.6 ps            +18.2 ps
Static drop, VDD / VSS            0.33% / 0.30%      1.58% / 1.22%
Workload power                    39.0 mW            396.4 mW
Die area                          20,191 um2         262,110 um2
Wire length                       368,334 um         2,369,481 um
Mutants caught, all / control     28 of 30, 19 of 20 29 of 30, 20 of 20
================================= ================== ==================

The top's mutant 0 and control mutant 108, which survived in release 1.0,
are caught by the new checks of the ``ordering`` and ``ahb_tap`` runs.
Control mutant 93, counted as a survivor in the earlier runs because its
equivalence proof returned no result, is no survivor in this run. The survivors are the bank's mutants 14 and 28 and
control mutant 93 and the top's mutant 16, which change nothing visible at
the ports (``doc/testbench.rst``).

2 Project checks and durations
------------------------------

Every project check passed on the routed netlists: the layout gates, the
equivalence proofs (EQUIVALENT at both levels), the chain rules (64 chains of
1,444 to 1,446 flip-flops), the bank's floorplan check, flat timing across
the hierarchy (+22.2 ps setup at SS, +10.5 ps hold at FF, every mode), the
clock checks (545.6 ps insertion and 74.0 ps skew at SS, 392.6 and 63.9 ps
at FF, 132.9 ps slew), the SLVT share (top 11.5%, bank 4.2%), the scan
shift, capture and BIST simulations and the four-state reset check. ``make
handoff`` built both levels' views and timed every hand-off SDC from the
hand-off's own files::

    PASS  whelk_l1d func setup 14.1 ps hold 42.4 ps
    PASS  whelk_l1d shift setup 689.1 ps hold 42.4 ps
    PASS  whelk_l1d capture setup 13.8 ps hold 42.4 ps
    PASS  whelk_l1d bist setup 14.1 ps hold 42.4 ps

The run's steps took the times below, from the files' dates and the
sign-off's own clock.

=================================== ===========
Step                                Duration
=================================== ===========
Bank synthesis and layout           2 min
Bank sign-off                       27 min
Bank project checks                 2 min
Top synthesis and layout            7 min
Top sign-off                        2 h 27 min
Top project checks and hand-off     10 min
Whole run                           3 h 16 min
=================================== ===========

A CI run (its first 35 minutes) and analysis sessions of at most four
threads (the clock tree stage of ``runs/top_clock_tree.rst``, section 4, the
view comparisons of ``runs/top_views.rst``, section 4, and bank netlist
simulations) shared the machine with the run.

3 After the release
-------------------

The commits after 472d9bc change no layout input. They add the views with
the derates of on-chip variation to the hand-off, the clock power and
bank-input reports, and testbenches of the netlist simulations that share
their harness. On the release build, with the checkout moved to commit
0b7c948, ``make handoff`` rebuilt only the views and constraints (the plain
top views came out byte for byte equal to the release's), ``make
netlist-sims`` passed every scan, capture and BIST run with the release's
verdict lines, and ``make handoff-bad`` caught every bad case, the view
written without derates among them.
