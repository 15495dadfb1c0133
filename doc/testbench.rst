.. ---------------------------------------------------------------------------
.. testbench.rst  Top-level testbench and its runs
.. ---------------------------------------------------------------------------

=====================================
Whelk-L1D Top-Level Testbench
=====================================

1 Structure
===========

The testbench ``whelk_tb`` drives the top level ``whelk_l1d`` (instance ``dut``)
through its ports only and checks every response, L2 message and register read
against a reference model written from the specification. It does not override
parameters, look inside the design, use DPI or write files, so the same runs serve
the RTL and the netlists.

The bench is made of the modules and the package listed below.

============================  ==================================================
File                          Contents
============================  ==================================================
``tb/whelk_tb.sv``            Clocks, resets, the design, traffic generators,
                              the runs and the end-of-run verdict
``tb/whelk_tb_port.sv``       Driver and response monitor of one load-store port
``tb/whelk_tb_l2.sv``         L2 model: memory image, miss and fill credits,
                              per-line order, configurable latency
``tb/whelk_tb_ahb.sv``        AHB-Lite master tasks
``tb/whelk_tb_tap.sv``        IEEE 1149.1 TAP driver tasks
``model/whelk_ref.sv``        Reference model and scoreboard (``whelk_ref_pkg``)
============================  ==================================================

The clocks run at their specified periods: ``clk`` at the period given by
``+period_ns`` (0.909 ns), ``hclk`` at 2.5 ns and ``tck`` at 20 ns, each from a
phase of its own. All core-clock work happens at the falling edge of ``clk`` in a
fixed order: reset-state checks, response monitors, the L2 model, then the
request drivers. Outputs are registered, so a value seen at the falling edge is
the one the next rising edge samples. The bench judges no output before a reset
has acted, and it compares with ``===`` so that unknown values before reset are
not misread.

2 Reference model
=================

2.1 Memory and ordering
-----------------------

The L2 model holds the memory image. A sector the L2 has never been written
returns a fixed hash of its address, so every sector has distinct contents. Write
messages are merged into the image by their byte enables in arrival order, and a
read takes its data from the image when it arrives.

For every sector the scoreboard keeps the set of values that the stores seen so
far can produce. A state counts the stores of each port applied in that port's
order. Stores of the two ports interleave in any way the responses allow, so two
outstanding requests of different ports take effect in either order and each sees
the other's write wholly or not at all. A load must return the value of a state
that holds exactly the earlier stores of its own port and at least every store of
the other port that was answered before the load was accepted. A load with no
other load outstanding on its sector fixes the history from then on. When a core
reset drops requests in flight, each sector restarts from the L2 image, after the
image of every settled sector has been checked against its histories.

2.2 Cache state in exact phases
-------------------------------

In some phases every access to a set ends before the next one, no bank has more
than eight MSHR entries in use and lookups use predictor entries that no eviction
is updating. There the model follows the tag words, sector valid and accessed
masks, tree PLRU state and the predictor exactly, and it predicts every L2 read
with its sector mask. Hits must send no read. The predictor is then read through
the ``PRED_IDX`` and ``PRED_VAL`` registers and compared entry by entry.

2.3 Checks
----------

The checks made in every run are listed below with the rule they enforce.

==========================================  =============================================
Check                                       Rule
==========================================  =============================================
Load data, store merge, order               Per-port order, cross-port sector atomicity
Response op, ID, ``err``, zero data         Responses echo op and ID; misaligned address
                                            or op 2 and 3 answer ``err`` and change nothing
Exactly one response per request            No lost, repeated or unknown IDs
Write message per store                     One-hot sectors, tag 0, data and enables as
                                            given, per-port order per sector
Read message                                Non-zero mask, bank in the tag, tag not reused
                                            while its fills are outstanding
Miss credits                                No message without a credit
Fill credits                                At most 8 held, 8 within 12 cycles of link-up,
                                            a fill that answers no read returned as well
Fill credit loop                            Eight fills that answer no read, sent back to
                                            back to an idle bank, return the first four
                                            credits in consecutive cycles and each later
                                            one exactly 8 cycles after the credit four
                                            places before it
Reset state                                 Ready, responses, messages and fill credits
                                            low in ``rst_n``; ``l2_link_up`` falls at once
                                            and rises at the 36th rising ``clk`` edge
                                            after release
Ready and link                              ``ls*_req_ready`` high only with ``l2_link_up``
AHB responses                               Zero wait states for OKAY, two-cycle ERROR
Configuration start order                   The core uses a THRESH write at most 27 cycles
                                            before ``STATUS[17]`` reads 1
Isolated hit latency                        Exactly 10 cycles from the edge that takes the
                                            load to the edge that samples its response
                                            (the specification's hit pipeline table), so
                                            9 and 11 both fail
Miss bandwidth                              One bank reaches 95% of ``MSHR_ENTRIES`` x 32 B
                                            per entry round trip, and keeps 95% of that
                                            rate while a second bank shares the fill path
Macro words through a shift                 Every word of every macro at the end of the
                                            shift equals its copy from the start (checked
                                            by the macro models)
Test clock mux rule                         ``test_mode`` changes only while ``rst_n`` and
                                            ``hresetn`` are asserted, which are then held
                                            for 8 ``clk`` and 4 ``hclk`` edges after its
                                            fall; the specification's 3 ``hclk`` cycles of
                                            ``rst_n`` and 4 ``clk`` cycles of ``hresetn``
                                            are not checked
BIST results per macro                      Each macro's fail flag and first failing
                                            address match the stuck bit of that macro
End of run                                  Every request answered, every store written to
                                            the L2, L2 image one of the sector's histories
==========================================  =============================================

The bench checks its own runs against the test clock mux rule, since the
design switches the fabric clock with a plain multiplexer. Every entry into
and exit from test mode, through SCAN_SETUP, ``trst_n`` or Test-Logic-Reset,
is made with both resets asserted, and a release that comes too early after
the fall of ``test_mode`` fails the run. Reset edges are counted only outside
test mode, because a reset has no effect inside it.

The fill credit loop follows the specification's loop table. A fill that
answers no read writes no tag word, so the bank issues the four that reach it
in consecutive cycles, and each entry frees in the cycle after its S3 because
it has no response to send. The router spends each returned bank credit on the
next waiting fill in the following cycle, so each of the last four fills
leaves the top fill queue, and returns its L2 credit, exactly one loop of 8
cycles after the fill four places before it. The check is made on every bank.
With the mends of section 13 a stray never reaches a bank, and the loop is
measured with real fills instead (section 13.2).

The configuration start order rests on the crossing's held word, which is
loaded only when a transfer starts. A write therefore reaches the core in the
first transfer that starts after it, and the acknowledge of that transfer sets
``STATUS[17]``. The limit of 27 cycles is made of 4 ``hclk`` cycles for the
acknowledge's synchronizer, 1 each for the STATUS bit and the read data
register and 3 for one STATUS read of the bench's register master (22.5 ns, or
25 core cycles), and 2 core cycles for the core's acknowledge and the probe's
predictor lookup. Probe loads of one PC miss on new lines, and the first miss
that fetches the whole line after the line threshold falls from 7 to 0 marks
the write's arrival in the core. The write is placed in each of 32 ``hclk``
cycles after a transfer has been seen to end, about two and a half transfer
periods. On the RTL the write arrives at most 14 cycles before the bit reads 1
(``ahb_tap`` run of the sign-off of release 1.0.2).

3 Runs
======

Each run is selected with ``+test=NAME``, and ``+seed=N`` changes the random
streams of the bench (the bench has its own generator, so a run is the same in any
simulator). The runs, what each checks and the review rows (R) and second-review
cases (C) it covers are listed below. Cycle counts are core-clock cycles.

=====================================  =======  ===================================================  =============
Plusargs                               Cycles   Checks                                               Covers
=====================================  =======  ===================================================  =============
``+test=workload``                     6,300    Warm-up, isolated load hits on every bank and port   R2, R14,
                                                (exact hit latency), then 2,000 steady cycles of     R16
                                                both ports on different banks, one load and one
                                                full-sector store a cycle, no L2 read allowed, the
                                                L2 granting all 255 credits; then two stream
                                                phases of 1,200 measured cycles each, port 0 on
                                                bank 0 and port 1 on bank 4, then ports on banks
                                                1 and 5 in one half of the spine
``+test=random +seed=1``               18,400   Mixed traffic with conflicts, merges, evictions,     R3, R4, R11,
                                                partial stores and error requests: whole-line        C1, C2
                                                fetches forced, sector-only forced (every read
                                                one-hot), reset thresholds; then an exact phase
                                                with the predictor read back
``+test=random +seed=2``               21,100   As seed 1, with scarce miss credits in the           C2
                                                sector-only phase and bank enables switched under
                                                traffic
``+test=random +seed=3``               22,000   As seed 1, both ports flat out on two banks with     C2, R11
                                                400-cycle misses (full MSHRs, replays, full target
                                                lists), the two banks switched off and on
``+test=predictor``                    25,600   Every entry raised and lowered once, each step seen  R5, R3
                                                in a miss's fetch mask; exact phases with two
                                                threshold sets: allocation, accessed masks, PLRU
                                                order, two-port miss stream (two evictions a
                                                cycle), predictor read back, then the victims
                                                reloaded; three records for one entry on
                                                consecutive cycles, up and down
``+test=ordering``                     19,400   Two misses to one set in consecutive cycles and in   R3, C1, R4,
                                                one cycle after reset; tag-0 lines; load after       C2, R1, R2,
                                                store; store into a pending sector then load;        R15
                                                five or more loads to one pending sector; a hit
                                                behind four merged loads at hit latency; four
                                                targets on every MSHR entry of every bank; 40
                                                misses to one bank; every fill the MSHRs allow
                                                released back to back into way 0 of one bank with
                                                partial stores in flight; merged fills on four
                                                banks under a hit stream; a disabled and
                                                re-enabled bank; every bank switched off with a
                                                long miss in flight, a load to a line it held then
                                                missing; two ports on one sector; six
                                                conflicts on one bank, each won by the port that
                                                lost the one before, with single-port requests
                                                between them and the idle port's pins on the same
                                                bank; a bank disabled with a miss held by the L2,
                                                which answers no load until the miss drains and
                                                then misses on a line it held; three fills that
                                                answer no read (a free slot, another sector of a
                                                read the L2 holds, a bank with no read in flight),
                                                which must complete no load, install nothing and
                                                return their credits; eight such fills back to
                                                back to each bank in turn, whose credits must
                                                follow the fill credit loop; in a disabled bank, a
                                                store into a held fetch on each MSHR entry in
                                                turn, then a load that must not merge into it; one
                                                bank's sector misses behind a fixed 30-cycle L2
                                                for 1,200 measured cycles, alone for banks 0 and 5
                                                and then both at once through the shared fill
                                                queue
``+test=reset_core``                   10,000   ``rst_n`` alone at 8 cycles in mid-traffic, first    R8
                                                request in the first ready cycle; 24 resets one
                                                clock apart through a configuration transfer, each
                                                followed by a miss whose mask shows the thresholds
                                                written before the reset; L2 granting one credit
                                                at the first link-up cycle; after seven more
                                                resets, both ports on one bank in the first ready
                                                cycle (port 0 first), and the first two responses
                                                of a port meeting at each of the six response
                                                merges, served in the order its round starts at
``+test=reset_fabric``                 5,200    ``hresetn`` alone during AHB transfers and core      C4
                                                traffic; an AHB write in the first cycle after
                                                release; 16 resets one ``hclk`` apart through a
                                                configuration transfer, core taking the reset
                                                bank enables
``+test=reset_tap`` (shift window)     19,900   ``trst_n`` alone for one ``tck`` cycle in mid-scan,  R6, C3
                                                IDCODE read at once after; ``test_mode`` set
                                                inside both resets, ``rst_n`` without effect,
                                                register reads on ``clk`` with the AHB outputs
                                                changing only at rising ``clk`` edges, then
                                                cleared inside both resets by ``trst_n`` and by
                                                Test-Logic-Reset; then in capture mode a hit
                                                stream on every bank, ``scan_en`` raised in
                                                mid-stream and 1,430 cycles of random data on
                                                all 64 chains, every macro word compared, test
                                                mode left through SCAN_SETUP inside both resets,
                                                and traffic after
``+test=reset_all`` (random start)     11,000   Power-on from the simulator's random state; all      R8, C4
                                                three resets together at minimum length in
                                                mid-traffic, first access on every port after
``+test=bist`` with stuck bits         83,700   BIST started through the TAP in mid-traffic with     R7, C5
                                                misses in flight, ready held low, aborted by
                                                ``trst_n``; a full run from mid-traffic read back
                                                (done, no failing macro, register length); traffic
                                                after; then a stuck bit of its own in every macro
                                                and a full run on the idle cache, which must flag
                                                all 64 macros, each at its own stuck word, and set
                                                fail any
``+test=ahb_tap``                      24,700   Register reset values, masks, write then read in     C4
                                                overlapping phases; a THRESH write in each of 32
                                                ``hclk`` cycles after a configuration transfer, its
                                                arrival in the core timed by probe misses against
                                                ``STATUS[17]``; ERROR for unmapped addresses, sizes
                                                and read-only writes, ignored IDLE, BUSY and
                                                stalled phases; ``scan_en`` high for 150 cycles of
                                                traffic outside test mode, without effect; IDCODE,
                                                IR capture, BYPASS, IR and DR scans held in
                                                Pause-IR and Pause-DR, captures with no shift
=====================================  =======  ===================================================  =============

Every run starts with all three resets asserted together and released after
8 ``clk``, 4 ``hclk`` and 1 ``tck`` edges, each from a falling edge. A
``rst_n`` pulse of the bench so lasts 6.6 to 7.9 ns, in some runs less than
the specification's minimum of 8 ``clk`` cycles (7.3 ns) and 3 ``hclk``
cycles (7.5 ns). The
``reset_all`` run adds the simulator's random-start options
(``+verilator+rand+reset+2 +verilator+seed+7``). All twelve runs took 6.2 s
of simulation together on the RTL in the sign-off run of release 1.0.2, by
the walltimes that the sign-off's simulator reports. Each run has a
watchdog of about three times its own simulated length.

The ``bist`` run is given the stuck bits below (section 5 gives the plusargs).
They act from 50,000 ns on, after the fault-free part of the run, and the bench
fails if that part is still running then. A bit stuck at 1 first fails the r0
of its word in the second March C- element, and a bit stuck at 0 fails the r1
in the third, so in both cases the first failing address is the stuck word.

Each macro model moves the given word, bit and value by its place within its
kind, index k = 4 x bank + way for a tag macro and k = 4 x bank + data macro
for a data macro. The bank and the way or macro number are the digits after
``bank_`` and after ``g_way[`` or ``g_macro[`` in the instance path, which
reads the same in the RTL and in both netlists of either level, and a model
that finds neither stops the run. The placement is listed below, with W, B
and V the plusargs' word, bit and value. Every macro of a kind has a word of
its own, so a result reported in another macro's place fails the run.

==========  ====================  ===================  ===========  ===========================
Macros      Word                  Bit                  Value        Plusargs
==========  ====================  ===================  ===========  ===========================
Tag         (W + k) mod 32        (B + 11k) mod 46     V xor k[0]   ``+tag_fault_word=21
                                                                    +tag_fault_bit=40
                                                                    +tag_fault_value=1``
Data        (W + 37k) mod 256     (B + 41k) mod 128    V xor k[0]   ``+data_fault_word=156
                                                                    +data_fault_bit=77
                                                                    +data_fault_value=0``
==========  ====================  ===================  ===========  ===========================

The sign-off accepts at most twelve runs, so the stuck-bit run is part of the
``bist`` run. With ``+test=bist_stuck`` and the same plusargs it can also be made
alone from the first ready cycle, and then needs no ``+fault_from_ns``.

4 Figures
=========

The workload run prints the figures below, as read in the sign-off run of
release 1.0.2.

==================================  ========  ==============================================
Figure                              Measured  Definition
==================================  ========  ==============================================
``hit_sectors_per_cycle``           2.000     Responses on both ports over 2,000 steady
                                              cycles, half loads and half full-sector stores,
                                              all hits
``load_hit_latency_cycles``         10        Longest of 16 isolated load hits, from the
                                              rising edge that takes the request to the
                                              rising edge that samples its response
``workload_start_ns``,              1013,     Bounds of the steady window, for the power
``workload_end_ns``                 2833      activity
``stream_hit_sectors_per_cycle``    2.000     The lower of two phases of 1,200 cycles with
                                              each port held on one bank (banks 0 and 4, then
                                              1 and 5), half loads and half full-sector stores
==================================  ========  ==============================================

The ``ordering`` run prints the miss figures below, measured behind an L2 that
answers every read 30 cycles after its message.

==================================  ========  =========================================
Figure                              Measured  Definition
==================================  ========  =========================================
``miss_latency_cycles``             56        Isolated load miss on bank 0, from the
                                              edge that takes it to its response
``miss_round_trip_cycles``          46        The same less the 10-cycle hit latency
``miss_bytes_per_cycle``            8.00      Fill data for bank 0 over 1,200 cycles of
                                              sector misses, against 12 x 32 / 46 =
                                              8.35 B a cycle (bound 7.93)
``miss_bytes_per_cycle_shared``     8.00      The lower bank's rate with banks 0 and 5
                                              missing at once, against 95% of each
                                              bank's own rate
==================================  ========  =========================================

5 Options
=========

The bench accepts the plusargs below besides ``+test`` and ``+seed``. The macro
models read the stuck-bit and shift-window plusargs as well. A stuck bit is
forced on the word as it is read, at the place that section 3 gives for each
macro, and a model is fault-free without its ``_fault_word`` plusarg. A word,
bit or value out of range stops the run.

========================  ======================================================
Plusarg                   Effect
========================  ======================================================
``+period_ns=P``          Core clock period in ns
``+watchdog_ns=T``        Watchdog in simulated ns, in place of the run's own
``+trace``                Prints every L2 message, credit, fill and link change
``+tag_fault_word=N``     Tag word N (0 to 31) has a stuck bit
``+tag_fault_bit=B``      Bit B (0 to 45) of that word is stuck, default 0
``+tag_fault_value=V``    Value V (0 or 1) of the stuck bit, default 0
``+data_fault_word=N``    Data word N (0 to 255) has a stuck bit
``+data_fault_bit=B``     Bit B (0 to 127) of that word is stuck, default 0
``+data_fault_value=V``   Value V (0 or 1) of the stuck bit, default 0
``+fault_from_ns=T``      Stuck bits act from T ns on, default 0
``+scan_hold_from_ns=T``  Start of the shift: ``scan_en`` rises in the last
                          ``clk`` cycle before T, and each macro model copies its
                          words at T
``+scan_hold_to_ns=T``    End of the compare: each macro model compares every
                          word with its copy at T and reports a change with
                          ``$error``; the bench shifts until two cycles later
``+scan_hold_poke``       The models change one word of their copy, so the
                          compare must fail (for the check's own test)
========================  ======================================================

The ``reset_tap`` run needs both shift-window plusargs and fails without
them. Its list entry gives 16,000 and 17,300 ns. The capture stream started
at 15,192 ns on the RTL in the sign-off run of release 1.0.2, and the bench
fails if it starts within 100 cycles of the window. The design files of
release 1.2 (``designs/*_eco.json``) give 17,000 and 18,300 ns, since there
the stream started at 16,127 ns in the sign-off's simulator (14,786 ns in the
project's).

6 Limits
========

The runs leave the following unchecked.

* The run bit's fall as an abort is not exercised. A 579-bit scan at 20 ns takes
  about 12,700 core cycles, longer than a whole BIST run, so the aborts are made
  with ``trst_n``. The bench of section 13 clears the run bit with a one-bit
  update late in a run that a held read keeps in its drain.
* Cross-port store order is checked only through what loads and the final L2
  image observe. A store is not held to the window between its own request and
  response.
* Disabled banks are checked with sector-only fetches only, and the PLRU state
  after an allocation is never relied on, because the specification leaves the
  whole-line mask of a no-install miss and the PLRU update on allocation open.
* ``hreadyout`` is not checked while ``hresetn`` is asserted. The C4 rule is
  checked by a write at the release, which must complete and read back.
* The shift in the ``reset_tap`` run checks that the macros keep their words
  (case C3), not the chains. The scan outputs are not read, since the chains
  exist only in the netlists and are checked by the netlist shift
  simulations. After the shift every output is ignored until test mode has
  been left inside both resets.
* The miss bandwidth takes the round trip of one MSHR entry as the isolated
  miss latency less the isolated hit latency. A fill's target may reach the
  port one cycle sooner than a hit from S2, so this round trip can be one
  cycle short of the entry's hold time, which makes the bound about 2%
  stricter. The two-bank phase compares each bank with its own rate alone
  and does not judge the shared fill queue's order.
* The stream phases measure the rate and leave the goal to the sign-off's
  goal check, so a rate under 1.99 does not fail the run.
* ``STATUS`` bit 17 is only used to wait for a configuration transfer.
* The first choice of each response merge after reset is checked on two of
  its inputs only, by responses that meet because a tag write holds one
  request in its bank's input stage for a cycle. A change of the pipeline's
  timing can keep them from meeting, and the check then fails.
* The register reads in test mode are made with ``scan_en`` low, so the AHB
  slave is seen working on ``clk`` only in the capture mode.
* Every macro has one stuck bit in the listed run, so a fail-any flag that
  follows only some of the macros is not seen. Only a bit stuck as it is read
  is modelled.
* Some state cannot be told apart at the ports and is left unchecked. The
  accessed masks and PLRU bits that a tag clear zeroes are rewritten before
  any use, because every way is allocated again before it can be a victim. A
  fill-queue entry's count of sent targets is zeroed by each arriving fill
  before it is read. The BIST address outside the March and the miss-bus data
  of an empty slot are read by nothing.
* The configuration start order is checked on THRESH writes only. A write
  that reaches the core early by less than the gap between the 27-cycle limit
  and the 9 to 14 cycles seen on the RTL is not seen.

7 Checks on Bad Inputs
======================

Each check added for the review rows R14 to R16, case C3, the test clock mux
rule and the mutants that outlived the earlier runs was run once on an input
that it must reject, as listed below. The edits were made in scratch copies of
the bench or the RTL and are not kept.

============================  ===================================================  ==============================
Check                         Bad input                                            Seen
============================  ===================================================  ==============================
Isolated hit latency          ``HIT_LATENCY`` edited to 9, then to 11              ``workload`` fails on each of
                                                                                   the 16 isolated hits
Macro words through a shift   ``+scan_hold_poke``                                  ``reset_tap`` stops on the
                                                                                   model's ``$error``
Macro words through a shift   Top mutant 31: ``scan_en`` stuck at 0 in the         ``reset_tap`` stops on a data
                              ``scan_en && test_mode`` qualifier                   macro word written in the shift
BIST results per macro        Results of banks 2 and 3 swapped in the top RTL      ``bist_stuck`` fails on macros
                                                                                   16 to 31
Test clock mux rule           ``test_mode`` set through SCAN_SETUP with both       ``reset_tap`` fails
                              resets high
Test clock mux rule           ``rst_n`` released 4 cycles after ``test_mode``      ``reset_tap`` fails
                              fell
Miss bandwidth                The RTL before the bank's issue turns (review R15)   ``ordering`` fails, see below
Fill credit loop              Top mutant 0: in bank 6 the fill-queue entry behind  ``ordering`` fails on credits 6
                              the head never completes in the head's freeing       to 8 of bank 6, 9, 10 and 11
                              cycle                                                cycles after credits 2 to 4
Configuration start order     Top mutant 108: the held configuration word loaded   ``ahb_tap`` fails in 7 of the
                              in every ``hclk`` cycle but the one that starts a    32 phases, the write 36 cycles
                              transfer                                             ahead of ``STATUS[17]``
============================  ===================================================  ==============================

The miss-bandwidth check failed on the RTL of commit 2050f42, before the
bank's fill queue and issue rule were changed for review row R15. Bank 0 alone
returned 7.09 B a cycle against 12 x 32 B per 46 cycles (8.35 B, of which 95%
is 7.93), and with two banks missing at once each returned 6.72 B a cycle,
just under 95% of its own rate (6.74). On the present RTL, where fills and
requests take turns at issue, bank 0 returns 8.00 B a cycle, and 8.00 B a
cycle with bank 5 missing at once (sign-off run of release 1.0.2).

8 Coverage and Mutants
======================

The sign-off's coverage and mutant checks ran on the twelve runs at both
levels in the whole sign-off run of release 1.0.2 (commit 47d1f94,
``runs/signoff_1_0_2.rst``), on the frozen RTL of commit 39e9445. The
results are listed below. The sign-off run of release 1.1 (commit e2d5407,
``runs/signoff_1_1.rst``), on the same RTL and testbench, gave the same
coverage, the same caught mutants and the same survivors.

=========================  ===============  ===============
Figure                     ``whelk_bank``   ``whelk_l1d``
=========================  ===============  ===============
Lines covered              99.60 %          99.67 %
Branches covered           99.22 %          99.50 %
Mutants caught, all        28 of 30         29 of 30
Mutants caught, control    19 of 20         20 of 20
=========================  ===============  ===============

The lines and branches left uncovered are the reservation case of a new
request in the cycle of a replay cancel in the miss and response queues,
which cannot occur because no request issues in a replay cycle, and the
controller state codes that the BIST state machine never takes. The mutants
of the collars' compare and first failing address are caught by the stuck-bit
part of the ``bist`` run, because no run with good macros can see them. The
top's mutant of the ``scan_en`` qualifier in the macro disable is caught by
the shift in the ``reset_tap`` run, where a data macro is written after
``scan_en`` has risen.

Top mutants 0 and 108 survived a run on the RTL of commit 39e9445 with the
bench of commit ced3987, and the bench has caught them since, mutant 0 by the fill credit loop of the ``ordering`` run and mutant 108
by the configuration start order of the ``ahb_tap`` run (section 7). Mutant 0
frees the second of two fill-queue entries that complete in consecutive
cycles one cycle late, which shows only in the fill credits returned while
fills wait in the top fill queue. Mutant 108 reloads the held configuration
word in every ``hclk`` cycle except the one that starts a transfer, so a
write made as a transfer starts reaches the core one transfer early.

Top control mutant 93 (``in_valid`` stuck at 1 in the data load of miss stop
6, so that the data of an empty slot is copied as well) was proved equivalent
in the run on the RTL of commit 39e9445. In the whole sign-off run of release
1.0 and in two later mutant runs of the top, each made while other work loaded the machine, its
proof did not finish and left empty logs, so it was counted as a survivor.
In the whole sign-off runs of releases 1.0.1 and 1.0.2 it was no survivor,
and the top's count is 29 of 30 mutants and 20 of 20 control mutants, with
top mutant 16 the one survivor. No run can catch an equivalent mutant, and
none was written for it.

The mutants that survive are listed below, each with the reason, found by
reasoning from the RTL, that no stimulus at the ports can show it.

===========================================  =================================================
Surviving mutant                             Reason
===========================================  =================================================
Bank 14: the tag clear's write of the PLRU   A set's PLRU bits are read only when all four
bits of set 23 goes to set 7 (bit 4 of its   ways are valid. After a clear the ways are
address inverted)                            allocated lowest first, and these four
                                             allocations write every bit, so the value left
                                             by the clear is never used. Set 7 is cleared
                                             twice in the same clear, while nothing issues
Bank 28: the reset value of fill-queue       The count is read only while its entry holds a
entry 0's sent-target count is 1             fill, and each arriving fill zeroes it
Bank 93: the accessed mask and PLRU bits of  A way's accessed mask is zeroed when the way is
set 24 are not cleared by a tag clear        allocated and is read only for a valid victim,
                                             so it is always rewritten after the clear. The
                                             PLRU bits are unused as for bank mutant 14
Top 16: the BIST address follows the March   The operation is none outside the March, so no
counter outside the March                    collar enables its macro or compares a read,
                                             and the address reaches only the address pins
                                             of disabled macros
===========================================  =================================================

9 Miss Bandwidth Streams
========================

The miss bandwidth figures of the specification come from ``make
miss-streams``, which runs outside CI and takes about 1 s with its four
parallel runs. Its testbench ``tests/cases/perf/whelk_miss_stream_tb.sv``
lies outside ``tb/``, so the sign-off does not read it. It drives
``whelk_l1d`` with the port drivers, the L2 model, the AHB master and the
scoreboard of this bench, so every response is checked as in the runs
above. Unlike this bench it reads the MSHR valid bits of the banks and the
miss port's credit state inside the design, and so runs on the RTL only.

Each run brings the cache up, forces the fetch kind through THRESH, and
keeps four loads queued on each port that it uses, all to one bank a port.
The L2 answers every read after exactly L cycles and returns a miss credit
every cycle up to 64 held. The target runs the 13 streams of the
specification's table and two-bank paragraph, writes one log each to
``build/perf/streams`` and prints their figures. The plusargs are listed
below.

========================  ======================================================
Plusarg                   Effect
========================  ======================================================
``+kind=K``               ``present``: each load to a new sector of a line that
                          holds sector 0 alone; ``absent``: each to a new line,
                          fetched as one sector; ``whole``: each to a new line,
                          fetched whole
``+bank0=B``              Bank of port 0's stream
``+bank1=B``              Bank of port 1's stream, none without it
``+latency=L``            L2 latency in cycles
``+window=W``             Window in cycles (1,000 for ``present``, 1,600
                          otherwise)
``+lead=N``               Cycles from the stream's start to the window, 200
``+credit_percent=P``     Chance in percent that the L2 returns a miss credit in
                          a cycle, 100
``+whole_line=T``         Line threshold of a ``whole`` stream, 0
``+max_cut_loads=N``      Cut loads a bank may make, none judged without it
``+watchdog_ns=T``        Watchdog in simulated ns, 100,000
========================  ======================================================

Each run prints the three figures below for every bank it streams to. NAME
is ``miss_stream_K_bankB_LL``, with ``_with_bankC`` added in a two-bank run.

============================  ==========================================================
Figure                        Definition
============================  ==========================================================
``NAME_bytes_per_cycle``      Fill bytes a cycle of the bank, from the window's first
                              fill to the last that lies a whole number of
                              ``MSHR_ENTRIES`` fills after it, then ``bound=`` the lower
                              of ``MSHR_ENTRIES`` x 32 B / R and the tag-port bound,
                              and ``share=`` the rate as a percentage of the bound
``NAME_entry_cycles``         ``held=`` and ``idle=`` the mean cycles an MSHR entry is
                              held and left idle a use over the same span
``NAME_cut_loads``            Loads fetched whole whose read carries fewer sectors than
                              the line had missing, from the stream's start
============================  ==========================================================

A ``whole`` stream at a line threshold of 0 sets ``req_whole`` on every load,
and each of its loads goes to a new absent line, so a cut load is a read of
fewer than four sectors there. Other streams and thresholds count none.

A run fails when a setting is missing or out of range, when a port runs out
of loads inside the window, when the window holds too few fills for a rate,
when a miss message waits for a credit inside the window, when a read of a
whole-line stream inside the window fetches less than the whole line, when
a bank makes more cut loads than ``+max_cut_loads`` allows (make passes
``PERF_MAX_CUT_LOADS`` to the ``whole`` streams), when the scoreboard
reports an error, or when its watchdog fires. The target also
fails on a run over its time limit of 600 s, a run that ends without
``PERF PASS`` and a run that does not print one rate for each of its banks.
No share is judged, so a stream under its bound is reported and does not
fail.

``make miss-streams-bad`` runs the target on the nine bad inputs below, each
of which must fail. All nine were seen to fail, with the lines listed.

====================  =========================================  =========================================
Case                  Bad input                                  Seen
====================  =========================================  =========================================
``window-dry``        A present-line window of 2,000 cycles,     Port 0 out of loads for 693 cycles of
                      longer than the 384 free sectors can feed  the window
``short-window``      A window of 40 cycles                      10 fills in the window, fewer than 13
``no-latency``        A stream without its L2 latency            No L2 latency given
``few-credits``       ``+credit_percent=10``                     A miss message waited for a credit in
                                                                 1,423 cycles of the window
``sector-threshold``  A whole-line stream at ``+whole_line=7``   400 of 400 reads in the window fetched
                                                                 less than the whole line
``watchdog``          ``+watchdog_ns=1000``                      Watchdog at 1,000 ns
``time-limit``        A time limit of 0.01 s                     Simulator exit 124
``no-verdict``        The four-state reset check's testbench,    No ``PERF PASS``
                      which passes without a stream verdict
``three-banks``       A stream named with three banks            Not one rate for each bank
====================  =========================================  =========================================

The windows start 200 cycles after each stream, which is three round trips
at L = 50, and the runs repeat exactly with their fixed seed. On the RTL of
release 1.1 each whole-line run makes 2 cut loads before its window, as the
specification describes, and ``make miss-streams PERF_MAX_CUT_LOADS=0``
fails each of the three whole-line runs with ``bank 0: 2 cut loads, more
than 0`` (bank 7 in its own run).


10 Bank Unit Testbench
======================

The bank's own testbench ``tests/cases/bank/tb_whelk_bank.sv`` drives one
``whelk_bank`` with a reference memory, an L2 model and its checks of every
response, and looks inside the bank to count its cases. ``make bank-unit``
runs it on the RTL at 12 MSHR entries, as built, and at the 24 planned, in
about a second each, and CI runs it too. It sends the directed cases of the
pipeline model's findings first (F1, fill targets sent while stores fill the
response queue; F2, a partial store held in the input stage by a fill's tag
write; F3, a load that reaches the tag stage as its no-install fill
finishes, in an enabled and a disabled bank), then a stream of hits and
full stores with the ports always ready, 6,000 random requests with the
bank disabled for 800 of them, a BIST pass with one stuck bit in a data
macro and one in a tag macro, and traffic after the tag clear. The runs on
the frozen RTL read as below.

========  ========  =========  =======  ======  ===============  ========
Entries   Requests  Responses  Records  Errors  Hits per cycle   Verdict
========  ========  =========  =======  ======  ===============  ========
12        6,953     6,953      1,425    0       64 in 64 cycles  PASS
24        6,953     6,953      1,099    0       64 in 64 cycles  PASS
========  ========  =========  =======  ======  ===============  ========

``make bank-unit-bad`` runs it on a copy of the RTL with bit 0 of the
response data inverted (``tests/cases/bank/faults/response_bit.patch``),
which it fails with ``ERROR cycle 62: id 4: data 54cda261 expected
54cda260``.


11 Issue and Replay Rules of Release 1.2
========================================

Release 1.2 never cuts a whole-line load to one sector, replays a load for
want of entries at most once, and holds a load at issue only while no MSHR
entry is expected free. The target of the change was also that no load which
hits waits for the entry check at all, which release 1.2 misses (the
specification's section Functional ECO 1 gives the reason). These rules are checked by ``tests/cases/eco/whelk_bank_rules.sv``, a
checker that is bound into every ``whelk_bank``, and measured by the
testbench ``tests/cases/eco/whelk_hit_through_tb.sv``. Both read signals
inside the bank, so they run on the RTL only and are kept out of ``tb/``.
The checker reports through the scoreboard, so a broken rule fails the run
of whichever bench it is bound into with a ``BENCH ERROR`` line.

11.1 Checks
-----------

The checker samples the bank at every falling clock edge after reset and
outside a tag clear. Its checks are listed below.

====================  ==========================================================
Check                 Rule
====================  ==========================================================
Issue                 When the oldest request not yet issued is a load
                      (``next_valid``, ``next_load``), ``hold`` and
                      ``replay_wait_q`` are low and ``rsp_slot_free``,
                      ``miss_slot_free`` and ``evict_credit_free`` are high,
                      ``request_ready`` is high
Whole-line fetch      A load with ``req_whole`` that allocates an install entry
                      fetches exactly the sectors of the line that are neither
                      valid nor pending, the requested one included
Replay for entries    A load miss with no entry to merge into replays only when
                      fewer entries are free than four for a whole-line load
                      and one otherwise
One replay            An input-queue entry replays for want of entries at most
                      once before it commits
====================  ==========================================================

The issue check reports the first failing cycle of each bank and counts
every later one. For each input-queue entry the checker also counts the
cycles in which the issue premise held while ``request_ready`` was low, and
adds them up over the loads that hit. The replay check takes four entries
for every whole-line load, install or no-install, since release 1.2 counts a
whole-line load as four entries whatever its missing sectors.

The issue check has two modes. The first, by default, is the rule above. In
the second, selected by ``+load_entry_wait``, the check fails only when the
load is held while at least one MSHR entry is expected free at its S2. The
expected count is the free entries, less one for each load in S1 and S2,
plus one for each fill in S1 and S2 that found its entry. This mode judges
RTL whose loads still wait at issue for one entry.

11.2 Hits under a miss stream
-----------------------------

The testbench drives ``whelk_l1d`` with the port drivers, the L2 model, the
AHB master and the scoreboard of section 1, with the checker bound in. It
sets a line threshold of 0, so every load carries ``req_whole``, and loads
every sector of the four ways of sets 16 to 31 of one bank. Port 0 then sends
loads to new absent lines of sets 0 to 15 of that bank, each fetched whole,
and port 1 sends loads to random sectors of the loaded lines, so that every
load of port 1 hits and no miss evicts its lines. The L2 answers after a
fixed latency and returns a miss credit every cycle.

Before the warm-up the run replays one whole-line load as a no-install
miss. With the fills held, sector misses to four new lines of set 15 take
every way of the set and the rest of the MSHR entries, and a whole-line load
to a fifth line of the set then finds neither a victim nor a free entry. The
first fill frees a way, so the load comes back as the install of a whole
line, and an entry wait that recorded one entry for it would replay it a
second time. The run fails if the load does not replay at all, except in
the second mode, where the load waits at issue instead. The plusargs
are listed below.

========================  ======================================================
Plusarg                   Effect
========================  ======================================================
``+bank=B``               Bank of both streams, 0
``+latency=L``            L2 latency in cycles, 30
``+window=W``             Window in cycles, 1,600, at least 1,000
``+lead=N``               Cycles from the streams' start to the window, 200
``+miss_every=N``         A miss every N cycles, where port 0 otherwise keeps
                          four misses queued
``+load_entry_wait``      The issue check of section 11.1 in its second mode
``+watchdog_ns=T``        Watchdog in simulated ns, 100,000
========================  ======================================================

The run prints the figures below over its window.

=====================================  ===================================================
Figure                                 Definition
=====================================  ===================================================
``hit_through_hits_per_cycle``         Hits of the bank a cycle, then ``hits=`` and
                                       ``cycles=``
``hit_through_held_cycles``            Cycles that the hits spent held by the entry
                                       check, ``hits_held=`` the hits held at all,
                                       ``run_max=`` the longest hold of one hit in the
                                       whole run and ``with_entry=`` the hits held
                                       while an entry was expected free
``hit_through_hit_latency_cycles``     Mean cycles from port 1's handshake to its
                                       response, ``max=`` the longest
``hit_through_fill_bytes_per_cycle``   Fill bytes of the bank a cycle
=====================================  ===================================================

A run fails when any hit of the window was held by the entry check, when any
load was held by it in the window (in the second mode, only while an entry
was expected free), when the L2 reads a line of port 1, when a port runs
out of loads, when the window holds no fill, when the checker or the
scoreboard reports an error, or when its watchdog fires.

11.3 Targets
------------

The targets below run on the sources that ``make eco-source`` patches into
``build/eco/src``, except the check on bad inputs, which runs on the release
sources. Each runs outside CI.

==========================  =============================================================
Target                      Runs
==========================  =============================================================
``make eco-tb``             The bench's twelve runs of the bank's design file, with the
                            checker bound in (``ECO_TB_RULES=`` leaves it out), four at
                            a time, logs in ``build/eco/tb/runs``
``make eco-tb-unit``        The bank's unit bench of section 10 at 12 and 24 MSHR
                            entries, with the checker bound in
``make eco-hit-through``    Hits under the miss stream for bank 0 at L = 30, bank 0 at
                            L = 30 with a miss every 20 cycles, bank 7 at L = 30 and
                            bank 0 at L = 50, logs in ``build/eco/tb/hit``
``make eco-tb-bad``         The four hit runs, the third random run and the unit bench
                            at 12 entries, with the checker on release 1.1, then on
                            the patched sources the first random run with the checker
                            and a fill that drops its tag write while the fill behind
                            it is held in S1, and the two cases of section 12.3, each
                            of which must fail
==========================  =============================================================

``make eco-tb`` and ``make eco-tb-unit`` run the issue check in its second
mode, which is the rule of release 1.2 (``ECO_RULES_PLUSARGS``, empty for
the first mode). The hit runs hold the hits to the target in the first mode
(``HIT_RULES_PLUSARGS``), so ``make eco-hit-through`` fails on release 1.2
and stands as a listed miss.

On release 1.1 every case of ``make eco-tb-bad`` fails in both modes, as
listed below for the first, because a load with ``req_whole`` waits at
issue while fewer than four entries are expected free.

====================  ============  ========================================================
Case                  Hits a cycle  Seen
====================  ============  ========================================================
``bank0_L30``         0.051         81 of 81 hits waited for the MSHR entry check, 972
                                    cycles in all
``bank0_L30_M20``     0.080         118 of 128 hits waited for the MSHR entry check, 1072
                                    cycles in all
``bank7_L30``         0.058         93 of 93 hits waited for the MSHR entry check, 899
                                    cycles in all
``bank0_L50``         0.037         60 of 60 hits waited for the MSHR entry check, 1120
                                    cycles in all
``random3``                         Bank 3: load 3 held at issue, reservations free, no
                                    replay wait, 4 free, 3 expected
``unit``                            Load 1 held at issue, reservations free, no replay
                                    wait, 1 free, 2 expected
====================  ============  ========================================================

The whole-line fetch check fails on release 1.1 in the warm-up of every hit
run (``whole-line load 4 fetched sectors 0001 of the missing 1111``). The
two replay checks cannot fail there, since release 1.1 replays only when no
entry is free. They were run in the second mode on altered copies of the
patched RTL, with the hit run at bank 0 and L = 30 and the bench's random,
``ordering`` and ``predictor`` runs. A wait that ends when any entry frees
fails all but ``predictor`` (``load 2 replayed for want of entries 2
times``), and a tag stage that replays every miss with fewer than four free
entries fails all six (``load 4 replayed with 3 free entries for a fetch of
1``, in five of them). A wait
that records one entry for a whole-line load replayed as a no-install miss
failed the hit run only on a draft whose loads issued with no entry check.
The patched RTL waits at issue for one entry, so such a load never replays
for want of entries there, and the same alteration passes.

11.4 Results on the patched RTL
-------------------------------

The patch of ``eco/rtl.patch`` keeps a check at issue for one expected MSHR
entry on every load, hits included. The results of the targets on it are
listed below.

===================================  ======================  ======================
Target                               First mode              Second mode
===================================  ======================  ======================
``make eco-tb``, checker left out    12 of 12 pass           12 of 12 pass
``make eco-tb``                      0 of 12 pass            12 of 12 pass
``make eco-tb-unit``                 0 of 2 pass             2 of 2 pass
``make eco-hit-through``             0 of 4 pass             4 of 4 pass
===================================  ======================  ======================

The 13 miss streams of section 9 pass on the patched RTL with
``PERF_MAX_CUT_LOADS=0``, and every ``_cut_loads`` figure is 0.

Every failure in the first mode is the issue check, on a load held while no
entry was expected free (``load 2 held at issue, reservations free, no
replay wait, 0 free, 0 expected``). No run cut a whole-line load, replayed a
load early or replayed one twice. The hit runs give the figures below, with
release 1.1 for comparison.

===================  ============  ============  ======================  ===========
Run                  Hits a cycle  Release 1.1   Hits held (cycles)      Hit latency
===================  ============  ============  ======================  ===========
``bank0_L30``        0.056         0.051         30 of 90 (30)           77.0
``bank0_L30_M20``    0.259         0.080         102 of 414 (560)        26.7
``bank7_L30``        0.065         0.058         35 of 104 (35)          67.6
``bank0_L50``        0.041         0.037         22 of 66 (22)           103.7
===================  ============  ============  ======================  ===========

Where port 0 keeps four misses queued, the hits pass at about the rate of the
misses on either RTL. The bank issues its requests in order, and a hit
queued behind a whole-line load that replays waits for that load's entries
with it.



12 Fills of One Line and One Set in Release 1.2
===============================================

The bench of release 1.2 is the bench of ``tb/`` with ``eco/tb.patch``
applied, which ``make eco-source`` applies after the RTL patch, and it is
the bench that the sign-off of the patched bank runs. The patch adds a phase
to the ``ordering`` run that checks the dropped tag write of a line's fills
(specification, section Tag write forwarding and bubble). The scoreboard
cannot judge it, because a bank whose fills never drop their tag write is
correct and only slower, and a sector valid bit lost by a wrong drop costs
only a second L2 read. The phase runs on bank 0, where the sign-off places
its mutants, and then on bank 7, right after the miss bandwidth check, so
that the check sees the bank as release 1.1's run left it. It
lengthens the ``ordering`` run from 19,400 to 29,200 cycles.

12.1 Phase
----------

The phase clears the bank by disabling and enabling it and sets the L2
latency to 30 cycles. It then runs five rounds of set fills, five rounds
of line fills and twelve rounds of closed fills, each with the rest of the
cache idle. In some rounds, loads
of port 1 whose reads the L2 answers after 120 cycles first take the lowest
MSHR entries, so that the fills under test use the entries above them and
finish before those reads are answered. Over the rounds a fill of every
entry follows a fill of its set into S2.

In a round of set fills, with a dense and a line threshold of 7 so that
every miss fetches one sector, port 0 sends sector misses to four new lines
of one set. They take ways 0 to 3 in order, since the lowest invalid way is
the victim, and MSHR entries k to k + 3. The L2 holds the four reads until
all have arrived and then sends the fills back to back in a given order of
ways. The first and second fill of that order meet in S2 and S1, and so do
the third and fourth. The four sectors are then loaded again, one at a
time. The rounds are listed below.

=====  =================  ==============  =====================================
Round  Entries taken (k)  Order of ways   Pairs in S2 and S1
=====  =================  ==============  =====================================
1      0                  0, 1, 2, 3      0 then 1, 2 then 3
2      0                  1, 0, 3, 2      1 then 0, 3 then 2
3      0                  2, 0, 3, 1      2 then 0, 3 then 1
4      4                  0, 1, 2, 3      0 then 1, 2 then 3
5      8                  0, 1, 2, 3      0 then 1, 2 then 3
=====  =================  ==============  =====================================

A sector miss to sector 3 of a new line then gives the reference latency,
and two lines are given sectors 0 and 1. In a round of line fills, with the
line threshold at 0, a load of port 0 to sector 3 of a new line fetches the
whole line. The requested sector takes the lowest of its four entries and
sectors 0 to 2 the next three, so the fills of sectors 1 and 2, which each
follow a fill of their line, use entries k + 2 and k + 3. The four sectors
of the line are then loaded, one at a time. The entries are taken by loads
to the lines with two valid sectors, which fetch two sectors, and by loads
to absent lines, which fetch four, for k of 0, 2, 4, 6 and 8.

In a round of closed fills, also with the line threshold at 0, the L2 holds
the fills while a load of port 0 fetches a new line whole, on MSHR entries k
to k + 3. A store of port 0 to one sector of the line is then answered. It
sets no_install and closed on that sector's entry (specification, section
Stores), so that entry's fill installs nothing. The L2 then sends the four fills back
to back in a given order, in which the closed fill comes directly after an
install fill of its line. The installed sectors are then loaded one at a
time, and last the stored sector. The entries are taken by loads to absent
lines, four each. The requested sector takes entry k and the other three
the next entries in sector order, so over the rounds the closed fill uses
every entry and every place in the order but the first. The rounds are
listed below.

=====  =============  =========  =============  ===============  ============
Round  Entries taken  Requested  Closed sector  Order of fills   Install fill
       (k)            sector     (entry)        (sectors)        ahead of it
=====  =============  =========  =============  ===============  ============
1      0              3          3 (0)          0, 3, 1, 2       0
2      0              3          0 (1)          3, 1, 0, 2       1
3      0              3          1 (2)          3, 0, 2, 1       2
4      0              3          2 (3)          0, 2, 1, 3       0
5      4              0          0 (4)          2, 3, 0, 1       3
6      4              0          1 (5)          2, 3, 0, 1       0
7      4              0          2 (6)          3, 2, 0, 1       3
8      4              0          3 (7)          2, 0, 3, 1       0
9      8              1          1 (8)          3, 0, 2, 1       2
10     8              1          0 (9)          1, 0, 2, 3       1
11     8              1          2 (10)         1, 0, 2, 3       0
12     8              1          3 (11)         1, 0, 2, 3       2
=====  =============  =========  =============  ===============  ============

12.2 Checks
-----------

The checks of the phase are listed below. A hit answers in the isolated hit
latency of section 2.3, 10 cycles.

==================  ===========================================================
Check               Rule
==================  ===========================================================
Set fills           Each load of a sector after its set's fills answers in
                    exactly 10 cycles, and no L2 read is sent
Line fill latency   The whole-line load answers exactly 4 cycles after the
                    reference
Line fills          Each load of a sector after its line's fills answers in
                    exactly 10 cycles, and no L2 read is sent
Closed fills        Each load of an installed sector answers in exactly 10
                    cycles, and no L2 read is sent. The load of the stored
                    sector answers in exactly the reference latency, with one
                    L2 read of one sector
==================  ===========================================================

The 4 cycles of the line fill latency are derived as follows. Both loads
send one read on the same path, and the L2 sends a line's four sectors one a
cycle, lowest first, so the fill of sector 3 leaves the L2 three cycles
after the fill of a one-sector read would. The fills of one line pass the
tag port one a cycle, and only the last of them writes the tag word, so the
fill of sector 3 reaches S3 three cycles after a lone fill would. The fill
queue sends targets from its oldest entry only, and the entry of sector 2,
which has no target, frees in the cycle after its S3 (as the fills of the
fill credit loop check in section 2.3 do). The target of sector 3 therefore
leaves one cycle after its S3, where a lone fill's target leaves in its S3,
and the load answers 3 + 1 cycles after the reference. A bank whose fills
all write their tag words passes a line's fills as fills of different
lines, the third waiting in S1 through two tag writes, and answers 6 cycles
after the reference. If only the fill of sector 1 or only that of sector 2
keeps its tag write, the load answers 6 or 5 cycles after the reference.
Note that the order of the targets is taken from the RTL, since the
specification's section Fills does not state that targets leave from the
oldest entry only.

The fills of different ways in the set rounds must each write their tag
word. A fill in S2 that drops its write in favour of a fill of another way
in S1 loses its sector valid bit, because the fill behind writes only its
own way, and the load of that sector then misses.

In the closed rounds an install fill drops its tag write only for a fill
behind it that found an install entry. The fill of the closed entry found a
no-install entry, so the install fill ahead of it writes its tag word, and
the install fills after it read that word. Every installed sector is then
valid and hits. The closed fill writes nothing, so the stored sector stays
invalid in a present line, and its load allocates and fetches the sectors
that are neither valid nor pending, which is that sector alone. It is a
one-sector read in an idle bank, as the reference is, and so answers in the
reference latency. The store's write message goes ahead of that read on the
miss path, so the L2 returns the store's data, which the scoreboard checks.
A bank whose install fill drops its write ahead of the closed fill loses
that fill's sector valid bit, since the closed fill and the fills after it
write no word that holds it, and the load of that sector misses.

12.3 Checks on Bad Inputs
-------------------------

``make eco-tb-bad`` runs the ``ordering`` run, without the checker of
section 11, on three altered copies of the patched sources. They are the
mutants of the ECO's logic that survived the sign-off's mutant checks of the
bank and of the top before the phase and its closed rounds were added, and
stand as patches in ``tests/cases/eco/faults``. Their numbers are those of
the draws in which they survived. Each fails as listed below, in both
banks.

================  ====================================  ====================================
Case              Bad input                             Seen
================  ====================================  ====================================
``no_follow``     Bank mutant 26, ``s1_follows`` stuck  Line fill latency of 6 cycles in
                  at 0, so no fill drops its tag write  all five rounds
``follow_way``    Bank mutant 30, bit 0 of the way of   Set fills of round 4, the load of
                  MSHR entry 7 inverted in              way 2 answered after 56 cycles in
                  ``match_way``, so the input stage     bank 0 and 49 in bank 7, each with
                  holds the wrong way of that entry's   one L2 read, and a line fill
                  fills                                 latency of 5 cycles with k = 4
``follow_quiet``  Top mutant 94, the compare of         Closed fills of round 8, the load of
                  ``follow_index`` with entry 7 held    sector 0 answered after 56 cycles in
                  at 0, so the no-install bit of a      bank 0 and 49 in bank 7, each with
                  fill of MSHR entry 7 in S1 reads 0    one L2 read
================  ====================================  ====================================

The sign-off's mutant sits in one of the eleven OR gates of the unrolled
search loop, the one of entry 7, so the copy alters that entry alone. In
round 4 of the set fills the fill of way 3 on entry 7 carries way 2, so the
fill of way 2 ahead of it drops its tag write. The same alteration made on
each entry in turn, for bit 0 and then bit 1 of the way, failed the
``ordering`` run in all 24 copies. The top's mutant 94 also sits in one
entry's term of its loop, that of entry 7. The same change made on each
entry in turn, and on all entries at once, failed the closed round of each
changed entry in both banks, in all 13 copies. In these rounds the load of
the stored sector then hits, since the second read of the lost sector
fetched it too. The patched bench on the RTL of release 1.1 also fails, with
a line fill latency of 6 cycles in every round of both banks.

12.4 Results
------------

The results of the bench of release 1.2 on the patched RTL, and of the
targets of section 11.3 with it, are listed below. The mutant checks ran
with the ECO's design files of the bank and of the top.

======================================  ==============================================
Run                                     Result
======================================  ==============================================
Sign-off ``design`` and ``bench``       Pass, 14 of 14 and 15 of 15 items, the bench
                                        check in 57 s (most of it the simulator's
                                        build)
``make eco-bench``                      12 of 12 runs pass
``make eco-tb``                         12 of 12 runs pass, second mode
``make eco-tb-unit``                    Pass at 12 and 24 entries
``make eco-hit-through``                0 of 4 pass, as in section 11.4 (listed miss)
``make eco-tb-bad``                     10 of 10 cases fail as required
``make eco-miss-streams``               13 streams pass, whole lines at 92.2, 90.9
                                        and 94.4% of their bound
Sign-off ``mutants``, bank              Pass, 28 of 30 and 18 of 20 in control logic,
                                        mutants 26 and 29 caught by ``ordering``
Sign-off ``mutants``, top               Pass, 29 of 30 and 20 of 20 in control logic,
                                        mutant 96 caught by ``ordering``
======================================  ==============================================

In the sign-off run the ``ordering`` run takes 29,229 cycles and 0.8 s,
from 19,378 cycles and 0.9 s on the bench of ``tb/``, and the twelve runs
take 7.6 s together by the simulator's own walltimes. Its miss bandwidth
figure of two banks together reads 7.97 B a cycle there, where it read 8.00
before the closed rounds were added and still reads 8.00 in the project's
simulator. The RTL is the same, and only the state left by the earlier
phases differs. The bench's limit for that figure, 95% of the bank alone,
is 7.60 B a cycle.

The bank's mutant check took 312 s and the top's 726 s, each at four runs
at a time. Both draws differ from those of section 8, since the patched RTL
differs. In the top's draw mutant 96 holds the compare of
``follow_index`` with entry 7 at 0 in bank 0, the change of
``follow_quiet``. The survivors lie outside the ECO's logic. In the bank's
draw mutants 14 and 93 are those of section 8, with the same reasons, and
control mutant 110 holds the tag clear's set compare of one set at 1, so
that set's accessed mask and PLRU bits are zeroed in every cycle of a clear
rather than in one. Nothing issues and no fill enters the tag stage during a
clear, so the bits are zero at its end either way and no stimulus at the
ports can show the change. Mutant 30 of the bank's draw inverts bit 0 of the
value that reset writes into the sent-target count of fill queue entry 0.
The count of an entry is read only while the entry holds a fill, and every
fill that enters the entry writes it to 0, so the reset value is never
read. The top's draw leaves only mutant 16, in the BIST controller's address
logic, as in the top's earlier draw. The reasons for mutants 30 and 110 were
found by reasoning from the RTL and were not proved.


13 Checks of the Four Mends
===========================

The bench of the four mends is the bench of section 12 with
``eco/tb_2.patch`` applied after ``eco/tb.patch``, on the RTL that
``eco/rtl_2.patch`` mends. Each mend is checked against its rule in the
specification or the interface specification: a fill that matches no
outstanding read is dropped at the top, BIST done rises only after every
bank's clear and an abort before it leaves done 0, a bank's ``idle`` stays
low while a record waits for a credit, and the miss bus carries a write in
every cycle of an all-store stream. The phases run inside three of the twelve
runs, so the sign-off's bench runs them too, and each can also be run alone.
The miss bus of these tables is the one of ``eco/rtl_4.patch`` (section 15).

13.1 Phases
-----------

The phases are listed below with the run that holds each.

=====================  =================  ========================  ===========================================
Phase                  Run                Alone                     Rule
=====================  =================  ========================  ===========================================
Stray fill timing      ``ordering``, end  ``+test=stray_fill``      A fill that reaches the cache at or before
                                                                    the edge at which its read leaves answers
                                                                    no read. The load takes the data of its
                                                                    own fill, every fill credit returns, and
                                                                    the real fills install the line
Fill credit loop       ``ordering``                                 Section 13.2
Late BIST aborts       ``bist``, end      ``+test=bist_abort``      ``trst_n`` or a cleared run bit before done
                                                                    leaves done 0, and a run that is not
                                                                    aborted reads done 1
Store streams          ``workload``, end  ``+test=store_stream``    A write on ``l2_miss_`` in every cycle and
                                                                    one store answered a cycle (section 13.3)
Record wait            Bank unit bench                              ``idle`` low while a record waits in the
                                                                    bank for a credit, and until it leaves
=====================  =================  ========================  ===========================================

In the stray fill phase port 0 loads a sector of an absent line, every miss
fetching one sector, and the L2 sends a fill with the tag {bank, 0} that the
load's read will carry. The fill reaches the cache at each edge from 4
before the load's handshake to the one at which the read leaves, 11 edges
after it on the RTL. The case is repeated once on bank 7, and for a read of
a whole line with the fill naming each sector in turn.

The BIST phase first makes two runs that are not aborted, one from an idle
cache and one held in its drain by a read that the L2 holds. It then aborts
eight runs by a pulse of ``trst_n`` 10, 15, 20, 24, 28, 33, 41 and 48
cycles, and three by an update that clears the run bit 12, 24 and 37
cycles, before ``ls*_req_ready`` would rise, and reads done through the TAP
after each. In a run from an idle cache ``ls*_req_ready`` rises again
2,618 cycles after the scan that starts it.

13.2 Fill Credit Loop
---------------------

A stray never reaches a bank under the first mend, so the stray fills of
section 2.3 return their credits at once and the loop is measured with the
fills of reads that have left. For each bank in turn, port 0 loads sector 0
of two absent lines with the line threshold at 0, and the L2 holds both
reads until it holds all eight fills. It then sends them back to back, line
by line and lowest sector first, and the bench fails if the held fills are
not in that order. The fills of a line pass the tag port one a cycle, since
only the last of them writes the tag word. The fill of sector 0 has one
target and the others none, so each entry frees in the cycle after its S3,
as in the specification's loop table. The credits must then come back as
section 2.3 states, the first four in consecutive cycles and each later one
exactly 8 cycles after the credit four places before it.

Top mutant 0, rebuilt in a scratch copy in bank 6 alone, fails the
``ordering`` run with ``credit loop: fill credit 6 for bank 6 9 cycles
after credit 2, expected 8``, and credits 7 and 8 10 and 11 cycles after
credits 3 and 4, as in section 7. The ``no_follow`` case of section 12.3,
whose fills all write their tag words, now also fails this check in every
bank (credits 7 and 8, 10 cycles after credits 3 and 4), and
``follow_way`` and ``follow_quiet`` pass it. The check lengthens the
``ordering`` run by 629 cycles.

13.3 Store Streams
------------------

The ``workload`` run ends with all-store streams on both ports, to lines
loaded before so that every store hits. Port 0 stores to banks 0 to n - 1
and port 1 to banks 4 to n + 3, one bank a request in turn, for n from 1 to
4, and the L2 returns a miss credit every cycle. A window of 3,000 cycles
opens 300 cycles after each stream starts. Every cycle of the window must
carry a write on ``l2_miss_`` and no read.

The stores answered in the window then differ from its 3,000 writes only by
the change, between the window's two ends, in the stores that have been
answered but not yet written. Those wait in the miss queue of one of the
stream's banks (5 entries), in the miss bus, whose stops hold two messages
each but the west end's one (15), or in the head FIFO (4). The bench allows
16 for the bus, so the answered count must lie within 10n + 20 of the
window's cycles, which is 30 to 60 stores, or 0.980 a cycle at n = 4. The
bench prints that count's range over each window. The results with the
mends and on the sources of functional ECO 1 are listed below.

===  ====================  ====================  ========  ====================  ========
n    Answered, mends       Writes, mends         Held      ECO 1 answered        Writes
===  ====================  ====================  ========  ====================  ========
1    3,000 (1.000)         3,000                 12 to 13  3,000 (1.000)         3,000
2    3,000 (1.000)         3,000                 25 to 26  3,000 (1.000)         3,000
3    3,000 (1.000)         3,000                 37 to 38  2,809 (0.936)         2,812
4    3,000 (1.000)         3,000                 36 to 38  2,791 (0.930)         2,797
===  ====================  ====================  ========  ====================  ========

The ``FIGURE store_sectors_per_cycle_N_banks`` lines give the answered
rate. That rate alone does not decide the rule, since it moves with the
stores held at the window's ends while the miss port carries a write in
every cycle.

13.4 BIST Controller Unit Testbench
-----------------------------------

The controller's testbench ``tests/cases/infra/tb_bist_ctrl.sv`` drives
``whelk_bist_ctrl`` with a model of the collars and of the banks' clears.
Each bank registers ``bist_active`` and clears for 32 cycles from the cycle
after its copy falls, later still by a lag that the testbench sets for each
bank. It reads the controller's synchronized run bit and state only to
find the state that each abort reaches. ``make eco-bist-unit`` runs it on
the patched package, ``whelk_sync`` and controller in about a second. Its
cases are listed below.

===================  ==============================================================
Case                 Checks
===================  ==============================================================
Full run             The system goes idle late and once falls back busy. 1,280
                     writes, 1,280 reads, 511 descending address steps, one
                     collar clear and one bank clear, done after the last bank
                     clear and within 8 cycles of it, and no new run without a new
                     rise of run
Each bank last       Eight runs, each with one bank's clear 9 to 16 cycles late
                     and the others 0 to 3. Done as in the full run
Abort in the March   Run falls 100 cycles after the first read. The run ends,
                     done stays 0
Late aborts          A reference run, then one run for each lead of 1 cycle to
                     8 more than the reference's cycles from the fall of
                     ``bist_active`` to done (50 in all). A lead counts from
                     the fall of run to the edge at which done rose in the
                     reference. A lead of 4 or more must leave done 0, a
                     lead of 1 or 2 must end with done 1, and at least one abort
                     must reach the controller in each of the recover and clear
                     states
===================  ==============================================================

On the mended controller the testbench passes. Done rises 3 cycles after
the last clear ends, 42 cycles after ``bist_active`` falls with a lag of 5
cycles, and of the 47 judged aborts 4 reach the controller in the recover
state and 38 in the clear state. A fall 3 cycles ahead, which is 2.9
cycles since run changes 0.1 ns after an edge, also aborts. The interface
specification leaves a fall between two and three cycles ahead to the
synchronizer's phase, so the testbench leaves the lead of 3 unjudged.

On the controller of functional ECO 1 the testbench fails with 14 errors,
which include ``full run: done rose -38 cycles after the last bank clear
ended`` and ``done set with run fallen 4 cycles before it, in
BIST_RECOVER``. Two altered copies of the mended controller were run as
well and are not kept. One whose pending clears leave out bank 6 fails
with ``bank 6 clearing last: done rose -9 cycles after the last bank clear
ended``. One that takes no abort in the clear state fails with ``done set
with run fallen 4 cycles before it, in BIST_CLEAR``, at every lead up to 41.

13.5 Results
------------

The runs' lengths with the bench of section 12 on the RTL of functional
ECO 1, and with the bench of the mends on the mended RTL, are listed below
in core-clock cycles, as printed by ``make eco-tb``.

=====================================  ============  ============
Plusargs                               Section 12    Mends
=====================================  ============  ============
``+test=workload``                     6,223         20,433
``+test=random +seed=1``               18,348        18,323
``+test=random +seed=2``               21,131        21,065
``+test=random +seed=3``               22,842        21,543
``+test=predictor``                    23,164        23,034
``+test=ordering``                     29,216        34,205
``+test=reset_core``                   10,468        10,234
``+test=reset_fabric``                 5,249         5,257
``+test=reset_tap`` (shift window)     21,081        21,014
``+test=reset_all`` (random start)     11,150        11,328
``+test=bist`` with stuck bits         83,708        296,257
``+test=ahb_tap``                      25,026        25,224
=====================================  ============  ============

The runs alone take 4,455 cycles (``stray_fill``), 212,807
(``bist_abort``) and 14,304 (``store_stream``). The targets ran with
``ECO_PATCHES`` naming ``eco/rtl.patch``, ``eco/rtl_2.patch``,
``eco/tb.patch`` and ``eco/tb_2.patch``, and for functional ECO 1 the same
without ``eco/rtl_2.patch``. Their results are listed below.

======================================  ==================================  ==================================
Target                                  Mends                               Functional ECO 1 with the bench
                                                                            of the mends
======================================  ==================================  ==================================
``make eco-tb``                         12 of 12 runs pass                  9 of 12 pass, ``workload``,
                                                                            ``ordering`` and ``bist`` fail
``make eco-tb-unit``                    Pass at 12 and 24 entries           Fail at 12 and 24 entries
``make eco-tb-bad``                     10 of 10 cases fail as required     10 of 10 cases fail as required
Controller unit testbench               Pass                                Fail, 14 errors
======================================  ==================================  ==================================

The failures on the sources of functional ECO 1 are the mends' own checks,
as listed below. The ``ordering`` run also reports the data of each stray
that a load returned.

=============  ======================================================================
Run            First line of each check
=============  ======================================================================
``workload``   ``store stream on 3 banks a port: no write on l2_miss_ in 188 of 3000
               cycles``, then 2,809 stores answered, tolerance 42. At 4 banks 203
               cycles and 2,791 stores, tolerance 52
``ordering``   ``stray timing, sector miss, fill at handshake 1: load of sector 3 on
               bank 2 answered at edge 30618, before its fill at edge 30647``
``bist``       ``BIST aborted by trst_n 10 cycles before ls*_req_ready would rise:
               done reads 1``, for the six leads up to 33 cycles and the three
               cleared run bits
Bank unit      ``record wait: idle high in 50 of 50 cycles while a record waited
               for a credit, 3 until it left``
=============  ======================================================================

Built with the sign-off's simulator outside the sign-off, on the same
sources, the twelve runs all pass and take 7.2 s together, 3.5 s of it the
``bist`` run. The sign-off's limit for all runs is 40 s.

13.6 Closed Entries of Bank 0
-----------------------------

The bank's mutant check on the sources of the mends alters bank 0 alone, the
instance that the bank's design file names, and two of its mutants passed
every run. Mutant 19 leaves the closed flag of MSHR entry 7 clear when a
store closes the entry, while the store still sets its no_install bit.
Mutant 22 holds the found flag of the MSHRs' fill search at 1. The draw's
other survivors, mutants 14 and 30 and control mutants 93 and 110, alter
the same logic as the mutants of those numbers in sections 8 and 12.4 and
survive for the same reasons.

A closed entry also has no_install set, and an enabled bank merges no load
into a no-install entry, so mutant 19 can show only in a disabled bank.
There loads merge into open entries (specification, section Loads, case 6),
and only the closed flag keeps a load behind a store out of a fetch that
started before the store. By the specification's section Stores, that load
allocates an entry of its own, whose read follows the store's write on the
miss path, and so returns the store's data. The ``ordering`` run checked
this rule on every MSHR entry of bank 4 only (section 3), so the mutant in
bank 0 was never reached.

The ``ordering`` run now ends with the same phase on bank 0. Bank 0 is
disabled, and for k from 0 to 11 the L2 holds the reads of k sector misses of
port 0, which take MSHR entries 0 to k - 1, and of a miss to sector k mod 4
of a new line, which takes entry k. Port 0 then stores a full sector to that
sector and loads it again, and 40 cycles later the L2 sends the held fills.
Bank 0 is enabled again at the end. The checks of each round are listed
below. The read check also applies to the phase on bank 4, whose stores keep
their random byte enables.

``eco/tb_6.patch`` adds a second load of the sector to each round, 16
cycles after the store. The sign-off's mutant 19 on the sources of
``eco/rtl_3.patch`` holds the closed flag of entry 7 for one cycle after the
store and then clears it, and survived the first load, which follows the
store so closely that its lookup still found the entry closed; the second
load finds it open again, merges and returns the fetch's data from before
the store. On scratch copies in the project's simulator, that mutant passed
the ``ordering`` run without the second load and fails it with it (``port 0
id ab1 load 0e4003d060 returned fe1e3583..98860466``), and a closed flag of
entry 7 that is never set fails it both ways.

==========  ===================================================================
Check       Rule
==========  ===================================================================
Load data   Each load returns the store's data, as the scoreboard requires of a
            load that follows a store on its port. A load merged into the
            closed entry returns the held fetch's data, which differs from a
            full-sector store in every byte
L2 reads    The loads send exactly one L2 read between the store and the end
            of the round
==========  ===================================================================

The mutants were rebuilt as patches of scratch copies of the mended sources,
each acting in bank 0 alone, and the sign-off's mutant check was not run
again. The results in the project's simulator are listed below.

=============================================  ===============================================
Sources and bench                              Result
=============================================  ===============================================
Mended RTL, bench with the phase               ``make eco-tb``, 12 of 12 runs pass
Mutant 19, bench of the mends                  ``ordering`` passes
Mutant 19 in every bank, bench of the mends    ``ordering`` fails in the phase on bank 4
Mutant 19, bench with the phase                ``make eco-tb``, 11 of 12 pass and
                                               ``ordering`` fails in the round of entry 7
Mutant 19 moved to each entry in turn          ``ordering`` fails in the round of that entry,
(12 copies), bench with the phase              in all 12 copies
Mutant 22, bench with the phase                ``make eco-tb``, 12 of 12 runs pass
=============================================  ===============================================

Each failing round reports two errors, the first from the scoreboard and the
second from the read check, as in the round of entry 7:

* ``port 0 id a9d load 0e4003d060 returned fe1e3583..98860466, expected one
  of 8b55d325..55135adf``
* ``closed entries: the load behind the store into the fetch on MSHR entry 7
  of bank 0 sent 0 L2 reads, expected 1``

The phase lengthens the ``ordering`` run by 1,741 cycles, from 34,205 to
35,946, and the twelve runs of ``make eco-tb`` took 7.1 s of wall time, four
at a time. Built with the sign-off's simulator outside the sign-off, on the
same sources, the ``ordering`` run passes in 35,749 cycles, and with
mutant 19 it fails with the same two errors.

Mutant 22 is listed below with the reason, found by reasoning from the RTL
and not proved, that no stimulus at the ports can show it.

===========================================  =================================================
Surviving mutant                             Reason
===========================================  =================================================
Bank 22 of the mends' draw: the found flag   The flag differs only for a fill that matches no
of the MSHRs' fill search (``match_found``)  valid entry. The top sends a bank only fills of a
stuck at 1                                   slot and sector with a read outstanding, from the
                                             cycle after the read leaves until the first fill
                                             of that sector is looked up, so a second fill is
                                             dropped. A read asks for exactly the sectors to
                                             which it allocated entries, and each entry stays
                                             valid from its allocation, before the read
                                             leaves, until its own fill's S2. A tag clear
                                             empties the MSHRs only after ``rst_n``, which also
                                             clears the top's table, or when they are already
                                             empty, because an enable change waits for them
                                             and a BIST run starts only on an idle cache.
                                             ``hresetn`` and ``trst_n`` reach a bank only
                                             through these two. Every fill that reaches a bank
                                             therefore finds its entry
===========================================  =================================================

Two scratch runs support the reason. A monitor of the fills that issue in
each bank saw 61,516 over the twelve runs, all with an entry, and saw 30
without one in the ``ordering`` run on sources without the mends' stray
filter. A run on bank 0 that sent a second fill of a sector 1 to 12 cycles
after the first, with another read of the bank held, passed with mutant 22,
and no second fill issued in the bank.


14 Shares of the Miss Port
==========================

The rule is the interface specification's, section Banks on the miss port:
the banks that hold messages share the miss port equally, and a bank whose
messages need less keeps their rate. ``eco/tb_5.patch`` adds its phase at
the end of the ``workload`` run, after the store streams, so the sign-off's
bench runs it and the bench keeps its twelve runs; ``+test=miss_share`` runs
it alone. The L2 returns a miss credit every cycle.

===================  =====================================================  ==================================
Case                 Stimulus                                               Pass when
===================  =====================================================  ==================================
Two banks storing    THRESH 0x0000_0103, L2 latency 2 cycles. Four lines    each bank's stores answered a
(banks 0 and 7, 4    of each bank loaded whole, then port 0 stores to       cycle over 3,000 cycles, after
and 3, 0 and 4)      those of the first bank and port 1 to those of the     300 of start, are at least 0.45,
                     second whenever its queue holds fewer than three,      and every cycle of the window
                     nine in ten full stores, so every store hits           carries a write on ``l2_miss_``
A far bank's misses  THRESH 0x0007_0107, L2 latency 30 cycles. Port 1       bank 7's fill bytes a cycle with
beside a near bank   loads absent sectors of bank 7, each a miss of its     the stores are at least 95% of
storing              own, first alone and then with port 0 storing to       its own alone, the rule that the
                     four present lines of bank 0 as above                  ``ordering`` run holds two banks
                                                                            on the fill queue to, and bank 0
                                                                            stores at least 0.45 a cycle
===================  =====================================================  ==================================

The 0.45 allows a tenth of an equal share. Bank 7 sits at the stop nearest
the head, so its misses alone reach 9.37 B a cycle, above the 8.00 of bank
0 in the ``ordering`` run. The results on the present sources and on the
sources without ``eco/rtl_3.patch`` and ``eco/rtl_4.patch``, whose stops
served their own message before a request from the east and kept one hole
request out at a time, are listed below (``make eco-tb``, and the same with
``ECO_PATCHES`` without the two patches).

======================================  =============================  =============================
Case                                    Present sources                Without the two patches
======================================  =============================  =============================
Banks 0 and 7 storing                   0.500 and 0.500                0.922 and 0.078
Banks 4 and 3 storing                   0.500 and 0.500                0.903 and 0.097
Banks 0 and 4 storing                   0.500 and 0.500                0.667 and 0.333
Writes in the 3,000-cycle windows       3,000 in each                  3,000 in each
Bank 7's misses alone                   9.37 B a cycle                 9.37 B a cycle
Bank 7's misses, bank 0 storing         9.37 B a cycle (100%)          2.45 B a cycle (26.1%)
Bank 0's stores beside them             0.707 a cycle                  0.923 a cycle
Messages on ``l2_miss_`` in that        3,000 of 3,000 (878 reads)     3,000 of 3,000 (230 reads)
window
``workload`` run                        passes, 48,828 cycles          fails
======================================  =============================  =============================

In the last case bank 7's misses keep their whole rate and bank 0's stores
take every other cycle of the port, so each of the 3,000 cycles carries a
message. The phase checks bank 0's share against 0.45 and no cycle count
there; section 15 checks that the port leaves no cycle empty.


15 Store Streams on Any Banks
=============================

The rule is the specification's, section Throughput: an all-store stream on
both ports reaches one sector a cycle, whatever its banks, and the interface
specification's, section Banks on the miss port: no cycle of the port is
left empty for a claim. ``eco/tb_7.patch`` adds three streams to the store
streams at the end of the ``workload`` run (section 13.3), so the
sign-off's bench runs them; ``+test=store_stream`` runs them alone. The set-up
is that of section 13.3: THRESH 0x0000_0103, eight lines of each bank loaded
first so that every store hits, an L2 that returns a miss credit every cycle
and answers in 2 cycles, and both ports presenting a full-sector store
whenever their queue holds fewer than three.

==========================  ===================================================  ==============================
Stream                      Banks                                                Pass when
==========================  ===================================================  ==============================
``bank0_shared_with_bank7`` port 0 stores to bank 0, port 1 to banks 0 and 7     stores answered a cycle and
                            in turn                                              cycles with a write on
``random_banks``            both ports to random banks of all eight              ``l2_miss_``, each over 3,000
``random_halves``           port 0 to random banks 0 to 3, port 1 to random      cycles after 300 of start,
                            banks 4 to 7                                         are at least 0.99, and no read
==========================  ===================================================  ==============================

The figures below are ``FIGURE store_sectors_per_cycle_<stream>``, the
stores answered a cycle. The ``workload`` run's are from ``make eco-tb`` on
the present sources and with ``ECO_PATCHES`` without ``eco/rtl_4.patch``,
whose stops let one empty slot pass for each claiming stop east of them
after each message, whether or not that stop held a message. The six seeds
ran ``+test=store_stream`` on scratch copies of the same two sources.

===========================  ======================  ======================  ======================
Stream                       Present, ``workload``   Present, seeds 1 to 6   Without, ``workload``
===========================  ======================  ======================  ======================
``bank0_shared_with_bank7``  1.000, 3,000 writes     1.000 on each           0.750, 2,250 writes
``random_banks``             1.001, 3,000 writes     0.993 to 1.001          0.989, 2,963 writes
``random_halves``            1.003, 3,000 writes     0.996 to 1.009          0.976, 2,935 writes
===========================  ======================  ======================  ======================

Without the patch the six seeds gave 0.750 on each, 0.955 to 0.985 and 0.968
to 0.999, and every seed failed at least two of the streams; the
``workload`` run failed all three. With the patch every seed passed. A
scratch bench of the miss bus alone, with eight sources that always or
sometimes hold a message, gave shares of 1/2, 1/3 and 1/8 of the port to
two, three and eight sources that always hold one, one message a cycle in
each of those cases, and each source's messages in order; it is not part of
the project.
