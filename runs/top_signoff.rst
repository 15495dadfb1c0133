.. ---------------------------------------------------------------------------
.. top_signoff.rst  First whole sign-off run of the top
.. ---------------------------------------------------------------------------

Top Sign-off, First Whole Run
=============================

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
