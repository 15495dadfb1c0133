.. ---------------------------------------------------------------------------
.. signoff_1_0_2.rst  Sign-off run of release 1.0.2
.. ---------------------------------------------------------------------------

Sign-off Run of Release 1.0.2
=============================

Release 1.0.2 is commit 47d1f94. It holds the layout inputs of releases 1.0
and 1.0.1, and its top-level sign-off times the banks with their views that
carry the bank's derates in their setup and hold arcs, whose delay arcs
equal the plain views' (``top_views.rst``, section 3). It also holds the
testbench with its repeated steps written once as tasks, the clock check
with the skew budget's shares as limits of their own, the miss-stream
testbench and the models' notes of that commit. The repository was cloned
at that commit into a new folder with an empty build folder, and ``make
signoff`` was run there at eight threads (four jobs for the top's
sign-off). Both levels were rebuilt from their RTL, and their databases came
out bit for bit equal to those of releases 1.0 and 1.0.1 (the same SHA-1 for
the top's ``6_final.def`` and ``6_final.v`` and the bank's ``6_final.def``).

1 Result
--------

Both levels ended SIGNOFF PASS, and the make target ended with exit status
0::

    SIGNOFF PASS whelk_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS whelk_l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lines of the top's checks, with their notes left out::

    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  grid         7 of 7 items passed, 427 s
    PASS  bench        17 of 17 items passed, 1018 s
    PASS  crossings    12 of 12 items passed, 1039 s
    PASS  coverage     3 of 3 items passed, 1067 s
    PASS  macros       7 of 7 items passed, 1270 s
    PASS  rtl          6 of 6 items passed, 1280 s
    PASS  power        5 of 5 items passed, 1391 s
    PASS  parasitics   3 of 3 items passed, 1436 s
    PASS  electrical   25 of 25 items passed, 1437 s
    PASS  slack        96 of 96 items passed, 1442 s
    PASS  corners      17 of 17 items passed, 1442 s
    PASS  ir           2 of 2 items passed, 2237 s
    PASS  gatesim      24 of 24 items passed, 2374 s
    PASS  exceptions   3 of 3 items passed, 4140 s
    PASS  constrained  33 of 33 items passed, 4141 s
    PASS  clocks       38 of 38 items passed, 4141 s
    PASS  sdc          40 of 40 items passed, 4144 s
    PASS  lvs          7 of 7 items passed, 4431 s
    PASS  routing      6 of 6 items passed, 5058 s
    PASS  mutants      2 of 2 items passed, 6072 s
    PASS  drc          3 of 3 items passed, 8196 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s

The figures of both levels are listed below, from each level's report. They
equal those of release 1.0.1 but for the top's setup slack, which the bank
views with the derates move from +12.6 ps to +4.0 ps, on ``scan_in[18]``
into bank 2's ``scan_in[2]`` in the functional mode at SS.

================================= ================== ==================
Figure                            ``whelk_bank``     ``whelk_l1d``
================================= ================== ==================
Setup slack, worst mode, SS       +46.7 ps           +4.0 ps
Hold slack, worst mode, FF        +9.6 ps            +18.2 ps
Static drop, VDD / VSS            0.33% / 0.30%      1.58% / 1.22%
Workload power                    39.0 mW            396.4 mW
Die area                          20,191 um2         262,110 um2
Wire length                       368,334 um         2,369,481 um
Lines and branches covered        99.60%, 99.22%     99.67%, 99.50%
Mutants caught, all / control     28 of 30, 19 of 20 29 of 30, 20 of 20
================================= ================== ==================

The mutants that survive are those of release 1.0.1: the bank's mutants 14
and 28 and control mutant 93, and the top's mutant 16, which change nothing
visible at the ports (``doc/testbench.rst``). The bench's figures are
unchanged by the testbench's new tasks: 2.000 hit sectors a cycle, also with
each port on a bank of its own, a load hit in exactly 10 cycles, 8.00 B a
cycle of miss bandwidth for one bank and for two banks on the shared fill
queue.

2 Project checks and durations
------------------------------

Every project check passed on the routed netlists: the layout gates, the
equivalence proofs (EQUIVALENT at both levels), the chain rules (64 chains of
1,444 to 1,446 flip-flops), the bank's floorplan check, flat timing across
the hierarchy (+22.2 ps setup at SS, +10.5 ps hold at FF, every mode), the
clock checks, the SLVT share (top 11.5%, bank 4.2%), the scan shift, capture
and BIST simulations and the four-state reset check. The clock checks held
the skew budget's shares for the first time in a whole run::

    FIGURE flat_clock_insertion_SS_ps                545.6 max=650 PASS
    FIGURE flat_clock_skew_SS_ps                      74.0 max=120 PASS
    FIGURE flat_clock_skew_u_bank_0_SS_ps             38.9 max=40 PASS
    FIGURE flat_clock_bank_pin_spread_SS_ps            3.0 max=30 PASS
    FIGURE flat_clock_leaf_skew_SS_ps                  9.0 max=20 PASS
    FIGURE bank_clock_skew_SS_ps                      39.0 max=40 PASS

``make handoff`` built both levels' views and timed every hand-off SDC from
the hand-off's own files::

    PASS  whelk_l1d func setup 14.1 ps hold 42.4 ps
    PASS  whelk_l1d shift setup 689.1 ps hold 42.4 ps
    PASS  whelk_l1d capture setup 13.8 ps hold 42.4 ps
    PASS  whelk_l1d bist setup 14.1 ps hold 42.4 ps

The run's steps took the times below, from the files' dates and the
sign-off's own clock.

=================================== ===========
Step                                Duration
=================================== ===========
Bank synthesis and layout           1 min
Bank sign-off                       25 min
Bank project checks, top layout     8 min
Top sign-off                        2 h 17 min
Top project checks and hand-off     10 min
Whole run                           3 h 1 min
=================================== ===========

Two CI runs, a slack-only sign-off of the top in another build folder and
short checks of at most four threads shared the machine with the run.

3 After the release
-------------------

The commits after 47d1f94 change no layout input. They write the protocol
models' repeated rules once, run the bank's unit testbench again (``make
bank-unit``, in CI), add bad inputs for the four-state check, the chain
rules, the floorplan check and the equivalence proof (``make checks-bad``),
and bring the documents to the release layout. CI passed on two of them
(section 4 of the README).
