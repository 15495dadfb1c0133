.. ---------------------------------------------------------------------------
.. top_signoff.rst  Whole sign-off runs of the top
.. ---------------------------------------------------------------------------

Top Sign-off, Whole Runs
========================

The routed top of run r11 (commit f76ee09), with the bank's views, GDS and
RTL of commit 949a1ba, was judged by the whole sign-off command::

    signoff run signoff/whelk_l1d.toml -j 4 --out build/signoff/whelk_l1d

1 Results
---------

The checks that had ended when this record was written are listed below.

=========== ======================= ==============================================
Check       Result                  Figure or cause
=========== ======================= ==============================================
size        pass                    63,916 synthesized cells
placement   pass
grid        pass
macros      pass
design      pass
bench       pass                    2.00 sectors a cycle, 10-cycle hit
coverage    pass
equiv       pass                    scan_en held at 0, scan outputs left out
rtl         pass
gatesim     pass                    24 of 24
power       pass
parasitics  pass
electrical  pass                    25 of 25
corners     pass                    17 of 17
lvs         pass                    metal and vias traced to the cells' pins
slack       open (pending)          -11.1 ps func and bist, -22.1 ps capture
ir          fail                    2.64% on VDD, 2.14% on VSS, share 2.0%
structure   fail, then pass         19 unread AHB inputs not listed
crossings   fail, then pass         end of scan chain 47 not listed
=========== ======================= ==============================================

The slack misses, as the report gives them::

    fail setup/func/SS: -0.01111 ns (at least 0), scan_in[16] to u_bank_2/scan_in[0];
         3 of 38706 endpoints miss, by 0.01776 ns in all
    fail setup/capture/SS: -0.022135 ns (at least 0), ahb_hwdata[2] to
         u_fabric.u_ahb_slave.read_data[2]$_DFF_P_/D; 6 of 38688 endpoints miss

The drop::

    fail drop/VDD: 2.6429 % (at most 2), 18.5 mV at u_bank_4 (88.128, 67.467)
    fail drop/VSS: 2.1364 % (at most 2), 15 mV at u_bank_1 (260.928, 292.923)

2 Configuration fixes after the run
-----------------------------------

Structure failed on 19 AHB inputs that the slave does not read
(``ahb_htrans[0]``, which tells SEQ from NONSEQ, and the write-data bits
above every register field), and crossings on the end of scan chain 47,
whose last flip-flop is a fabric flip-flop driving ``scan_out[47]``. Both
are now listed with their reasons in ``signoff/whelk_l1d.toml``. A run of
the two checks alone on the same layout then passed::

    PASS  structure    7 of 7 items passed, 55 s
    PASS  crossings    12 of 12 items passed, 185 s

3 Open items
------------

The slack and drop misses stand in ``signoff/pending``. The slack paths are
the ``scan_in`` ports, held to half the period by the test-port budget in
the at-speed modes, into the first flip-flops of the bank chains, and in
capture the AHB inputs into the register read data. The drop peaks inside
the banks, which the top feeds only where its M7 straps cross their M6 pins.
The drc, clocks, routing, levels and record checks had not ended when this
record was written, and the whole run has not been repeated.

4 Second whole run
------------------

Run r13 (commit f6d4b03) changed three things against r11:

- The bank's layout repairs its scan inputs 150 ps inside the port budget
  (bank r6), which took the misses from ``scan_in`` into the bank chains.
- The top's layout constraints hold the capture-mode AHB inputs 70 ps inside
  their bound, for the fabric flip-flops behind the clock mux, which take
  ``clk`` about 52 ps before the core's mean arrival.
- The top's grid has M7 straps every 10.8 um of each net over the banks, in
  place of 21.6 um, and M8 and M9 straps of 1.9 um every 6 um, in place of
  1.6 um every 10 um. The bump points and the bank's feed points were written
  anew from it (``make top-bumps``, ``make bank-feeds``).

The top was judged, with the bank of run r6 (whose whole run had ended
SIGNOFF PASS), by::

    signoff run signoff/whelk_l1d.toml -j 4 --out build/signoff/whelk_l1d --record

The configuration was that of commit 7c05aa4. The testbench and memory
models of commit 2fd4b40 were edited in the working tree while the run went
on. The bench and coverage checks had built their simulations before that.
The gate simulation and mutants checks may have built theirs from the new
files, which behave as the old ones without the stuck-bit plusargs that the
run list did not yet hold. Runs of those checks with the new run list are
given in section 5.

It ended ``SIGNOFF PASS whelk_l1d: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record`` after 178 minutes, and wrote the top's
row of ``runs/signoff.csv``. The lines of the checks that had failed or had
not ended in the first run::

    PASS  slack        96 of 96 items passed, 2136 s
    setup/func/SS  0.032666 ns (at least 0), l2_fill_data[219] to u_fill_router.entry[219]$_DFFE_PP_/D
    PASS  ir           2 of 2 items passed, 2970 s
    drop/VDD  1.4666 % (at most 2), 10.3 mV at u_bank_1 (260.928, 291.957)
    drop/VSS  1.0926 % (at most 2), 7.65 mV at u_bank_1 (260.928, 292.923)
    PASS  clocks       38 of 38 items passed, 5489 s
    PASS  routing      6 of 6 items passed, 6926 s
    PASS  drc          3 of 3 items passed, 10642 s
    PASS  levels       1 of 1 items passed, 0 s
    levels/whelk_bank  build/signoff/whelk_bank/report.json says PASS

The two runs are compared below.

=============================  =================  =================
Figure                         First run (r11)    Second run (r13)
=============================  =================  =================
Setup slack, worst mode (SS)   -22.1 ps           +32.7 ps
Hold slack (FF)                not read           +7.0 ps
Drop, VDD / VSS                2.64% / 2.14%      1.47% / 1.09%
Workload power                 not read           380.4 mW
Checks passed                  15 of those ended  29
=============================  =================  =================

The drc check ran the deck on 518 of the die's 2,590 windows, as it draws
them, and judged no marker. An earlier run of the slack and ir checks alone
on the same layout read 1.07% and 0.93% of drop, where the whole run, whose
power check gives each bank the 36.74 mW of its own run, reads 1.47% and
1.09%. The survivors of the mutants check were top mutants 15, 31 and 108
(93 was set aside by the check's own rule).

5 Checks with the new testbench
-------------------------------

With the testbench and models of commit 2fd4b40, the following runs were
made on the same layouts, each with ``--only`` and a folder of its own:

=========================================  ==========================================
Run                                        Result
=========================================  ==========================================
bank: lock, design, bench                  pass (15 of 15 bench items)
top: lock, design, bench                   pass (17 of 17)
bank: lock, design, bench, mutants         pass, 29 of 30 caught (14 and 93 survive)
top: lock, design, bench, mutants          pass, 28 of 30 (15, 31, 93, 108 survive)
bank: bench, coverage, gatesim             pass (gatesim 24 of 24)
top: gatesim                               pass (24 of 24)
=========================================  ==========================================
