.. ---------------------------------------------------------------------------
.. specification.rst  Specification with floorplan, clocks and budgets
.. ---------------------------------------------------------------------------

=========================
Whelk-L1D Specification
=========================

.. sectnum::
   :suffix: .

Overview
========

Whelk-L1D is the L1 data cache of one GPU compute unit. It holds 128 KB in
eight line-interleaved banks, serves two load-store ports of 32 B sectors, and
sends its misses and write-through stores to the L2 over one credit-based miss
port, taking the returning data on one fill port. It is built in ASAP7 for
1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

The design is one top level, ``whelk_l1d``, that contains eight hardened
instances (``u_bank_0`` to ``u_bank_7``) of the bank partition ``whelk_bank``.
The top holds the request and response crossbars, a per-PC fetch predictor,
the L2 port arbitration, an AHB-Lite register slave on the fabric clock, the
memory BIST controller and an IEEE 1149.1 TAP. Each bank holds its tag and data
macros, its sector MSHRs and its own pipeline.

The RTL is frozen at commit 39e9445. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message
and in the design review record. Release 1.2 changes the bank's issue,
replay and fill rules by a functional ECO on the routed databases of release
1.1 (section Functional ECO 1). Release 1.3 mends four faults found at the
ports, in the fill router, the BIST controller, the bank's idle and the miss
bus, by the bank's ECO and a new layout of the top. This document describes
release 1.3.

The main figures are listed below. Figures marked as estimates are replaced
by measured values as the flow produces them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Capacity
     - 128 KB as 8 banks x 4 ways x 32 sets x 128 B lines, 4 sectors of 32 B
       a line
   * - Load-store ports
     - 2 request and 2 response ports, one 32 B sector each a cycle
   * - Hit throughput
     - 2 sectors a cycle with the ports on different banks and at most one
       store a cycle
   * - Load hit latency
     - 10 cycles without conflicts, against the specification's 11
   * - Miss handling
     - ``MSHR_ENTRIES`` sector MSHRs per bank (default 12, range 8 to 32),
       up to 4 merged loads per entry
   * - L2 ports
     - one 335-bit miss message and one 256-bit fill a cycle, credit based
   * - Clocks
     - ``clk`` 909 ps, ``hclk`` 2.5 ns, ``tck`` 20 ns, all asynchronous
   * - Memories
     - 64 macros: 32 fakeram_256x128 (data) and 32 fakeram_32x46 (tag)
   * - Placed instances
     - 42,042 per bank and 95,141 of the top's own (91,700 planned), 431,477
       in all, against the requirements' 30,000 at the top and 335,000 in all
   * - Outline
     - bank 169.3 x 119.2 um, die 722.3 x 362.9 um
   * - Test
     - 64 scan chains, March C- BIST on all 64 macros at 1.1 GHz, TAP with
       IDCODE, BYPASS, BIST and SCAN_SETUP

Every port, register and protocol seen from outside either level is specified
in the interface specification (doc/interface.rst). This document describes
how the design meets it and derives its sizes and budgets.

The message protocol of the miss and fill ports and the bank pipeline's
reading and writing of tag words are modelled in Murphi (model/murphi, run by
``make model``). Their results are recorded in doc/models.rst.


Address Map and Organization
============================

A request carries a 40-bit byte address that always names one 32 B sector.
Its fields are listed below.

======== ================ =================================================
Bits     Field            Use
======== ================ =================================================
[4:0]    byte in sector   must be zero, else the request gets an error
[6:5]    sector           sector within the 128 B line
[9:7]    bank             selects ``u_bank_0`` to ``u_bank_7``
[14:10]  set              set within the bank
[39:15]  tag              25 bits, held in the tag word
======== ================ =================================================

The line address on the L2 miss port is addr[39:7] (33 bits). Inside a bank a
line is named by {tag, set}, which is addr[39:10] (30 bits) and is carried on
the bank's ``req_line`` and ``miss_line``. Consecutive lines fall in
consecutive banks, so a linear stream of sectors moves to the next bank every
128 B.

Each bank holds 16 KB as 4 ways of 32 sets of 128 B lines. A line has one tag
word and four sectors, and each sector is valid on its own. The bank allocates
whole lines but fetches sectors, either the one requested or every missing
sector of the line, as the predictor decides.


Top Level and Hit Pipeline
==========================

Units
-----

The top contains the units listed below. Each is one module in its own file.

==================== ======================================================
Unit                 Function
==================== ======================================================
Skid buffers         2 entries per request port, with a registered ready
Request crossbar     bank select, conflict priority, input credits,
                     predictor lookup and the broadcast along the spine
Response crossbar    per port two 4:1 merges and one 2:1 merge into the
                     port output register
Predictor            256 saturating counters of 3 bits, one update a cycle
Eviction arbiter     2-entry record queue per bank, round-robin
Miss bus             8 stops with claims, 7 with hold registers, head
                     FIFO, miss credits
Fill router          fill queue, outstanding reads, credits, broadcast
AHB slave            registers on ``hclk`` and the configuration crossing
BIST controller      idle check, hand-over and the March C- sequence
TAP                  IEEE 1149.1 controller and its data registers
==================== ======================================================

Request path
------------

Each request port feeds a two-entry skid buffer. ``ls*_req_ready`` is driven
from a register and is high when the buffer will have room in the next cycle,
so no combinational path runs from a port input to a port output.

The crossbar takes the head of each skid buffer, selects the bank from
addr[9:7], looks up the predictor for both heads and registers up to two
requests, one per port, for broadcast along the spine. The broadcast registers
are duplicated, one copy for each half of the spine (banks 0, 1, 4 and 5, and
banks 2, 3, 6 and 7), so every bank input is driven from a register in its own
half. Each bank takes at most
one request a cycle and only while the crossbar holds an input credit for it.
When both heads address one bank, the priority bit decides which goes first
(the rule is given in the interface specification, under "Requests that
meet"), and the other waits in its skid buffer.

The crossbar starts with ``BANK_INQ_DEPTH`` (5) credits per bank after reset.
A bank returns a credit on ``req_credit`` in the cycle after an input-queue
entry commits in S2. The grant reads a registered credit flag, so a returned
credit is counted at the end of the cycle in which its pulse arrives and can
be spent in the next. The loop below is counted from the RTL, in the cycle
numbers of the hit pipeline table.

===== ===================== ===================================================
Cycle Place                 Step
===== ===================== ===================================================
1     crossbar              grant, credit spent, request registered for
                            broadcast
2     bank input queue      entry written, request issued into S1
3     S1                    tag read
4     S2                    commit, entry freed
5     bank output           ``req_credit`` high, crossbar count and flag
                            updated at the end of the cycle
6     crossbar              the credit is granted again
===== ===================== ===================================================

A credit is therefore away for five cycles, and five credits carry one request
a cycle into each bank, so a port held on a bank of its own issues every
cycle. A grant that used a credit in the cycle of its return would shorten the
loop to four cycles, but it would put the credit wire from the far bank into
the grant path, which drives ``head_pop`` and the skid buffers. The fifth
input-queue entry keeps that path within the crossbar.

The crossbar also computes ``req_whole``, the predictor's decision to fetch
the whole line on a miss, and ``req_err``, which is set when addr[4:0] is not
zero.

Response path
-------------

A bank's response goes to its port's merge tree. For each port there are two
4:1 round-robin merges, one for banks 0, 1, 4 and 5 and one for banks 2, 3, 6
and 7, then a 2:1 round-robin merge into the registered port output. Each 4:1
merge is laid out as a chain along the spine from its outer banks toward the
centre, so any east-west cut of the spine carries one response chain per port.
Stages hand over with valid and ready. The port output has no ready, so the
2:1 merge never stalls, and a 4:1 merge stalls only while the other one holds
the port, which in turn stops the banks behind it.

Each bank's response first meets a one-entry skid register of the crossbar.
A response that its merge takes in the same cycle passes the register by, and
one that loses the round waits there for a later cycle. A bank's ``rsp_ready``
is the register's empty flag, a flop beside the bank, so no bank output
reaches back into a bank through the merges in one cycle. Each 4:1 merge
writes into a two-entry buffer, and takes an input only while a registered
flag says the buffer is not full. A bank alone still sends one response a
cycle, because its responses pass the skid register by and the buffer holds
one entry while it is drained every cycle. The 2:1 merge keeps a single output
register, since the port never stalls it.

Hit pipeline
------------

The table below follows a load that hits, with its bank and response port
otherwise idle. Each row names the register that holds the request in that
cycle and the work that its outputs drive.

===== ===================== ==================== ==============================
Cycle Register              Place                Work in the cycle
===== ===================== ==================== ==============================
0     (port pins)           north edge           valid and ready high, written
                                                 into the skid buffer
1     skid buffer           north channel        bank select, priority, credit,
                                                 predictor read
2     crossbar              spine, each half     broadcast to the bank input
3     S1 bank input         bank, spine edge     tag macro address driven
4     S2 tag                bank                 tag read, compare, way select
5     S3 data               bank                 data pair address driven
6     S4 data out           bank                 data into the response queue
7     response queue        bank, spine edge     4:1 merge arbitration
8     4:1 merge             spine, near centre   2:1 merge arbitration
9     2:1 merge             spine centre         haul to the north channel
10    port output           north channel        ``ls*_rsp_`` outputs driven
===== ===================== ==================== ==============================

The request is on the ``ls*_req_`` pins in cycle 0 and its response is on the
``ls*_rsp_`` pins in cycle 10, so the load hit latency is 10 cycles, one under
the specification's limit of 11. The spare cycle is kept for a repeater
register on the longest haul (the 4:1 chain from an outer bank, or the path
from the spine centre to the north channel) should placement need one.


Bank Pipeline
=============

Stages
------

A bank has four stages. The work of each stage and what is sampled at its end
are listed below.

===== ================================================ =========================
Stage Work                                             Sampled at the end
===== ================================================ =========================
S1    bank input register, tag macro address from the  tag read of all four ways
      set
S2    tag ``rd_out`` with forwarding, compare, line    S2 results, MSHR
      and sector valid, way select, MSHR search,       allocation and merges,
      victim choice, release of reservations, replay   accessed mask and PLRU
S3    data pair address from the S3 way register       data read, or fill or
                                                       full-store write, tag
                                                       word write, miss message
S4    data pair ``rd_out``, partial-store merge        response queue,
                                                       partial-store write
===== ================================================ =========================

MSHR entries are allocated and targets merged at the end of S2, so the request
behind sees them in its own S2. The accessed masks and the PLRU bits are
updated at the same edge. A miss or write message enters the bank's miss queue
at the end of S3, and every response enters the response queue at the end of
S4.

Tag write forwarding and bubble
-------------------------------

A tag word is written at the end of S3, one cycle after the request behind it
read the macro. Two rules keep every request on the current word:

* A request in S2 whose set equals that of a tag write in S3 takes the word
  being written, for that way, in place of the macro's ``rd_out``.
* The request in S1 during a cycle in which S3 writes a tag word does not read
  the macro (it has one port). It stays in S1 and reads in the next cycle in
  which S3 writes nothing, so it sees the written word.

Two back-to-back load misses to one absent line therefore allocate once. The
first writes the tag word in S3 while the second is in S2 and sees the line
present through forwarding. A fill reads the tag port at the end of S1 and
writes it at the end of S3. Stores never write tag words.

Fills of one line issued back to back write the tag port once. An install
fill drops its tag write when a fill that found an install entry of the same
set and way moves into S2 behind it, in the cycle in which the first fill
moves to S3. The fill behind must not be held in S1 by a tag write in that
cycle, so the decision reads whether S3 writes the macros
(``s3_tag_write_q`` and ``s3_tag_drop_q``) as well as the input stage's
registers and the no-install bit of the entry of the fill in S1. The
forwarding itself is unchanged: it takes the word in S3 whether or not its
write was dropped. The fill
behind takes the first fill's word by forwarding and writes it one cycle
later with its own sector bit set, or passes it on in the same way to the
next fill of its line, so the dropped write loses nothing. A word whose
write was dropped is still forwarded to the item in S2, which is always that
next fill. With no tag write in S3, the fill behind does not wait in S1, so
up to four fills of one line pass one a cycle, and only the last of them
writes. Every other tag write stands, and the item in S1 waits through it as
before. Of fills of different lines issued back to back, the second follows
the first by one cycle and the third waits in S1 through the pair's two tag
writes, so such fills pass at one every two cycles.

Partial stores
--------------

A store whose byte enables are not all ones reads its sector at the end of S3,
merges the enabled bytes in S4 and writes the sector at the end of S4. The
issue logic knows this from ``req_be`` and leaves the next issue slot empty
(for fills too), so S3 is empty while the merged sector is written and no
data-pair access collides with it. A load of the same sector issued after the
gap reads in its S3 one cycle after the write and sees the merged data.

Issue, reservations and replay
------------------------------

Requests wait in the input queue (``BANK_INQ_DEPTH``, 5 entries) from their
arrival until they commit in S2. A request that arrives at an empty queue can
enter S1 at the same edge. Issue into S1 takes either the head of the fill
queue or the oldest request not yet issued. A request is ready when it can
make the reservations below. When a fill waits and a request is ready, the
two take turns. The request takes the slot if the last issue was a fill, and
the fill takes it otherwise. A fill that waits alone issues at once, so the
fill queue drains at one fill every two cycles while no request is ready, or
one a cycle for a burst of fills of one line. The turn is chosen from registered state and the
reservation checks only. A load that replays in its own turn leaves that
slot empty, and the fill issues in the next slot because replay wait is then
set.

A request issues only when it can reserve one response-queue slot, one
miss-queue slot and, for a load, one eviction-record credit. Reservations that
the request turns out not to need are released in S2 or S3. The tag stage
therefore never waits for the response queue, the miss queue or the record
queue. A request also does not issue during the tag-write bubble, in the slot
after a partial store, during a tag clear, while ``bist_active`` is high, or
while the bank is draining its MSHRs for an enable change.

A load also issues only when at least one MSHR entry is expected to be free
at its S2, with or without ``req_whole``. The expected count is the number of
free entries, less one for each load in S1 and S2, plus one for each fill in
S1 and S2 that found its entry. Every one of these reaches or leaves S2
before the new load does. A load that would find no free entry therefore
waits in the input queue and spends no tag read on a replay. The check comes
before the tag read, so a load that would hit also waits while no entry is
expected free. A whole-line load that finds fewer than four free entries in
S2 replays (section Loads) and does not fetch part of its line.

A load that in S2 finds fewer free MSHR entries than its fetch may take, or a
full target list in the entry it would merge into, is not held in S2. It and
the request behind it in S1 are cancelled and stay at the head of the input
queue in their order, because input-queue entries are freed only at commit.
Fills keep issuing meanwhile, and a fill in S1 behind a cancelled load is not
cancelled. A store never replays.

After a replay, requests wait before they issue again. A replay for want of
entries records the number of entries that the load needs, and requests wait
until the expected count of free entries reaches it. A load needs one entry,
and a whole-line load four, the most that its fetch can take, whatever the
number of its missing sectors and also when it replayed as a no-install miss,
since a way of its set can become eligible while it waits. The
expected count is the number of free entries, plus one for each fill in S1
and S2 that found its entry, plus one for a fill that issues in the same
cycle and found its entry. Each of these fills frees its entry before a
request issued after it reaches S2. While the wait lasts no request is in S1
or S2, since the replay cancelled both, and only fills change the count. A
fill can also install sectors of the load's line, which only lowers the
sectors that it fetches. The replayed load therefore finds its entries when
it issues again, and never replays twice for want of them. After a full target list,
requests wait until an MSHR entry frees in S2 or a fill that found its entry
issues, as before the change, since the full entry is freed only by its own
fill.

Entry replays come from whole-line loads that find fewer than four free
entries, which the count at issue does not foresee, from loads in S1
and S2 that take more entries than the one counted for each, and from full
target lists. Each costs one tag read and the issue slot of the request
behind it.

The issue rule keeps the properties below.

========================== ====================================================
Property                   Reason
========================== ====================================================
Fills always drain         A fill waits for at most one request between two
                           fills. The fill path depends on no reservation, no
                           miss credit and no MSHR entry.
No deadlock with every     A replayed load waits for entries that only fills
MSHR entry in use          free, and fills issue whenever no request is ready.
                           Every entry has a read sent and a fill owed, and a
                           load needs at most four entries, fewer than
                           ``MSHR_ENTRIES``.
A replay never blocks a    A replay sets the replay wait, so requests are not
fill                       ready in the next slot and the fill issues.
Store order against fills  Order is fixed at issue and kept by the pipeline
                           (forwarding, bubble, the slot after a partial
                           store). A store issued before a fill of its sector
                           closes the entry, so the fill installs nothing. A
                           store issued after it finds the sector valid
                           through forwarding and writes over it. Both orders
                           are correct, and the gap after a partial store
                           applies to fills as before.
Fill rate                  With no request ready, fills issue one every two
                           cycles, as the credit loop needs, and fills of one
                           line one a cycle.
========================== ====================================================

Bank queues
-----------

The bank's queues are listed below. The response and miss queue depths are
the smallest that keep one request a cycle issuing, from the loop between a
slot's reservation at issue and its release.

=============== ======== ======================================================
Queue           Entries  Sizing
=============== ======== ======================================================
Input queue     5        ``BANK_INQ_DEPTH``, one credit per entry, for the
                         five-cycle request credit loop
Fill queue      4        ``BANK_FILLQ_DEPTH``, one fill credit per entry, for
                         the eight-cycle fill credit loop at one fill every
                         two cycles
Response queue  6        reserved at issue (end of cycle 2), released when the
                         merge takes it (end of cycle 7), seen in cycle 8
Miss queue      5        reserved at issue, written at the end of S3, released
                         when the stop takes it
Record slot     1        in the bank, so that three loads can hold a record
                         reservation between issue and S2
Record credits  2        ``EVICT_Q_DEPTH`` of the top's queue for the bank
=============== ======== ======================================================


Memories and Word Layouts
=========================

Macros
------

Each bank holds eight macros, 64 in the design. They are listed below.

================ ====== ============ ============ =================== =========
Macro            Count  Index m      Words x bits Size (um)           Area (um2)
================ ====== ============ ============ =================== =========
fakeram_32x46    4      0 to 3       32 x 46      6.08 x 11.20        68.1
fakeram_256x128  4      4 to 7       256 x 128    16.72 x 84.00       1,404.5
================ ====== ============ ============ =================== =========

Every macro stands behind a wrapper (``sram_32x46``, ``sram_256x128``) that
also holds its BIST collar. A macro has one port. A read returns the word
after the edge at which ``ce_in`` was high, and ``rd_out`` is unknown after an
edge at which it was low, so the bank uses a macro's output only in the cycle
after its own read. A write replaces the whole word. The simulation models in
model/ behave so. The kit's behavioural view ORs the written data into the
word and is not used, because March C- fails on it.

Tag word
--------

Tag macro m holds way m. Its word for a set is laid out as below. A match
needs the line valid bit and an equal tag.

======== ===================== ================================================
Bits     Field                 Meaning
======== ===================== ================================================
[45]     line valid            the way holds a line
[44:20]  tag                   addr[39:15] of the line
[19:16]  sector valid mask     bit 16+s set when sector s holds data
[15:8]   allocating PC hash    ``req_pc`` of the load that allocated the line
[7:0]    spare                 written as zero
======== ===================== ================================================

Tag words are written whole, from the word read in the same pass (or the
forwarded word), because the macro has no write mask.

Data macros
-----------

The four data macros of a bank (m = 4 to 7, data macros 0 to 3) form two
pairs. Data macros 0 and 1 hold ways 0 and 1, and data macros 2 and 3 hold
ways 2 and 3. A sector is split in two 128-bit halves. The word address in
both macros of the pair is {set[4:0], sector[1:0], way[0]}, as shown below.

==================== ============================ =============================
Sector bits          Macro                        Word address
==================== ============================ =============================
data[127:0]          data macro 2 x way[1]        {set, sector, way[0]}
data[255:128]        data macro 2 x way[1] + 1    {set, sector, way[0]}
==================== ============================ =============================

A sector read or write therefore enables one pair for one cycle. The other
pair stays idle.

Flip-flop state
---------------

The accessed-sector masks (4 ways x 32 sets x 4 bits, 512 flip-flops), the
tree-PLRU bits (3 per set, 96 flip-flops) and the MSHRs are held in flops. The
MSHRs must be, because every entry is compared with the request in S2.


MSHRs, Fills, Stores and Eviction
=================================

MSHR entry
----------

One MSHR entry tracks one 32 B sector in flight. Its fields are listed below.

============== ====== =========================================================
Field          Bits   Meaning
============== ====== =========================================================
valid          1      entry in use
line           30     {tag, set} of the line
sector         2      sector fetched
way            2      way that will receive the data
slot           5      request tag slot sent to the L2 (0 to 31)
no_install     1      the fill writes nothing
closed         1      a store has passed, no later load may merge
targets        4 x 13 {port, id} of each merged load
count          3      number of targets (0 to 4)
============== ====== =========================================================

A slot is free when no entry holds it, and the lowest free slot is used for a
new read. There are 32 slots and at most ``MSHR_ENTRIES`` of them in use, so a
free entry always finds a free slot. The L2 tag of a read is {bank, slot}. A
fill selects the single entry whose {slot, sector} equals its own. In what
follows, a sector is pending when an open (not closed) entry with no_install
clear exists for it.

Loads
-----

A load in S2 takes the first case below that applies. Every load to a present
line sets the sector's accessed bit and updates the PLRU bits, whether it hits
or misses.

#. Error (``req_err``, or op 2 or 3). Nothing changes, and the response has
   err set.
#. Hit (line match, sector valid). The sector is read and returned.
#. Line present, sector pending. The load merges into the pending entry if it
   has a free target slot. With four targets the load replays.
#. Line present, sector neither valid nor pending. The load allocates. With
   ``req_whole`` it fetches every sector of the line that is neither valid nor
   pending, in one read message with that mask and one entry per sector, all
   under one slot. If fewer than four entries are free, it replays, also
   when it fetches fewer sectors, so a whole-line fetch is never cut short.
   The count of four keeps the replay decision off the compare's sector
   logic, as shallow as in release 1.1.
#. Line absent, and some way of the set is eligible as a victim. The victim
   is chosen as below, the tag word is written with line valid, the new tag,
   an empty sector mask and the load's PC hash, and the line's accessed mask
   is set to the requested sector alone. If the victim held a valid line, an
   eviction record {its PC hash, its accessed mask} is sent. Sectors are
   fetched as in case 4.
#. Line absent, and no way of the set is eligible. The load makes a
   no-install miss. It allocates one entry with no_install set for the
   requested sector alone. In an enabled bank it never merges into another
   no-install entry, which costs an extra L2 read but never a response.
   In a disabled bank loads merge into open entries. No tag word is written and
   no record is sent. With no entry free the load replays.

A load that replays changes nothing in that pass. A loaded sector and the
response's data are in the byte order of the interface specification.

Victim choice and tree-PLRU
---------------------------

A way is eligible as a victim when no entry with no_install clear names it
(closed entries have no_install set and do not count). The lowest-numbered
eligible way whose line valid bit is clear is the victim. Only when every
eligible way is valid is the tree-PLRU used.

Each set has three PLRU bits that point at the next victim:

* p[0] selects the pair (0 for ways 0 and 1, 1 for ways 2 and 3).
* p[1] selects within ways 0 and 1 (0 for way 0, 1 for way 1).
* p[2] selects within ways 2 and 3 (0 for way 2, 1 for way 3).

The victim is found from the root. The pair named by p[0] is taken unless it
has no eligible way, in which case the other pair is taken. Within the pair
the way named by its bit is taken unless it is not eligible, in which case the
other way is taken.

An access to way w, which is a load or store to a present line or the
allocation of a line into w, sets p[0] to the inverse of w[1] and sets the
bit of w's pair (p[1] when w[1] is 0, p[2] when it is 1) to the inverse of
w[0]. The other pair's bit is kept. Fills and errors do not update the bits,
and a clear sets all three to zero.

Fills
-----

A fill enters the bank's fill queue (4 entries) and takes turns with requests
at issue. In S2 it finds its entry and reads the targets. In S3 an install
entry writes its sector to the data pair and writes the tag word with the
sector valid bit set, unless the next fill of its line takes the word on (see
Tag write forwarding and bubble). A no-install entry writes nothing. The entry is freed at the end of the
fill's S2, the edge at which its targets are read, so a load in S2 one cycle
behind the fill can never merge into it. That load sees the sector valid
through forwarding and hits.

Fill targets are sent straight into the bank's response output register,
taking turns with the response queue's head, and use no queue slot. Targets
leave only from the fill queue's oldest entry, so in a burst of fills of one
line the last fill's target leaves one cycle after its S3. The
reservation at issue counts stored and reserved queue entries only, so a
target sent in the cycle a request issues cannot take the request's slot.

The fill keeps its queue entry until its sector is written and every target
has been sent a response, one a cycle through the response output register.
``fill_credit`` pulses in the cycle in which the entry frees. It comes from a
register loaded with the entry's next state, so the credit costs no cycle of
its own.

Stores
------

Every store that is not an error sends exactly one write message on the miss
path, carrying its sector, data and byte enables as given. Its effect on the
bank depends on the line:

* Sector valid. The enabled bytes are written, in S3 for a full sector and
  merged in S4 for a partial one.
* Line present, sector invalid. The data is not changed.
* Line absent, or bank disabled. Only the write message is sent.

In every case the store also sets no_install and closed on each open entry of
its {line, sector}. A later load then never merges into such an entry and
allocates a new one, whose read follows the write on the miss path. A store to
a present line sets the sector's accessed bit and updates the PLRU bits. The
store's response enters the response queue at the end of S4, after its data
is written and its write message is in the miss queue.

Eviction records
----------------

An allocation that evicts a valid line sends the record {PC hash, accessed
mask} of that line to the top at the end of S3. The bank holds one record
slot of its own and two credits for its queue at the top. Issue reserves one
of the three places for every load and S2 releases it when the load evicts
nothing. A record leaves the bank's slot when a top credit is free, and the
credit returns on ``evict_credit`` when the top pops the record, so no record
is ever dropped. With two places only, a load holding its reservation from
issue to S2 would let at most two loads issue in three cycles. Invalidation by a clear sends no records.

Disable and enable
------------------

``cfg_enable`` is the bank's bit of BANK_EN as applied in the core. When it
falls, the bank stops issuing requests, waits until its MSHRs are empty and
clears its tag words, accessed masks and PLRU bits (32 cycles). It then treats
every load as a no-install miss (case 6 above, merging allowed into open
entries) and every store as a write message only. When ``cfg_enable`` rises,
the bank again stops issuing, waits until its MSHRs are empty, clears, and
works normally. A change of ``cfg_enable`` while such a sequence or a BIST run
is in progress is acted on when it has finished. ``cfg_enable`` may change in
any cycle. The bank ends in the mode of its last value: a change undone before
its clear starts runs no clear, and a change during a clear takes effect at its
end without a second clear.

Tag clear
---------

A clear writes zero to the tag words of all four ways, one set a cycle, for 32
cycles, and empties the MSHRs, accessed masks and PLRU bits. The queues keep
their contents, and fills already past S2 go on sending their targets. The bank
issues no request during a clear and drives ``clearing`` high. A clear runs
after ``rst_n``, on every enable change and on the fall of the bank's
registered ``bist_active``.


Predictor
=========

The predictor holds 256 saturating counters of 3 bits in flip-flops, each
reset to 4, indexed by the 8-bit PC hash. It is read for both request heads in
the crossbar stage, and a miss fetches the whole line when the counter is at
least the line threshold.

The counters are retrained from eviction records. A record whose accessed
mask has a popcount of at least the dense threshold increments its entry (up
to 7). Otherwise, a popcount of at most the sparse threshold decrements it
(down to 0). The thresholds come from the THRESH register.

One record is applied a cycle in two stages: the entry is read, then the
incremented or decremented value is written one cycle later. The second stage
forwards its result to a record of the same entry in the first, so
back-to-back updates of one entry see each other. A lookup sees a value once
it is written, so a lookup in the cycle of the write sees the value before
the update. The read of the first stage is indexed straight from the record
register, and the match for the forwarding is taken from flip-flops only. The
core also reads the entry named by PRED_IDX every cycle for the status
transfer, on a read port of its own.

Records wait in a two-entry queue per bank and are served round-robin over
the banks. Each pop returns ``evict_credit`` to its bank.


Miss Bus and Fill Router
========================

Miss bus
--------

The miss path is one segmented bus along the spine to the east end. It has one
stop per bank, placed from west to east in the order 0, 4, 1, 5, 2, 6, 3, 7,
and each stop holds a pipeline register of the 335-bit message (valid, write,
address 33, sectors 4, data 256, byte enables 32, tag 8). Each stop but the
west end holds a second register of the same width for a passing message,
since nothing reaches the west end from the west. The bus moves one stop east
a cycle. A stop's register moves in each cycle without a stall in which it is
empty or the next stop takes its message, and takes either its bank's next
message or the passing message. The stop adds its bank number to the address
(addr[2:0]) and, for a read, to the tag (tag[7:5]). A write's tag stays zero.

A stop takes the west's message in every cycle in which its hold register is
empty, and tells the west so by a ready bit from that register. A message
taken from the west that does not go east in the same cycle waits in the hold
register and goes before the west's next one, so the messages of each bank
stay in their order. The head's stall stops every stop in the same cycle.

The banks that hold messages share the bus equally. A stop claims a share
while its bank presents a message and until 16 cycles from the last one. The
claims move east one stop a cycle, one bit for each stop through a register
in every stop, so each stop knows which stops west of it claim. When both its
bank's message and a passing message are there, a stop takes its bank's
message only after as many passing messages since its last as there are
claiming stops west of it, at least one. With n stops claiming west of it,
each of which always has a message, a stop that always has a message
therefore takes one of every n + 1 cycles in which it moves, so each of the
claiming stops gets an equal share of the port, and neither a bank nor a
passing message is starved. When only one of the two is there, it goes. A
claim therefore only decides which of two waiting messages goes first and
never leaves a slot empty: the bus moves a message in every cycle in which a
stop holds one and the head takes it, and a bank whose messages need less
than its share keeps their rate while the others use the rest.

The 16 cycles of a claim keep the weight of a bank whose messages come with
gaps or wait in the hold registers east of it. A claim that outlasts its
bank's messages, or reaches a stop late, moves the shares only for the
claim's 16 cycles and the time that it takes to cross the stops. With bank
7's sector misses beside stores of bank 0 on every cycle, bank 7 keeps its
whole miss bandwidth, bank 0 takes the rest of the port, and every cycle of
the port carries a message (the miss-share phase of the bench's
``workload`` run).

Head FIFO and credits
---------------------

The head at the east end holds a four-entry FIFO and the miss credit counter
(8 bits). It sends one message a cycle on ``l2_miss_`` while the counter is
above zero, and each message costs one credit. The whole bus is stopped by a
registered stall, set when two or more entries will be taken after the
current cycle. The stall is registered again at the spine centre and once
more in every stop, so no cycle carries it further than half the spine. The
head takes messages under the same twice-registered stall as the stops.

The FIFO depth follows from the stall latency. Two entries are needed with a
stall that acts in the cycle after it is set, and each of the two added
registers lets one more message arrive, so the depth is 2 + 2 = 4 and no
message arrives at a full FIFO. With credit available the FIFO empties as
fast as it fills and the bus never stalls. The credit rules seen by the L2
are given in the interface specification.

Fill router
-----------

Fills from the L2 enter the top fill queue (8 entries) at the east end. After
``l2_link_up`` rises the router returns 8 fill credits, one a cycle, and then
one for each fill that leaves the queue. Nothing on the fill path waits for
the miss port.

The router holds four credits for each bank, one per entry of its fill queue,
and sends each fill on a broadcast bus to bank tag[7:5], with slot tag[4:0],
when that bank has a credit. The oldest sendable fill goes first. A fill
blocked on its bank does not block fills for other banks, so a fill overtakes
another only when their banks differ.

The router keeps one bit for each bank, MSHR slot (12 a bank) and sector. A
read that leaves on ``l2_miss_`` sets the bits of its sectors at the end of
the next cycle, and a fill that is taken clears its bit. Each fill is looked up
in the cycle after it enters the queue, from its registered tag and sector,
so a read that leaves in the fill's own arrival cycle does not count for it.
A fill whose bit is clear is a stray: its entry is freed without a send and
its fill credit returned as for any other fill, and a bank credit spent on it
in that cycle is given back. A stray never reaches a bank, and a fill to a
slot above 11 is always one.

The fill bus is registered at the router and again at the spine centre, so a
fill reaches its bank two cycles after it is chosen. A bank credit is spent
when the fill is chosen and returns only when the bank frees the entry, so
the fill in flight always has its entry.


AHB Slave and Configuration Crossing
====================================

The AHB-Lite slave runs on ``hclk``. It completes every OKAY transfer with
zero wait states and answers an error with the two-cycle ERROR response. It
holds the registers THRESH, BANK_EN and PRED_IDX and the read-only ID, STATUS
and PRED_VAL (map in the interface specification).

The address phase is captured in flip-flops reset by ``hresetn`` directly
rather than through the ``hclk`` reset synchronizer, so a transfer in the
first cycle after ``hresetn`` rises is not missed. ``hreadyout`` is held low
in its data phase until the synchronized reset has ended (design review C4).

Read data is registered at the end of each cycle for the data phase of the
next, from the address of the transfer that will then be in its data phase
and from the values the registers will then hold. A read that follows a write
of the same register therefore returns the written value. The status word is
taken one cycle before the data phase, which lengthens the status crossing by
one ``hclk`` cycle.

The configuration crosses to ``clk`` as the whole register set (THRESH,
BANK_EN and PRED_IDX, 25 bits), and the status crosses back as bank idle, bank
enabled, ``l2_link_up`` and the predictor value with its index (28 bits). Each
crossing is a four-phase request and acknowledge with two-flop synchronizers
and held data. The data register is loaded only when a transfer starts and has
no reset, so a reset on the sending side never changes data that the other
side may be sampling. Each side starts a new transfer after either reset ends,
only when it sees the other side's signal low, and repeats transfers
continuously.

One transfer passes four synchronizers, two into each domain. At up to four
cycles of the receiving clock for each, a transfer takes about
2 x (4 x 0.909 + 4 x 2.5) = 27 ns. A register write is applied in the core
within about two transfers (55 ns), and STATUS shows the core's state with
about the same delay (estimates).

Until the first configuration transfer after ``rst_n`` has arrived, the core
keeps the registers' reset values and keeps ``ls*_req_ready`` low.


Clocks, Modes and Resets
========================

Clocks
------

The clocks are listed below. ``hclk`` and ``tck`` are asynchronous to ``clk``
and to each other.

======== ========== ====================== ====================================
Clock    Period     Modes                  Logic
======== ========== ====================== ====================================
clk      909 ps     func, capture, bist    core: top units and all banks
clk      10 ns      shift                  core and fabric scan chains
hclk     2.5 ns     func, bist             AHB slave, registers, crossing side
tck      20 ns      all                    TAP and its data registers
======== ========== ====================== ====================================

``clk`` enters at the southwest corner, and ``hclk`` and ``tck`` on the south
edge. The crossings between the domains are listed below.

================ ================================= ============================
From, to         Signals                           Method
================ ================================= ============================
hclk to clk      configuration register set        four-phase, held data
clk to hclk      status and predictor value        four-phase, held data
tck to clk       BIST run bit                      two-flop synchronizer
tck to clk, hclk ``test_mode``                     static, set before a test
clk to tck       BIST done, fail flags, addresses  done synchronized, results
                                                   static while done is high
================ ================================= ============================

The fabric-domain clock is switched between ``hclk`` and ``clk`` by an AO22
cell, which can glitch, because the kit has no glitch-free multiplexer.
``test_mode`` therefore changes only while ``rst_n`` and ``hresetn`` are
asserted, and after it falls both stay asserted for their minimum lengths
with ``clk`` and ``hclk`` running (interface specification, Scan Ports).

The RTL library holds two more cell wrappers. ``whelk_clk_gate`` latches
``enable`` OR ``test_enable`` while ``clk`` is low and drives ``gclk`` =
``clk`` AND the latch. ``whelk_lockup`` is a latch that is transparent while
``clk`` is low.

Modes
-----

The four modes are set as below. ``test_mode`` is the SCAN_SETUP register's
bit, and ``bist_active`` is the BIST controller's register, registered again
at each bank input.

========= =========== ========= ============= =================================
Mode      test_mode   scan_en   bist_active   Notes
========= =========== ========= ============= =================================
func      0           0         free          ``bist_active`` path to the
                                              collars is timed at 1.1 GHz
shift     1           1         0             ``clk`` at 100 MHz, macros off
capture   1           0         0             ``clk`` at speed
bist      0           0         1             collars drive every macro
========= =========== ========= ============= =================================

In test mode the fabric-domain flip-flops are clocked from ``clk`` through the
clock mux wrapper, and the outputs of the ``clk`` and ``hclk`` reset
synchronizers are forced inactive. ``scan_en`` has effect only while
``test_mode`` is 1. The address-phase flip-flops of the AHB slave take
``hresetn`` without the synchronizer, and ``test_mode`` holds their reset
inactive as well. The TAP is never forced.

Resets
------

All three resets are active low with asynchronous assertion. Functional
flip-flops in the ``clk`` and ``hclk`` domains use synchronous resets from one
reset synchronizer per domain, which asserts at once and releases two edges
after its input rises. The synchronized core reset may pass through at most
two distribution registers on its way to the banks. A second ``clk`` reset
synchronizer drives only the gate of ``l2_link_up``, which is taken from a
flip-flop of its own, so the link falls with ``rst_n`` without waiting for the
core reset tree. TAP flip-flops reset asynchronously from ``trst_n`` only. What each reset does alone is listed
below. What is lost at the ports is given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - All ``clk`` logic: skid buffers, crossbars, predictor (counters to 4),
       record queues, miss bus and credit counter, fill queue and router,
       every bank's pipeline, queues, MSHRs, accessed masks and PLRU bits, the
       BIST controller and collar results, and the core side of both
       crossings. After release the banks clear their tag words.
     - AHB registers, TAP state, ``test_mode``, the BIST run bit, the macros'
       contents (tag words are then cleared)
   * - ``hresetn``
     - AHB slave, registers to their reset values, the ``hclk`` side of both
       crossings, the STATUS and PRED_VAL copies (to zero). The core applies
       the reset values with the next configuration transfer.
     - All ``clk`` logic and cache contents, TAP
   * - ``trst_n``
     - TAP to Test-Logic-Reset, IR to IDCODE, the BIST run bit and
       ``test_mode`` to zero. A run in progress is aborted as described
       under BIST.
     - Everything else

When the resets are asserted together, each domain is reset as above and they
may be released in any order. The core leaves reset only when its own
sequence is complete. Its sequence is the synchronizer release, the 32-cycle
tag clear and, for ``ls*_req_ready``, the first configuration transfer, which
cannot start before ``hresetn`` has also ended. ``l2_link_up`` rises after the
tag clear. A BIST run bit that is still set when ``rst_n`` ends starts a new
run, because the controller's edge detector resets to zero.

The minimum lengths and the reasons they are long enough follow.

* ``rst_n``, at least 8 ``clk`` cycles and 3 ``hclk`` cycles, with both
  clocks running. Every ``clk`` flip-flop sees the reset within three edges
  of assertion (the synchronizer output at once, then at most two
  distribution registers). The core's status request falls at the first
  edge, and the ``hclk`` side lowers its acknowledge within three ``hclk``
  edges after that, about 8.4 ns at the rated periods. The core's
  synchronized reset lasts the assertion plus two ``clk`` cycles, so it holds
  those three ``hclk`` edges at any pair of periods, and the status sender
  never restarts on a stale acknowledge.
* ``hresetn``, at least 4 ``hclk`` cycles and 4 ``clk`` cycles, with both
  clocks running, released synchronously to ``hclk``. Every ``hclk``
  flip-flop sees the reset at the first edge, where the configuration request
  falls. The core lowers its acknowledge within about four ``clk`` cycles of
  that (6.1 ns at the rated periods), inside the synchronized reset of the
  assertion plus two ``hclk`` cycles, so the first transfer after
  ``hresetn`` is never mistaken for an acknowledged one.
* ``trst_n``, 1 ``tck`` cycle. Every TAP flip-flop is cleared asynchronously
  at once and needs no clock. The run bit stays low after the reset, so the
  core sees its fall through its synchronizer whatever the pulse length.


BIST
====

The BIST controller at the top tests all 64 macros at once at 1.1 GHz. It
broadcasts a registered operation, address and data background to every
collar, and each collar compares its own macro's read data and keeps a fail
flag and the first failing address. The run is started and read through the
TAP's BIST register (interface specification).

A run goes through the steps below (design review R7 and C5).

#. The run bit rises in the TAP and reaches the controller through its
   synchronizer.
#. The controller drops ``ls*_req_ready`` and waits until the skid buffers,
   the crossbar, every bank (its ``idle`` output), the miss bus and head FIFO
   and the fill queue and router are all idle and have stayed idle for 16
   consecutive cycles. The 16 cycles cover the registered idle flags that
   cross the die and any credit or message still in flight.
#. It raises ``bist_active`` and waits 4 cycles, which covers the register at
   each bank input and the collar's switch of the macro inputs.
#. It runs March C- with ``bist_clear`` in the first cycle, which clears the
   collars' results.
#. It drops ``bist_active``. Each bank starts its 32-cycle clear on the fall of
   its registered ``bist_active``, because the test has overwritten every
   macro.
#. When every bank has finished its clear, the controller sets done, and
   ``ls*_req_ready`` rises again at the same ``clk`` edge.

A fall of the run bit, or ``trst_n``, before done aborts the run at once. The
controller continues from step 5 but does not set done. The fall reaches the
controller through the run bit's two-flop synchronizer. It aborts the run when
it comes at least three ``clk`` cycles before done, and one less than two
cycles before comes too late, so that the run ends with done set. An abort before
``bist_active`` rises only restores ``ls*_req_ready``. While ``bist_active`` is
high a bank issues nothing and its ``idle`` output keeps the value it had at
the hand-over.

The March C- elements are listed below. Every element passes over addresses 0
to 255 with one operation a cycle. A collar of a 32-word tag macro takes part
only at addresses below 32.

======== =========== ============ ========
Element  Order       Operations   Cycles
======== =========== ============ ========
1        up          w0           256
2        up          r0, w1       512
3        up          r1, w0       512
4        down        r0, w1       512
5        down        r1, w0       512
6        up          r0           256
======== =========== ============ ========

A run takes 2,560 operation cycles (2.3 us), plus the hand-over and the clear.
A read-compare (``bist_op`` 2) compares the macro's ``rd_out`` in the next
cycle with the background bit ``bist_data`` given with the read, replicated
over the word. The
first mismatch sets the fail flag and records ``bist_addr`` of that read. The
results are static once the run is done.


Scan
====

There are 64 scan chains, the channel count that the chip's many-site wafer
test gives this block (the requirements). Many-site wafer test keeps the
channels per die few so that more dies are tested at once ("A Reliable
Massively Parallel Testing Method for Wafer Testing", section 1). When one
pattern set is broadcast to many sites and the compare is done at each site
("Scalable Tester Architecture for Structural Test of Wafers and Packaged
ICs", section Parallel Test Architecture), every response must be free of
unknowns, which is why the macros are held still during shift.

Chain 8b+k starts at ``scan_in[8b+k]``, runs through bank b's chain k (its
``scan_in[k]`` to ``scan_out[k]``), passes a lockup latch at the bank's edge,
continues through top flip-flops in placement order near that bank and ends at
``scan_out[8b+k]``. Each bank has eight chains. Lockup latches also sit
wherever a chain passes from one clock domain's flip-flops to another's. No
chain ends on a synchronizer's first stage. The TAP's flip-flops are not
scanned.

Scan flip-flops are swapped in and stitched after placement by the project's
database scripts. In the RTL the scan ports are declared and ``scan_out`` is
tied low.

Every macro is disabled (``ce_in`` low) while ``scan_en`` is high in test
mode, so shifting never writes a macro and capture patterns can rely on known
words (design review C3).

The chain lengths are estimated below. They are balanced within 2% of each
other, which the top segments absorb because the eight banks are identical.

================================ ===================
Item                             Estimate
================================ ===================
Scan flip-flops per bank         10,000
Scan flip-flops at the top       11,500
Bank part of each chain          1,250
Top part of each chain           180
Chain length                     1,430
Balance window (2%)              29 flip-flops
Shift time per load at 100 MHz   14.3 us
================================ ===================


TAP
===

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register and IDCODE as the reset instruction. It has four data registers:
IDCODE, BYPASS, BIST (579 bits) and SCAN_SETUP (1 bit). The codes, the IDCODE
value and the bit layouts are given in the interface specification.

Its flip-flops reset asynchronously from ``trst_n`` only, are not scanned and
are not forced in test mode (design review R6). Both ``trst_n`` and the
Test-Logic-Reset state clear ``test_mode`` and the run bit. The BIST register
captures the controller's status and updates the run bit. SCAN_SETUP holds
``test_mode``.


Floorplan and Budgets
=====================

The sizes and budgets below are derived from the requirements and the macro
data. Each outline began as a first estimate and is derived again from
synthesis and placement.

``MSHR_ENTRIES`` was set from trial placements of the bank, each through legal
placement with scan flip-flops and repair, counting placed instances without
taps and macros. The default of 12 comes nearest the planned 38,000. The
trials below were made with the earlier queues of four input and two fill
entries.

============ ==================== ===================
MSHR_ENTRIES Synthesized cells    Placed instances
============ ==================== ===================
8            31,616               36,529
12           33,684               37,652
16           35,284               not placed
24           39,403               44,765
============ ==================== ===================

With the five-entry input queue and the four-entry fill queue, the bank at 12
entries synthesized to 37,836 cells and placed as 42,291 instances, from
which the outline below is derived. With the issue rule given under "Issue,
reservations and replay" it synthesizes to 36,560 cells, and the routed bank
of run r8 holds 42,042 instances besides its taps in the same outline,
64.3% of the core.

Bank outline
------------

Sign-off counts macros in utilization, so the bank is sized with its macros
included. The first outline took an average of 0.133 um2 per placed
instance. The outline below is derived from the placement at
``MSHR_ENTRIES`` = 12 with the present queues, scan flip-flops and placement
repair, whose 42,291 instances average 0.152 um2. The core keeps its 433
rows, since the data macros, the tag row and the channel between them set the
height. The arithmetic is shown below.

==================================================== ==========
Quantity                                             Value
==================================================== ==========
Data macros, 4 x 16.72 x 84.00 um                    5,617.9 um2
Tag macros, 4 x 6.08 x 11.20 um                      272.4 um2
Macro area                                           5,890 um2
Cells, 42,291 placed instances                       6,443 um2
Well taps                                            130 um2
Placed area                                          12,463 um2
Core at 63% utilization, 12,463 / 0.63               19,783 um2
Core height, 433 rows of 0.27 um                     116.91 um
Core width, 19,783 / 116.91                          169.2 um
Die at 63%, core plus 1.08 um a side, 100 steps      172.800 x 119.232 um
Die set, 98 steps of 1.728 um                        169.344 x 119.232 um
Die area                                             20,191 um2
Utilization of the 167.184 x 116.91 um core          63.8%
==================================================== ==========

The die at 63% would be 20,603 um2, over the bank's limit of 20,600 um2, and
would widen the top to 736.1 um and 267,100 um2, over its limit of
262,500 um2. The bank is therefore set at 98 steps, the widest outline whose
top stays within its limit, and the routed bank of run r8 fills 64.3% of
the core, inside the 63 +- 1.5% that the floorplan check allows. The steps of 1.728 um are a whole number of tracks on every
layer, so the mirrored copies of the bank stay on track at the top. With this
outline the die is 6.9 + 4 x 169.3 + 3 x 10.4 + 6.9 = 722.3 um by 362.9 um
(262,110 um2), against the first estimate in the die outline below.

The four data macros stand in a row along the far edge as two pairs whose pin
edges face each other across a channel that holds the write-data and
read-capture flip-flops. The tag macros and the tag compare sit 8 um above
the spine edge, which leaves rows below them for the port buffers and the
nets of the pins. The bank's 1,337 signal pins face the spine on M3, one per
0.118 um of its edge. The four data buses are interleaved bit by bit, since
each bit's logic is a slice of its own, and the control pins stand between
the two halves.

The outline is sensitive to the cell average. Each 0.01 um2 on the average of
the 42,291 instances adds 423 um2 of cells, 671 um2 of core and 5.7 um of bank
width. The outline has no step to spare, since one step more (99) already
puts the top over its limit.

Die outline
-----------

The banks stand in two rows of four with the spine between them, and the
south row is the north row mirrored about the x axis. The die follows from the
bank, the channels and the spine as shown below.

==================================================== ==========
Quantity                                             Value
==================================================== ==========
Width, 6 + 4 x 158 + 3 x 10 + 6 um                   674 um
Height, 6 + 110 + 100 + 110 + 6 um                   332 um
Aspect ratio                                         2.03
Die area                                             0.224 mm2
Top area in the spine, 674 x 100 um                  67,400 um2
Top cells, 30,000 x 0.133 um2                        3,990 um2
==================================================== ==========

These are the first estimates. The layout's outline script (``outline.tcl``)
derives the die from the bank's abstract in steps of 1.728 um: edge channels
of 6.912 um on the west, east and south, 10.368 um between banks and at the
north edge, and a spine for the 2,541 nets counted across its worst cut at
70% of the M4 tracks and of the M6 tracks that the supply straps leave
(34.4 a um), rounded up to 107.136 um. With the bank of 169.344 x 119.232 um the die is
722.304 x 362.880 um (0.262 mm2, 1.99:1).

The channels between banks are 10 um and the edge channels 6 um in the
estimate, within the requirements' 12 um. The north channel above the two middle banks
(6 x 326 um, 1,956 um2) holds the load-store port registers, about 1,950
flip-flops or 710 um2 (estimate). The north edge carries 1,248 signal pins,
the east edge 605 and the south edge 224, counting ``clk`` at the southwest
corner.

Spine height
------------

The spine height follows from the worst east-west cut, which lies just west
(or east) of the spine centre, where the request broadcasts for four banks,
two response chains and the full miss and fill buses all pass. The nets
crossing it are counted below.

============================================================ ======
Group                                                        Nets
============================================================ ======
Request broadcasts, 2 x 344, with valid and port for 4 banks 696
Response chains, 2 x 272, with ready                         546
Miss bus, 335, with the claims of four stops, ready and stall 341
Fill bus, 263, with valid and credit for 4 banks             271
Eviction records, 4 x 13, with credits                       56
BIST broadcast 13 and results 4 x 72                         301
Bank enable, idle and clearing for 4 banks                   12
Reset and scan enable                                        4
Total                                                        2,227
============================================================ ======

M4 (48 nm pitch) and M6 (64 nm pitch) carry the east-west nets, which gives
36.5 tracks per um of spine height. At 70% use, 2,227 nets need
2,227 / (0.7 x 36.5) = 87 um. The spine is set at 100 um, which leaves room
for the top's power straps and its cells' pin access and puts the cut at 61%
of the M4 and M6 tracks. The BIST results (288 nets) are static and can also
use M2, where the spine's cells are sparse.

These counts are the first estimate. The outline script counts 2,541 nets
across the worst cut of the netlist and 34.4 tracks a um that the supply
straps leave, and sets the spine at 107.136 um (Die outline).

Top size
--------

The top's own instances are planned from its registers, the logic that
synthesis gives them and the repeaters that each haul along the spine needs.
Taps and the banks are not counted. The registers by unit, from the
synthesized netlist with the lockup latches of the scan stitch, are listed
below.

=========================================== =========
Unit                                        Registers
=========================================== =========
Response crossbar, two ports                5,474
Fill router                                 2,771
Miss stops, 8 x 335 bits with control       2,710
Request crossbar and its broadcast copies   1,425
Skid buffers, two ports                     1,410
Miss head                                   1,351
Predictor                                   793
TAP and its data registers                  630
Eviction arbiter                            230
AHB slave and configuration crossing        204
Core control, BIST controller, resets       102
Lockup latches of the scan chains           65
Total                                       17,165
=========================================== =========

These counts come from a netlist synthesized before the miss stops held a
second register of the message. In the netlist of run r33 the stops east of
the west end hold one each, the miss stops count 5,131 registers and the
top 19,971 flip-flops in all.

The kit's flip-flops give only the inverted output, so synthesis puts an
inverter behind nearly every register. The repeaters follow from the hauls,
which run along the 695 um spine with up to half its length between two
pipeline registers. In the routed top a repeater drives 78 um of wire at the
median and 109 um at the 90th percentile, about half a bank's width, within
the kit's 320 ps slew limit at the slow corner, so each haul bit needs
several repeaters and a broadcast more for its four banks. The hold cells
pad the scan paths between top registers, the paths at the banks and the L2
inputs. The plan is summed below, with each figure as the routed top of the
run record (runs/top_buffering.rst) holds it.

======================================================== =========
Cells                                                    Instances
======================================================== =========
Registers                                                17,165
Register output inverters                                16,825
Logic gates                                              30,108
Repeaters of the request broadcasts                      6,727
Repeaters of the response chains                         5,173
Repeaters of the fill bus                                4,393
Repeaters of the miss bus                                3,355
Repeaters of scan enable, BIST, eviction and other nets  2,160
Port buffers                                             1,598
Clock tree                                               624
Hold cells                                               3,429
Tie cells                                                113
Total                                                    91,670
======================================================== =========

The top therefore holds about 91,700 instances of its own, three times the
requirements' 30,000. The registers and their inverters alone come to about
34,000, because the hauls along the spine are pipelined for the 909 ps
period (miss stops, merge chains and broadcast copies) and most carry a
256-bit sector. With eight banks of 42,042 routed instances (run r8) and the
top's 95,141 (run r19) the whole design holds 431,477 instances against the
requirements' 335,000. Neither
figure can be met without fewer or narrower pipeline stages on the spine.

Clock insertion and skew
------------------------

The clock enters at the southwest corner. A top-level trunk runs to the spine
centre and is then balanced to every bank's clock pin and to the top's
clusters. Top registers that exchange data with a bank hang on that bank's
branch, so top-to-bank paths split near the bank.

The clock tree stage builds this structure from the floorplan before the tree
builder runs (``flow/whelk_l1d/clock_tree.tcl``). The spine centre is the mean
abscissa of the eight bank clock pins at the spine's mid-height, (354.2,
179.7) um on the release layout. It lies 6.9 um west of the die centre
because the clock pin sits 77.8 um from the west edge of the 169.3 um bank. The trunk runs from the port
along the south edge channel to the channel between banks 5 and 6, which has
no rows, crosses it unbuffered and runs on to the centre. The columns stand
at the bank pitch of 179.7 um, so every path from the centre to a column runs
269.6 um through the same two buffers, and each column tap drives the clock
pins of its two banks directly.

A register belongs to a bank when its data reaches a pin of that bank, or a
pin of that bank reaches its data, through logic alone. Such a register hangs
on the bank's branch buffer at the bank's column unless it lies more than
175 um along the spine from the bank's clock pin. The other registers hang on
a region buffer of the nearest column. The registers of each branch and
region are split into cells of at most 100 um along the spine, with those
outside the spine apart, and each cell has a leaf buffer at its centre. The
registers of a bank's branch lie in dense strips along the bank's edge, so
each of its cells is halved across its longer span until no part holds more
than 40 registers, and each part gets a cluster buffer at its centroid. Below
the leaf buffers of the region cells the tree builder grows the leaves. A cell beyond a bank row (the skid
buffers in the north channel) is fed through the row's nearest plain channel,
from a buffer at the spine's edge to one just beyond the row, since no buffer
can stand over a bank. The fabric clock mux takes ``clk`` from
the centre, back down the trunk's channel. Every cell, bank pin and
the fabric flops are then padded with delay buffers until their mean arrival
at SS equals the latest one, a bank counting from its clock pin plus the mean
of its early and late insertion from its view. The fabric flops take ``clk``
only in test mode, so they never set that arrival. The levels are listed
below.

====================== ================================================== ================= ==========
Level                  Position                                           Cell              Wiring
====================== ================================================== ================= ==========
Port buffer            at ``clk``, mid-height of the south edge channel   BUFx16f           NDR
Trunk                  evenly along the south edge channel, at most       BUFx16f           NDR
                       175 um apart, the last at the channel's foot
Rise                   1 um inside the spine above the channel            BUFx16f           NDR
Centre                 mean bank pin abscissa, spine mid-height           BUFx16f           NDR
Half taps              179.7 um either side of the centre                 BUFx16f           NDR
Column taps            bank pin abscissa of each column                   BUFx16f           NDR
Bank branch            at its column, one per bank                        BUFx16f           NDR
Region buffer          at its column, one per column                      BUFx16f           NDR
Cell feed and leaf     towards the cell's centre, at most 175 um apart    BUFx16f           NDR
Row crossing           at the spine's edge and beyond the row, in the     BUFx16f           NDR
                       row's nearest plain channel
Fabric test feed       above the channel and at the mux, from the centre  BUFx16f           NDR
Bank cluster           centroid of at most 40 registers of a bank branch  BUFx12f           default
Delay pads             ahead of a cell feed, a bank pin or the mux        BUFx4f            default
Leaves                 tree builder, below each region leaf buffer        BUFx4f to BUFx24  default
====================== ================================================== ================= ==========

The rule (NDR) is double width and spacing on M5 to M7, and those nets are
routed on M5 to M7. Every designed cell and net is kept from later repair.
Cells are SLVT. The tree builder also grows the trees behind the fabric clock
mux and on ``tck``.

The insertion budget is 430 ps from the clock port to a bank's clock pin and
160 ps inside the bank, 590 ps in all. With the 5% late derate this is
590 x 1.05 = 620 ps, 30 ps under the specification's limit of 650 ps.

The skew budget across the hierarchy is shown below.

=============================================== ========
Share                                           Skew
=============================================== ========
Trunk balance between bank clock pins           30 ps
Bank tree                                       40 ps
Top leaf trees                                  20 ps
OCV on the clock paths below the split          30 ps
Total, against the specification's 120 ps       120 ps
=============================================== ========

The OCV share is 5% of up to 600 ps of clock path that two endpoints do not
share. The budget has no margin, so the bank tree's 40 ps, the trunk's 30 ps
and the top leaf trees' 20 ps are held as limits of their own. The flat
clock check (``make clock-tree``) measures each share on the routed
hierarchy. The trunk's share is the spread of late arrivals at the first
clock pin inside each bank, and a leaf tree's share is the spread of late
arrivals at the registers below one designed leaf buffer, since OCV has its
own share. The bank's share is its skew with derates, as the bank's own
check counts it. The figures of the layout of release 1.1 (top run r19,
bank run r8) are listed below.

=============================================== ========= ========= =========
Share                                           Limit     SS        FF
=============================================== ========= ========= =========
Trunk balance between bank clock entries        30 ps     6.3 ps    4.6 ps
Bank tree, skew with derates                    40 ps     39.0 ps   35.0 ps
Top leaf groups, widest of 32                   20 ps     19.9 ps   17.0 ps
Top leaf groups, derated skew (not a limit)               26.3 ps   21.3 ps
Whole hierarchy, skew with derates              120 ps    75.3 ps   67.5 ps
=============================================== ========= ========= =========

Bank clock tree
---------------

The bank's tree is built in two parts. A root buffer at the ``clk`` pin on
the spine edge drives a trunk to four taps, one for each half of each macro
row, and the tree builder makes two levels of leaves below each tap. The
trunk runs on M5 and M6 under a non-default rule of 0.12 um (M5) and 0.16 um
(M6) wires at twice the usual spacing, the next widths that the layers'
width tables allow. A register belongs to the tap of its quarter: north of
the data row's lower edge to a data tap, south of it to a tag tap, and west
or east of the data row's middle. Once the leaves stand, every tap but the
latest is sized so that the four quarters reach their registers at one mean
arrival. The macro clock pins are taken off the clock before the tree is
built. Each then gets a leaf buffer of its own beside the pin, fed from the
net that feeds the nearest leaf and sized so that the macro is clocked at
the mean arrival of the registers that capture its read data.

The trunk is listed below. Taps are placed at mid-height of their row, the
data taps just clear of the data row's ends and the tag taps a quarter of
the core in from each side.

=========== ================================== =================================
Buffer      Place                              Drives
=========== ================================== =================================
root        ``clk`` pin, first row             the four taps
data west   west end of the data row           leaves of the north-west quarter
data east   east end of the data row           leaves of the north-east quarter
tag west    tag row, a quarter of the core in  leaves of the south-west quarter
tag east    tag row, a quarter of the core in  leaves of the south-east quarter
macro       beside each macro clock pin        that pin alone
=========== ================================== =================================

The tree of the routed bank is measured against its budgets below by the
bank's clock check (``make clock-tree-bank``) on the bank of release 1.0.1
(run r8), with insertion counted from the bank's ``clk`` pin and skew with
derates.

=============================================== ========= ========= =========
Figure                                          Budget    SS        FF
=============================================== ========= ========= =========
Insertion, latest register                      160 ps    186.0 ps  129.0 ps
Insertion, mean of the registers                          157.7 ps  104.4 ps
Skew                                            40 ps     39.0 ps   35.0 ps
Clock slew, highest                             Liberty   68.9 ps   58.2 ps
=============================================== ========= ========= =========

The bank's timing views carry 162 to 194 ps of clock tree at SS and 116 to
134 ps at FF to the top (latest path, over the range of input slews). The
latest register lies 26 ps over the 160 ps planned, while the registers'
mean lies under it. The insertion budget is not a limit of its own, since
the flat insertion of 554.6 ps at SS stays under the 590 ps planned.

IR drop
-------

The specification's limit is 3% per rail at 1.25 times the power of the
store-heavy hit workload. Drop is proportional to current, so at the
workload's power the limit is 3% / 1.25 = 2.4%. The levels' drops add, and the
limit is shared as 2.0% for the top and 0.4% for the bank. Sign-off takes
3.5 mW for each fakeram_256x128 and 0.8 mW for each fakeram_32x46, which is
137.6 mW for the 64 macros. The workload is a sustained hit stream on both
ports, with the ports on different banks every cycle and half of the requests
full-sector stores.

Tag-stage timing
----------------

The tag stage (S2) is the bank's critical path. It runs from the tag macro's
clock to the S2 result registers. The budget below is an estimate from the
macro's view and from cell delays of about 25 to 35 ps a stage at SS, to be
replaced by the first placed timing report.

=========================================================== ========
Step                                                        Delay
=========================================================== ========
Tag macro clock to ``rd_out`` (218 ps view, 10% derate)     240 ps
Wire from the macro pins to the compare                     35 ps
Forwarding select against the S3 write word                 30 ps
25-bit compare                                              110 ps
Line valid, sector valid and hit per way                    40 ps
Way select, decision and fan-out to the S2 registers        80 ps
Path                                                        535 ps
Available, 909 - 27 ps uncertainty - 45 ps setup (SDFHx1)   837 ps
Slack                                                       302 ps
=========================================================== ========

The 5% late derate on the path (27 ps) leaves about 275 ps. The macro delay
rests on the kit's typical-only view, so this figure is an estimate until a
slow-corner macro model is available.

Miss bandwidth
--------------

A bank keeps at most ``MSHR_ENTRIES`` sectors in flight. Its miss bandwidth is
``MSHR_ENTRIES`` x 32 B per round trip, where the round trip R is the time an
MSHR entry is held: from the cycle after the allocating load's S2 to the S2 of
the fill, inclusive. R is the L2's latency L, counted from the cycle in which
``l2_miss_`` carries the read to the cycle in which ``l2_fill_`` carries its
fill, plus the cache's own cycles. These are counted from the RTL below for an
idle cache, with k the bank's stop position from the west (0 for bank 0, 1 for
bank 4, and so on to 7 for bank 7).

=========================================================== ===========
Step                                                        Cycles
=========================================================== ===========
S3, the read enters the bank's miss queue                   1
Bank miss output, taken by the bank's stop                  1
Stops east of the bank's own, then the head FIFO            1 + (7 - k)
Head FIFO to ``l2_miss_`` (registered send)                 1
L2 latency                                                  L
Top fill queue, router register, spine register at the bank 3
Bank fill queue, S1, S2 (entry freed at the end)            3
Round trip R                                                L + 17 - k
=========================================================== ===========

R is therefore L + 17 for bank 0 and L + 10 for bank 7. Queueing on the miss
bus or for miss credits adds to it.

The MSHRs set the bandwidth only while the tag port and the fill path can
carry it. Allocations and fills share the tag port. A fill takes two cycles
of it (a read in S1 and a write in S3), and a fill whose tag write is
dropped takes one. An allocation takes one, and a second for the tag word
when the line is absent. The bank's fill queue of four entries, on its
eight-cycle credit loop, carries one fill every two cycles (16 B a cycle),
so the fills of one line pass one a cycle only as a burst of up to four. A
whole line costs 2 tag-port cycles a sector when its four fills issue back
to back: four reads, one write, the allocation's two cycles, and one read of
the whole-line load that issued behind the load before it, counted there as
one entry, and replayed. When requests take turns with the fills, every fill
writes, and a line costs 2.5 cycles a sector. The cycles per sector, the
bound in bytes a cycle and, for each value of ``MSHR_ENTRIES``, the round
trip R in cycles at or above which the MSHRs are the limit are listed below.

======================================= ========= ======== ======= ======= ======= =======
Miss kind                               Cycles    Bound    8       12      24      32
======================================= ========= ======== ======= ======= ======= =======
Fills of different lines alone          2         16       16      24      48      64
Fills of one line alone, back to back   1.25      16       16      24      48      64
Sector-only, line present               3         10.7     24      36      72      96
Sector-only, line absent                4         8        32      48      96      128
Whole line of four sectors, line absent 2-2.5     12.8-16  16-20   24-30   48-60   64-80
======================================= ========= ======== ======= ======= ======= =======

The fills of one line alone are held to 16 B a cycle by the fill path, not
by their 1.25 tag-port cycles a sector.

A load that waits for an entry issues in the slot after the fill that frees
it, so its S2 follows the fill's S2 by one cycle. Each entry is then idle for
one cycle a use, and a steady stream of sector misses reaches
``MSHR_ENTRIES`` x 32 B per R + 1 cycles (8.00 B a cycle for bank 0 at
L = 30, 98% of the MSHR bound).

A whole-line load needs four free entries in one S2, and this limits
whole-line misses. The L2 returns a line's four sectors one a
cycle on its one fill port, so the fill of sector i reaches S2 at least i
cycles after that of sector 0, and its entry is held R + i cycles. Entries
free at most one a cycle, so the four entries that a whole-line load takes
were free for at least 4, 3, 2 and 1 cycles before the end of its S2. Each
use of an entry therefore lasts at least R + 4 cycles, and whole-line misses
reach at most R / (R + 4) of the MSHR bound: 92.2% for bank 0 and 90.9% for
bank 7 at L = 30, and 94.4% for bank 0 at L = 50. No issue or fill rule can
do better while a whole-line fetch is one read of four sector entries, and
the requirements' share of 95% is out of reach at these round trips. With
the fills of a line one a cycle, the whole-line streams below reach this
limit: each entry is held R + 1.5 cycles and idle 2.5 on average. In release
1.1 the fills of a line passed at one every two cycles, so a line's entries
freed over seven cycles, and whole-line misses reached 83.3 to 89.6% of the
bound.

The figures below are made by ``make eco-miss-streams`` on the RTL of the
whole cache with the ECO's patch (``make miss-streams`` runs release 1.1) at
``MSHR_ENTRIES`` = 12, behind an L2 model of fixed latency L that
never runs short of miss credits. Each stream sends loads from one port to
one bank, each load to a new sector of a present line (every line of the
bank first holds sector 0 alone), to a new absent line fetched as one
sector, or to a new absent line fetched whole. The fetch kind is forced
through THRESH. A line threshold of 0 fetches every miss whole, and a line
threshold of 7 with a dense threshold of 7 keeps every counter below the
line threshold. A window of 1,000 cycles (present lines) or 1,600 cycles
opens 200 cycles after the stream starts. The fills of a bank come in bursts while
the MSHRs limit it, so the rate is taken from the window's first fill to the
last one that lies a whole number of ``MSHR_ENTRIES`` fills after it. The
bound is the lower of the MSHR bound ``MSHR_ENTRIES`` x 32 B / R and the
tag-port bound above.

===================================== ==== ==== ========= ======= ======= ===========
Stream                                Bank L    B a cycle Bound   Share   Release 1.1
===================================== ==== ==== ========= ======= ======= ===========
Sector misses, lines present          0    30   8.00      8.17    97.9%   97.9%
Sector misses, lines absent           0    30   8.00      8.00    100%    100%
Whole-line misses, lines absent       0    30   7.53      8.17    92.2%   85.5%
Sector misses, lines present          7    30   9.37      9.60    97.6%   97.6%
Sector misses, lines absent           7    30   8.00      8.00    100%    100%
Whole-line misses, lines absent       7    30   8.73      9.60    90.9%   83.3%
Sector misses, lines present          0    50   5.65      5.73    98.5%   98.5%
Sector misses, lines absent           0    50   5.65      5.73    98.5%   98.5%
Whole-line misses, lines absent       0    50   5.41      5.73    94.4%   89.6%
===================================== ==== ==== ========= ======= ======= ===========

With both ports on two banks that share the top fill queue (banks 0 and 1,
banks 7 and 6), absent-line sector misses reach 8.00 B a cycle in each bank
at L = 30. At L = 50 they reach 5.65 and 5.82 B a cycle in banks 0 and 1 and
6.29 and 6.10 in banks 7 and 6, each within 0.01 B a cycle of
``MSHR_ENTRIES`` x 32 B per R + 1 cycles of its own bank, as for one bank
alone. The testbench's workload run measures the hit stream with each port
on a bank of its own at 2.000 sectors a cycle, and an isolated load hit at
exactly 10 cycles.

The bank's fill path keeps up with its tag port for fills of different
lines. The fill credit loop is
counted from the RTL below, for a fill with one target.

===== ======================== ================================================
Cycle Place                    Step
===== ======================== ================================================
1     router                   fill chosen, bank credit spent
2     router register          bus to the spine centre
3     spine centre register    ``fill_valid`` at the bank, queue entry written
4     bank fill queue          issue into S1
5     S1                       tag read
6     S2                       MSHR entry freed, targets read
7     S3                       sector and tag word written, target sent
8     bank fill queue          entry freed, ``fill_credit`` high, router count
                               updated at the end of the cycle
9     router                   the credit is spent again
===== ======================== ================================================

A credit is away for eight cycles, so the four credits and four entries of
``BANK_FILLQ_DEPTH`` carry one fill every two cycles, the tag port's rate.
The fills of one line can pass the tag port one a cycle, but the four
credits carry them so only as a burst of four, one every two cycles on
average.
While requests are ready, a fill waits for at most one request at issue,
which adds that request's one or two tag-port cycles to the loop. Fills then
pass at most one every three cycles, which the four credits still carry. A
fill with t targets holds its entry t - 1 cycles longer. Fills with three or
more targets are held to one every t cycles by the response output in any
case, and fills with two targets reach four in nine cycles.

The top fill queue is shared by the banks. A fill for a bank with no credit
waits there, and fills for one bank can fill it. At the default of 12 entries,
with four fills in the bank's own queue or on the bus, up to eight can wait at
the top. The L2 then holds no fill credit, and fills for other banks wait in
the L2. This is accepted because it is bounded and the port keeps working.
The backlog drains at the bank's one fill every two cycles, 16 cycles at most,
and each fill that leaves returns a credit to the L2, which can use it for any
bank's fill. That fill then overtakes the waiting ones. A bank's fills never wait on
anything but its tag port and its response output, so the backlog always
drains. For the whole cache the fill port carries one fill a cycle (32 B,
35.2 GB/s) and the miss port one message a cycle, shared by reads and writes.

Throughput
----------

Each response port returns one sector a cycle, and each bank issues at most
one request a cycle, which its five input credits (a five-cycle loop), six
response slots (a six-cycle loop), three record places (a three-cycle loop)
and five miss-queue slots sustain. Every store sends one write message on the
single miss port, which moves one message a cycle. Two sector hits a cycle
(64 B, 70.4 GB/s) are therefore sustained with the ports on different banks,
whether they change bank every cycle or each stays on a bank of its own, and
with at most one store a cycle between them. An all-store stream on both
ports reaches one sector a cycle. A partial store costs its bank two issue
slots, and every tag write stalls S1 for one cycle. The fills of one line
issued back to back make one tag write.

Estimates
---------

The figures below are estimates and are replaced by measured values as the
flow produces them:

* the average instance area (0.133 um2), the bank outline (158 x 110 um) and
  the die outline (674 x 332 um),
* the bank's instance count (38,000) and the flip-flop and chain-length
  figures,
* the spine net count and track use,
* the clock insertion and skew shares, until the flat clock measurement on the
  routed hierarchy,
* the tag-stage delays, which rest on a typical-only macro view,
* the macro powers (3.5 and 0.8 mW), which are the requirements' figures,
* the crossing latencies.


Functional ECO 1
================

Release 1.2 changes four rules of the bank, which sections Bank Pipeline and
MSHRs, Fills, Stores and Eviction above already state. The change is made as a
functional ECO on the routed databases of release 1.1. The frozen RTL and
testbench stay as they are, so that make rebuilds release 1.1, and the change
stands as patches in eco/ that make applies to a copy.

Rules changed
-------------

The rules of release 1.1 and release 1.2 are compared below.

=================== ============================== ==============================
Rule                Release 1.1                    Release 1.2
=================== ============================== ==============================
Entry check at      one entry expected free, four  one entry expected free
issue               with ``req_whole``
Whole-line load     fetches the requested sector   replays
short of entries    alone
in S2
Wait after a        until an entry frees in S2 or  until the entries that the
replay for entries  a fill that found its entry    load needs are expected free
                    issues
Tag write of an     always                         dropped when an install fill
install fill                                       of the same set and way moves
                                                   into S2 behind it
=================== ============================== ==============================

The first two rules of release 1.1 held a whole-line load that would hit
until four entries were expected free, and counted a whole-line load in S1
or S2 as one entry, so that the load behind it could find too few entries in
S2 and fetch one sector. A whole-line load is now never cut short: it
replays, and the third rule makes it succeed when it issues again. The
fourth rule lets the fills of a line pass one a cycle with one tag write,
instead of one every two cycles, so that their entries free in four cycles
instead of seven.

Loads that hit
--------------

A load that would hit still waits at issue while no MSHR entry is expected
free, because the check comes before the tag read. Four designs without any
entry check at issue were run through the miss streams of section Miss
bandwidth, and each lost bandwidth in the streams of sector misses. Without
the check, a load issues while the MSHRs are full, replays and cancels the
request behind it, which takes tag-port slots and issue turns from fills.
With the lines absent at bank 0 and L = 30, where the tag port sets the
bound, the share fell from 100% to between 92.8% and 94.1%, and with the
first of them the bench's ordering run failed its own miss-bandwidth check
(7.84 B a cycle against 8.35). The four designs were the rules above without the check, the same
with the wait also counting the cancelled request's need, fills issued ahead
of requests while no entry is free, and that again with a replayed load
ahead of the fills. The check at issue is therefore kept for one entry, the
miss bandwidth of release 1.1 is kept, and a hit no longer waits for four.

Cost and timing
---------------

The change adds six registers (the input stage's way of a fill, two bits of
need and the kind of the last replay, and the drop bit of the tag write in
S3) and removes the count of a fifth and sixth free entry from the MSHRs. The
drop acts on the macros' write and on the S1 hold only, and the forwarding
keeps the function of release 1.1, so that the tag stage's compare logic is
not changed. Synthesis of the patched bank at the slow corner gives the
figures below, with the release 1.1 RTL synthesized the same way beside it.
The slacks are from static timing of the synthesized netlist with ideal
clocks and wires, as an estimate for the new logic.

================================ ============ ============
Item                             Release 1.1  Release 1.2
================================ ============ ============
Cells                            36,568       37,288
Registers                        9,499        9,505
Slack to ``replay_wait_q``       210.5 ps     108.5 ps
Slack to ``s1_valid_q``          209.2 ps     205.4 ps
Slack to the response slot count 109.5 ps     102.0 ps
Slack to the MSHR valid bits     84.5 ps      107.7 ps
Slack to the tag macros' pins    359.9 ps     515.2 ps
================================ ============ ============

The drop decision reads the input stage's registers and the MSHR's
no-install bit of the fill in S1, and ends at ``s3_tag_drop_q``. Its worst
path through the input stage's way has 613.8 ps to spare. A replay that
compared the free entries with the sectors that a whole-line load fetches
left 72.6 ps to the replay wait and 130.7 ps to ``s1_valid_q`` in the same
estimate. The first layout ECO of the bank, made with that count and with
the forwarding keyed on the dropped write, missed setup by about 150 ps. The
replay reaches every accessed-mask and PLRU bit through the access update,
and the count of four keeps it as shallow as release 1.1's.
