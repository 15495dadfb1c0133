.. ---------------------------------------------------------------------------
.. design_review.rst  Design review record and its cases
.. ---------------------------------------------------------------------------

==========================
Whelk-L1D Design Review
==========================

.. sectnum::
   :suffix: .

Architecture Review
===================

The architecture was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown by a failing case were kept. Every one was
accepted, and the architecture was changed as the table below states. Every
bench run named in the last column passed in the sign-off runs of releases
1.0.2 and 1.1 (``runs/signoff_1_0_2.rst``, ``runs/signoff_1_1.rst``), and
the netlist simulations named there passed on their routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fills could not be refused, but a fill needs the tag port twice. 24
       fills to one way of one bank on consecutive cycles overwrote each other
       in the router, the lost MSHR entries never freed, and the bank
       deadlocked.
     - High
     - Credit-based fill port, an 8-entry fill queue at the top and a 4-entry
       fill queue per bank. Fills issue one every two cycles and take turns
       with requests, so a fill waits for at most one request.
     - Bench run ``ordering``: every MSHR of one bank filled back to back into
       way 0 with partial stores in flight. Protocol model (``make model``).
   * - R2
     - Responses had no flow control. Four loads merged on one sector of bank
       0, under a hit stream on port 0, gave the port more responses than it
       carries, and a no-install fill's data was held nowhere else.
     - High
     - Flow control from bank to port. A response slot is reserved at issue,
       and a fill stays queued until its last target is sent. The hit
       latency is defined for an otherwise idle bank and port.
     - Bench run ``ordering``: merged fills on one port under a hit stream, one
       response per ID. Isolated-hit latency in run ``workload``.
   * - R3
     - With no line-valid bit, two misses to one set after reset took the
       same way, so line X's fill was installed under Y's tag and a load of Y
       returned X's data. Cleared words also matched addresses with tag 0.
     - High
     - Line-valid bit in the tag word, needed for a match. Victims are chosen
       only among ways with no pending install entry.
     - Bench run ``ordering``: two misses to one set in consecutive cycles
       after reset, and addresses with tag 0. Protocol model of the pipeline.
   * - R4
     - A whole-line miss put four entries under one request tag. After a
       store and a new load of sector 2, the old fill matched both entries by
       line and sector and could install data from before the store.
     - High
     - Each entry keeps its request tag slot, and a fill selects its entry by
       {slot, sector}.
     - Bench run ``ordering``: whole-line load, store and load to one sector
       before the fill returns. Protocol model.
   * - R5
     - Two allocations a cycle against one predictor update a cycle dropped
       about 80 of 192 records in a warm miss stream. Allocations into
       invalid ways sent false records with PC hash 0.
     - Medium
     - A record is sent only for a valid victim. A record credit is reserved
       at issue, so no record is dropped.
     - Bench run ``predictor``: two-port miss stream, predictor contents
       against the reference model.
   * - R6
     - ``test_mode``, a TAP bit, also forced the TAP's own reset inactive. A
       TAP that powered up with ``test_mode`` set could not be reset, and
       ``rst_n`` then had no effect.
     - High
     - TAP flip-flops reset from ``trst_n`` directly with no forcing.
       ``trst_n`` and Test-Logic-Reset clear ``test_mode``. Forcing applies
       to the ``clk`` and ``hclk`` synchronizers only.
     - Four-state reset simulation from an unknown start. Bench run
       ``reset_tap``: ``trst_n`` with ``test_mode`` set.
   * - R7
     - BIST took the macros with traffic and MSHRs live, so a load returned
       collar data, a late fill corrupted a macro, and misses from before the
       run hung after the clear. ``bist_active`` was held constant in func
       mode, which left its path to the collars untimed.
     - Medium
     - Ready is lowered and the macros are handed over only after the banks
       are idle and a stated wait. The banks clear after a run or an abort.
       ``bist_active`` is left free in func mode.
     - Bench run ``bist``: BIST started in mid-traffic and aborted by
       ``trst_n``. TAP-driven BIST simulation on the final netlists.
       Sign-off timing in func mode.
   * - R8
     - The L2 partner, reset with ``rst_n``, returned credits from the first
       cycle while the cache's counter was still held by its synchronizer and
       the tag clear. Up to 35 credits were lost and the miss port could
       hang.
     - Medium
     - ``l2_link_up`` output. Neither side sends a credit, a message or a
       fill while it is low.
     - Bench runs ``reset_core`` and ``reset_all``: L2 model returning credits
       in the first cycle that link-up allows, each reset alone and together.
   * - R9
     - Eight per-bank miss buses put about 3,600 nets on the cut east of bank
       2, 163% of the M4 and M6 tracks between the bank rows.
     - High
     - One segmented miss bus with a stop per bank, the port registers in the
       north channel, and the spine height set from the worst cut.
     - Global route of the top, with the congestion map in the run record.
       On run r17 it leaves 72 gcell edges over the adjusted capacity, all
       with free tracks, and detailed routing leaves no violation.
   * - R10
     - The skew budget left out OCV on the clock paths below the split and
       the top's leaf trees, about 130 ps against 120 ps. The 620 ps
       insertion budget exceeded 650 ps with the 5% late derate.
     - High
     - Top registers that talk to a bank hang on that bank's branch. Skew
       budget 30 + 40 + 20 + 30 ps, insertion budget 430 + 160 ps.
     - Flat clock script on the routed hierarchy, skew and insertion from the
       clock port at SS and FF.
   * - R11
     - The ready of the losing port in a bank conflict was needed in the same
       cycle, a combinational path from the north pins to the spine and back
       of about 260 ps against the 155 ps that the port budgets leave.
     - High
     - ``ls*_req_ready`` from a register, with a two-entry skid buffer per
       request port.
     - Sign-off port budgets and slack in func mode. Bench runs
       ``random``: bank conflicts with no request lost.
   * - R12
     - Bumps given as single source points read about 2.5% drop, over the
       top's share, and the bank's 0.6% share was about three times a block's
       usual own drop.
     - Medium
     - Source points across each bump's pad area on the M9 straps. Shares of
       2.0% for the top and 0.4% for the bank.
     - Sign-off IR drop at both levels, with the source points in the top's
       configuration.
   * - R13
     - With macros counted in utilization, a 146 x 110 um bank left 0.111 um2
       per instance at 63%, too little for the cells and their scan
       flip-flops, so the outline came out near 67%.
     - Medium
     - Bank sized with its macros counted, about 158 x 110 um, and the die
       derived again at about 674 x 332 um.
     - Floorplan script reporting bank utilization from the placed and final
       databases.

The same review found no fault in the tag stage (about 535 ps against the
882 ps left after uncertainty), the 9-stage hit latency, the pin counts on
every edge, M7 use over the banks, shift hold at the lockup latches, chain
balance and the cell counts against the sign-off command's capacity. It noted
that an all-store stream on both ports reaches only one sector a cycle,
because write-through shares the single miss port, so the throughput target
is measured with at most one store a cycle.


Second Review
=============

A second review, of the interfaces and behaviour fixed in the specification,
found the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A tag word written at the end of S3 is not yet in the macro when the
       request behind reads it, so two back-to-back misses to one absent line
       both allocate and the line is held in two ways.
     - High
     - The S3 tag write is forwarded to a request in S2 of the same set, and
       the request in S1 waits one cycle while S3 writes.
     - Bench run ``ordering``: back-to-back load misses to one absent line, and
       to different lines of one set. Protocol model of the pipeline.
   * - C2
     - A fill waited behind stores stalled for miss credits, and a fifth load
       to a sector with four targets held the tag stage, so the fill that
       would free the entry never passed and the bank deadlocked.
     - High
     - Response, miss-queue and record reservations at issue, replay of a
       load that finds no entry or a full target list, and fills that drain
       without miss credits.
     - Bench runs ``ordering`` (five or more loads to one pending sector) and
       ``random`` seed 2 (fills while miss credits are scarce).
   * - C3
     - During shift the macros' enables followed the shifting flip-flops, so
       the macros were written at random and capture patterns read unknown
       words.
     - Medium
     - Every macro is disabled while ``scan_en`` is high in test mode.
     - Netlist simulation ``make bank-scan-capture`` on the routed bank: a
       capture writes a known tag word, no macro is enabled at any of the
       following shift edges, and the next capture reads the word back.
       Bench run ``ahb_tap``: ``scan_en`` outside test mode leaves the cache
       working. Bench run ``reset_tap``: ``scan_en`` raised in test mode under
       a hit stream and random data shifted on all 64 chains, with every
       macro word compared against its copy from the start of the shift.
   * - C4
     - An AHB write whose address phase fell in the first ``hclk`` cycle
       after ``hresetn`` was lost, because the address-phase flip-flops were
       still held by the synchronized reset.
     - Medium
     - The address phase is captured in flip-flops reset by ``hresetn``
       directly, and ``ahb_hreadyout`` is held low in the data phase until
       the synchronized reset has ended.
     - Bench run ``reset_fabric``: AHB write in the first cycle after
       ``hresetn`` rises, then read back.
   * - C5
     - The BIST idle check looked only at the banks, so a request in a skid
       buffer or the crossbar, or a message on the miss or fill path, could
       reach a bank after the macros went to the collars.
     - Medium
     - The idle condition covers the skid buffers, the crossbar and both
       paths, and must hold for 16 consecutive cycles before the hand-over.
     - Bench run ``bist``: BIST started with requests in the skid buffers and
       misses outstanding.


Review After the First Full Pass
================================

After both levels had routed, the parts of the design changed since the
second review (tag write timing and re-read, reservations and replay, macro
disable in shift, the AHB address phase after reset, the response skid
registers and BIST entry) were reviewed again from the specification, the
interface specification and the RTL, by working cases cycle by cycle. The
cases below were found, and each is fixed in the RTL of this revision.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Each port holds a stream of hits on one bank of its own. A bank
       credit spent in one cycle was granted again only five cycles later,
       so four credits carried four requests in five cycles, 1.6 hits a
       cycle in all against the required 2.
     - High
     - Five input credits and five input-queue entries per bank, which cover
       the five-cycle loop counted in the specification.
     - Bench run ``workload``: two stream phases (banks 0 and 4, then 1 and
       5), ``FIGURE stream_hit_sectors_per_cycle`` 2.000 (goal at least
       1.99).
   * - R15
     - Twelve sector misses to one bank behind a 30-cycle L2. Two fill
       credits on a nine-cycle loop carried two fills in nine cycles
       (7.1 B a cycle), so the MSHRs were not the limit at the round trips
       that the specification stated.
     - High
     - Four fill credits and fill-queue entries on an eight-cycle loop (one
       fill every two cycles, the tag port's rate), fills and requests that
       take turns at issue, and loads that wait for free MSHR entries rather
       than replay. The specification states the loop, the round trip and
       both bounds.
     - Bench run ``ordering``: one bank's misses behind a fixed 30-cycle L2
       must reach 95% of 12 x 32 B per round trip (8.00 B a cycle), and two
       banks sharing the top fill queue 95% of their own rates (8.00 in
       the sign-off run of release 1.0.2).
   * - R16
     - The interface specification gave a load hit 9 cycles, the
       specification and the RTL 10, so a checker written from the interface
       failed on every isolated hit.
     - Medium
     - The interface specification states 10 cycles and the one cycle
       spare against the limit of 11.
     - Bench run ``workload``: every isolated hit must answer exactly 10
       cycles after it is taken (``FIGURE load_hit_latency_cycles`` 10).


Later Findings
==============

The protocol models, the specification's budgets and the first placements
found the cases listed below. Each was checked against the RTL of this
revision, and the last column names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A partial store held in S1 by a fill's tag-write bubble used up its
       empty issue slot, and the second fill's S3 data write met the store's
       S4 merge write (pipeline model).
     - High
     - The empty slot counts from the cycle the store leaves S1. The RTL
       already issued nothing while a partial store sat in S1.
     - Pipeline model fault run. Bank unit test, case F2 (``make
       bank-unit``).
   * - L2
     - A load in S2 during a no-install fill's S3 merged into the entry that
       the fill was about to free and never got a response (pipeline model).
     - High
     - The fill frees its entry at the end of its S2, the edge at which its
       targets are read, so no later load can merge into it.
     - Pipeline model fault run. Bank unit test in an enabled and a
       disabled bank, case F3 (``make bank-unit``).
   * - L3
     - A fill target and an issuing request could take the last free
       response slot in one cycle (pipeline model).
     - Medium
     - Fill targets use the response output register, not a queue slot, and
       issue counts stored and reserved entries only.
     - Bank unit test with stores filling the response queue, case F1
       (``make bank-unit``).
   * - L4
     - With four input credits, record credits of two and response and miss
       queues of four, one bank issued only 64 hits in 95 cycles, below one a
       cycle.
     - Medium
     - Response queue 6, miss queue 5 and one record slot in the bank.
     - Bank unit test (64 hits in 64 cycles, ``make bank-unit``). Bench
       run ``workload``.
   * - L5
     - At placement the top missed by 361 ps: the response ready chained
       through both merges into the banks, the fill bus crossed the spine in
       one cycle and the miss-bus stall and wait flag reached all eight stops
       in one cycle.
     - High
     - Registered ready between merge stages, a register stage on the fill
       bus, a pipelined stall and registered wait flags.
     - Placed timing of the top (run records).


Review of Functional ECO 1
==========================

The change of release 1.2 (specification, section Functional ECO 1) was
reviewed twice from the requirements, the specification and the interface
specification alone, by working cases cycle by cycle. The first review read
a draft in which loads issued with no entry check and a fill behind a fill
of its line moved on without reading the tag macro. The draft was changed
after its rows D1 and D4, and the second review read the rules of the
release. Rows D1 to D8 come from the first review and D9 to D15 from the
second.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With no entry check at issue, a load issued into full MSHRs just
       ahead of a fill replays, and issues again three cycles behind the
       fill's S2 instead of one. Sector streams lose bandwidth.
     - Medium
     - The check at issue stays, for one entry with or without
       ``req_whole``. Without it the streams lost up to 7.2% and the bench's
       ordering run failed its bandwidth check.
     - ``make eco-miss-streams`` (sector shares equal release 1.1's). Bench
       run ``ordering`` on the patched RTL.
   * - D2
     - A whole-line load that replays as a no-install miss with a need of
       one comes back as the install of a whole line once a way frees, and
       replays again.
     - Low
     - The wait records the line's missing sectors for a whole-line load,
       also when it replayed as a no-install miss.
     - Directed case of the hit runs (``make eco-hit-through``) and the
       checker's one-replay check in ``make eco-tb``. Pipeline model.
   * - D3
     - The text said that entry replays come only when the MSHRs are full.
       A whole-line load with three of four entries free replays too.
     - Low
     - Text restated: replays come from whole-line loads short of their
       sectors, from loads counted as one entry, and from full target lists.
     - Specification text.
   * - D4
     - The whole-line row of the tag-port table (2 cycles a sector) was
       neither a bound nor reached: a line costs 1.75 cycles with its fills
       back to back and 2.5 with requests between them.
     - Low
     - Row given as a range, and the rule changed to a dropped tag write,
       so that the last fills of a line no longer stall the load behind
       (see D10 for the final range).
     - Specification table. ``make eco-miss-streams``.
   * - D5
     - The steps of the round trip summed to L + 16 - k against the stated
       L + 17 - k.
     - Low
     - Row for the head FIFO's registered send added.
     - Miss streams: an entry is held 47.0 cycles at bank 0, L = 30.
   * - D6
     - The S2 replay now compares free entries with the fetch's sectors,
       and its path to the replay wait had no timing figure.
     - Low
     - Synthesis timing of the new endpoints in the specification, and the
       replay's count of four for a whole-line load (108.5 ps to
       ``replay_wait_q`` with ideal wires).
     - Layout gate of the ECO's bank, +6.4 ps.
   * - D7
     - The text said that a clear empties the bank's queues, which would
       drop fill targets still queued and requests waiting in the input
       queue.
     - Low
     - Text corrected to the RTL: a clear empties the MSHRs, accessed masks
       and PLRU bits, and the queues keep their contents.
     - RTL read (``whelk_bank_mshr.sv`` is the only queue-like unit with a
       clear input).
   * - D8
     - Counts of the change's text were made two ways (four cycles against
       seven), and the throughput text said every tag write stalls S1.
     - Low
     - Text corrected.
     - Specification text.
   * - D9
     - The bank's four fill credits on an eight-cycle loop carry one fill
       every two cycles, so the fills of one line pass one a cycle only as a
       burst of four. The table gave them 25.6 B a cycle.
     - Medium
     - Table and text restated with the fill path's 16 B a cycle.
     - Specification table.
   * - D10
     - A whole-line load issued right behind another is counted as one
       entry at issue, reaches S2 with none free and replays, so every line
       also costs one replayed tag read.
     - Medium
     - Whole-line row restated as 2 to 2.5 cycles a sector (12.8 to 16 B a
       cycle).
     - Specification table. The streams' rates are unchanged.
   * - D11
     - If the drop of a tag write ignored the hold of the fill behind in S1
       (fill X writes, then A and B of one line), A's word would be lost and
       the sector would read invalid after its data was written.
     - Low (medium if built so)
     - The RTL's condition includes ``!s1_stall``, and the text now names
       ``s3_tag_write_q`` among the decision's inputs.
     - Checker in ``make eco-tb``: a dropped write must go on in an install
       fill of its set and way in S2 (23 such holds in the first two random
       runs). ``make eco-tb-bad`` case ``drop_held``, which the scoreboard
       alone passes.
   * - D12
     - The routed bank of release 1.1 fills 64.3% of its core against a
       band of 63 +/- 1.5%, and the patched bank synthesizes to 451 more
       cells, about 70 um2, which would leave the band.
     - Medium
     - The ECO shrinks release cells with 60 ps of setup slack or more
       until the bank is back in the band, and reports its cells from the
       frozen check.
     - Floorplan check of the ECO's bank: 64.39% (``runs/bank_eco.rst``).
   * - D13
     - The tag-stage budget still showed release 1.1's path.
     - Low
     - Routed timing of the ECO, after which the replay counts a
       whole-line load as four entries, as shallow as release 1.1's.
     - Sign-off slack check of the ECO's bank: +10.8 ps setup, +9.8 ps
       hold.
   * - D14
     - Text that the change made wrong: fills of one line said to write
       once also with requests between them, the item in S2 said to be the
       fill that writes, the fill and issue texts unchanged.
     - Low
     - Text corrected.
     - Specification text.
   * - D15
     - No model run or test was named for the new bypass and stall
       exception.
     - Low
     - The pipeline model takes the rules of both releases, and the checker
       judges every dropped write.
     - ``make model``. ``make eco-tb``.


Faults Found at the Ports
=========================

Simulation of release 1.2 at its ports showed the four faults below. Each
RTL change of release 1.3 (``eco/rtl_2.patch``) answers one of them, and
each has a test of the project's testbench that fails on release 1.2's
sources and passes on release 1.3's (``doc/testbench.rst``, section 13).
No review was held of these changes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 27 28

   * - Row
     - Fault
     - Change
     - Test
   * - P1
     - A fill that reached the cache before its read left on ``l2_miss_``
       was taken by the MSHR entry already allocated for that read, so the
       load returned the stray's data.
     - The fill router keeps the outstanding reads by bank, slot and sector
       and drops a fill that matches none.
     - ``ordering``, stray fill timing.
   * - P2
     - A BIST abort in the last cycles of a run still set done, since done
       rose at the end of the recover state while the banks were clearing.
     - Done rises when every bank has finished its clear, and an abort is
       taken in every state until then.
     - ``bist``, late aborts; ``make eco-bist-unit``.
   * - P3
     - A bank's ``idle`` was high while an eviction record waited in its
       slot for a credit.
     - The quiet condition also requires the record slot to be empty.
     - Bank unit testbench, record wait.
   * - P4
     - The miss bus's wait flag went on holding stops after the waiting
       stop had inserted, so slots reached the head empty while stops held
       messages (0.931 stores a cycle on both ports).
     - Hole requests travel west and reserved slots come back in order,
       in place of the token and the wait flag.
     - ``workload``, store streams.

The change of row P4 gave a far bank only a small share of the miss port
beside a near bank with a message every cycle, which simulation at the
ports showed. ``eco/rtl_3.patch`` answers it, with a test that fails on the
sources without it and passes with it (``doc/testbench.rst``, section 14).
No review was held of this change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 27 28

   * - Row
     - Fault
     - Change
     - Test
   * - P5
     - A stop served its own waiting message before any request from the
       east and kept one hole request out at a time, so a stop d stops
       east of a stop with a message every cycle got about one slot in
       2d + 1 cycles (bank 7 stored 0.078 a cycle beside bank 0's 0.922,
       and its sector misses fell from 9.37 to 2.45 B a cycle).
     - Claims in place of hole requests and reserved slots: a stop lets one
       empty slot pass for each claiming stop east of it after each message
       it inserts, so the banks that hold messages share the port equally.
     - ``workload``, miss shares.

The claims of row P5 left slots empty for stops that no longer held a
message, which an all-store stream at the ports showed. ``eco/rtl_4.patch``
answers it, with a test that fails on the sources without it and passes
with it (``doc/testbench.rst``, section 15). No review was held of this
change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 27 28

   * - Row
     - Fault
     - Change
     - Test
   * - P6
     - A stop let one empty slot pass for each claiming stop east of it
       after each message, whether or not that stop held a message when
       the slot reached it, so slots reached the head empty while stops
       held messages (0.750 stores a cycle with port 0 on bank 0 and port 1
       on banks 0 and 7 in turn).
     - A hold register in each stop east of the west end, with a ready
       bit to the west; claims move east and only weight the choice
       between the bank's message and a passing one that are both there.
     - ``workload``, store streams on any banks.
