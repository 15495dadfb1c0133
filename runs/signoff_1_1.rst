.. ---------------------------------------------------------------------------
.. signoff_1_1.rst  Sign-off run of release 1.1
.. ---------------------------------------------------------------------------

Sign-off Run of Release 1.1
===========================

Release 1.1 changes the top's layout in two commits: its repair reads the
bank views that carry the bank's derates in their setup and hold arcs, as
the sign-off does (bdc224b), and the designed clock tree drives the
registers of each bank branch through clusters of at most 40 behind a
buffer at their centroid (e2d5407). The three layouts tried before are in
``top_clock_tree.rst``, section 7. The repository was cloned at commit
e2d5407 into a new folder with an empty build folder, and ``make signoff``
was run there at eight threads (four jobs for the top's sign-off). Both
levels were rebuilt from their RTL. The bank's database came out as in
releases 1.0 to 1.0.2, and the top's as that of run r19 (the same MD5 for
the top's ``6_final.def``, ``6_final.v`` and ``6_final.odb``; the GDS files
differ in their bytes and were not compared further).

1 Result
--------

The bank ended SIGNOFF PASS. The top passed 28 checks and failed one,
crossings, and the make target ended with exit status 2::

    SIGNOFF PASS whelk_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL whelk_l1d (not signed off): 28 passed; failed: crossings; not applicable: lock, frozen, antenna, rebuilt, faults

The crossings check found the end of scan chain 47 unlisted::

    FAIL  crossings    9 of 12 items passed, 244 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_fabric.u_ahb_slave.read_data[27] (hclk) to scan_out[47] (clk).
            fail unlisted/bist: (the same crossing)
            fail other/u_fabric.u_ahb_slave.pred_index[7]: u_fabric.u_ahb_slave.pred_index[7], scan_out: matches no crossing that an earlier entry has not taken

The chains are stitched by location, and in the new placement chain 47
ends on the fabric register ``read_data[27]`` instead of ``pred_index[7]``.
Its ``scan_out`` is read only in shift, where the fabric flops run on
``clk``, and the sign-off's list named the former register. Commit df8da19
names the new one. The crossings check alone, run with that list on the
build of this run (``signoff run ... --only crossings``), passed::

    PASS  crossings    12 of 12 items passed, 112 s

A whole sign-off of the top at commit df8da19 on the same build then ended
SIGNOFF PASS (section 4).

The lines of the top's checks, with their notes left out::

    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  design       14 of 14 items passed, 126 s
    FAIL  crossings    9 of 12 items passed, 244 s
    PASS  grid         7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 491 s
    PASS  macros       7 of 7 items passed, 714 s
    PASS  coverage     3 of 3 items passed, 945 s
    PASS  bench        17 of 17 items passed, 1043 s
    PASS  rtl          6 of 6 items passed, 1208 s
    PASS  lvs          7 of 7 items passed, 1277 s
    PASS  power        5 of 5 items passed, 1690 s
    PASS  gatesim      24 of 24 items passed, 1761 s
    PASS  parasitics   3 of 3 items passed, 1907 s
    PASS  electrical   25 of 25 items passed, 1908 s
    PASS  slack        96 of 96 items passed, 1917 s
    PASS  corners      17 of 17 items passed, 1917 s
    PASS  ir           2 of 2 items passed, 2578 s
    PASS  exceptions   3 of 3 items passed, 4498 s
    PASS  clocks       38 of 38 items passed, 4498 s
    PASS  constrained  33 of 33 items passed, 4498 s
    PASS  sdc          40 of 40 items passed, 4501 s
    PASS  routing      6 of 6 items passed, 5632 s
    PASS  mutants      2 of 2 items passed, 6576 s
    PASS  drc          3 of 3 items passed, 8980 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s

The figures of both levels are listed below, from each level's report. The
bank's equal those of release 1.0.2. The top's worst setup is now
``l2_fill_data[203]`` into ``u_fill_router.entry[1001]`` in the functional
mode at SS, and its worst hold a scan path in the request crossbar at FF.

================================= ================== ==================
Figure                            ``whelk_bank``     ``whelk_l1d``
================================= ================== ==================
Setup slack, worst mode, SS       +46.7 ps           +14.2 ps
Hold slack, worst mode, FF        +9.6 ps            +18.2 ps
Static drop, VDD / VSS            0.33% / 0.30%      1.58% / 1.22%
Workload power                    39.0 mW            394.8 mW
Die area                          20,191 um2         262,110 um2
Standard cell area                6,540 um2          13,590 um2
Wire length                       368,334 um         2,367,771 um
Clock-pin slew at TT, highest     36.4 ps            51.0 ps
Lines and branches covered        99.60%, 99.22%     99.67%, 99.50%
Mutants caught, all / control     28 of 30, 19 of 20 29 of 30, 20 of 20
================================= ================== ==================

The record check passed against the figures of release 1.0.2 in
``runs/signoff.csv``: the top's setup slack moved by 10.2 ps, inside the
2% of the period (18.2 ps), its power by 0.4% and its cell area by 0.8%.
The rows were not renewed in this run. The mutants that survive are those
of release 1.0.2: the bank's mutants 14 and 28 and control mutant 93, and
the top's mutant 16 (``doc/testbench.rst``). The bench's figures are those
of release 1.0.2: 2.000 hit sectors a cycle, also with each port on a bank
of its own, a load hit in exactly 10 cycles, 8.00 B a cycle of miss
bandwidth for one bank and for two banks on the shared fill queue.

2 Project checks and durations
------------------------------

Every project check passed on the routed netlists: the layout gates (the
top's with the bank views that carry the derates), the equivalence proofs
(EQUIVALENT at both levels), the chain rules (64 chains of 1,444 to 1,446
flip-flops, 30 inverting, two lockup latches on chain 47), the bank's
floorplan check, flat timing across the hierarchy (+4.5 ps setup at SS,
+10.5 ps hold at FF, every mode), the clock checks, the SLVT share (top
10.0%, bank 4.2%), the scan shift, capture and BIST simulations and the
four-state reset check. The clock checks::

    FIGURE flat_clock_insertion_SS_ps                554.6 max=650 PASS
    FIGURE flat_clock_skew_SS_ps                      75.3 max=120 PASS
    FIGURE flat_clock_bank_pin_spread_SS_ps            6.3 max=30 PASS
    FIGURE flat_clock_leaf_skew_SS_ps                 19.9 max=20 PASS
    FIGURE bank_clock_skew_SS_ps                      39.0 max=40 PASS
    FIGURE flat_clock_slew_SS_ps                     144.4 max=320.0 PASS

``make handoff`` built both levels' views and timed every hand-off SDC from
the hand-off's own files::

    PASS  whelk_l1d func setup 4.8 ps hold 44.6 ps
    PASS  whelk_l1d shift setup 738.3 ps hold 44.6 ps
    PASS  whelk_l1d capture setup 5.6 ps hold 44.6 ps
    PASS  whelk_l1d bist setup 4.8 ps hold 44.6 ps

The hand-off's timing and the top's layout gate (+4.8 ps of setup, +18.2 ps
of hold) read the layout tool's extraction, flat timing (+4.5 ps) the same
extraction with the banks' netlists, and the sign-off its own extraction
(+14.2 ps). Flat timing and the sign-off both name paths from
``l2_fill_data`` into the fill router's entries (the gate and the hand-off's
timing print no path); why the sign-off reads them 10 ps better was not
traced. In release 1.0.2 the
order was the other way (layout gate +14.1 ps, sign-off +4.0 ps).

The run's steps took the times below, from the files' dates and the
sign-off's own clock.

=================================== ===========
Step                                Duration
=================================== ===========
Bank synthesis and layout           2 min
Bank sign-off                       30 min
Bank project checks, top layout     9 min
Top sign-off                        2 h 29 min
Top project checks and hand-off     13 min
Whole run                           3 h 23 min
=================================== ===========

A CI run (36 min 24 s, which passed), the sign-off's clock check alone on
the layout of run r19 in another build folder, and short checks of at most
four threads shared the machine with the run.

3 Clock power
-------------

``make top-clock-power`` on the layout of run r19, equal to this run's,
reads 13.6 mW of clock power at TT (``top_clock_tree.rst``, section 7),
against 15.3 mW for release 1.0.2. The sign-off's own power check counts
13.4 mW of clock power in its figures.

4 Whole sign-off of the top at df8da19
--------------------------------------

After this run, ``signoff run signoff/whelk_l1d.toml -j 4`` was started at
04:47 in the same clone, updated to commit df8da19 (which changes only the
crossing entry), on the same build, with an output folder of its own. It
took 2 h 27 min and ended SIGNOFF PASS, with every figure as in section 1::

    PASS  crossings    12 of 12 items passed, 421 s
    PASS  drc          3 of 3 items passed, 8806 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS whelk_l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

With the bank's SIGNOFF PASS of section 1 on the same bank, both levels of
release 1.1 are signed off: the bank by the ``make signoff`` run of
e2d5407, and the top by this whole run of df8da19 on the layout that the
same run rebuilt. The bank's sign-off was not run again at df8da19, which
changes only the top's configuration. The figures line of this run equals
that of section 1 word for word.
