.. ---------------------------------------------------------------------------
.. models.rst  Protocol models of the bank miss logic
.. ---------------------------------------------------------------------------

=============================
Whelk-L1D Protocol Models
=============================

.. sectnum::

The bank's miss logic was checked by two explicit-state Murphi models before
its RTL was written, and the models are run again with every change. The message model (``model/murphi/whelk_msg.m``) holds
the requests, MSHR entries, miss and fill messages, credits and the L2 link
of one bank, each bank step taken as one atomic transition. The pipeline
model (``model/murphi/whelk_pipe.m``) holds the same bank cycle by cycle,
with its tag words, MSHR table, fill queue, forwarding bypass, bubble,
replay and reservations. Both are sized at the smallest point at which
requests collide, and both are run with rumur by ``make model``, outside CI.

Message model
=============

Contents
--------

The model has two load-store ports, one bank and one line of two sectors.
A request enters the bank's input queue in port order and leaves it when
its tag stage completes. Loads hit, merge into an open entry, allocate
(whole-line or one sector) or wait at the head of the queue, which stands
for the replay. Stores always send one write message, update a valid
sector and close every pending entry of their sector. Eviction of the line
by another line and a miss on a set whose ways are all pending (no-install
entry) are free choices of the environment. The miss path runs through the
bank's miss queue, the miss credit counter and the L2, which keeps message
order, answers every read with one fill per sector and returns one credit
per message. Fills pass the L2's output, the top fill queue (fill credits),
the router (two credits per bank) and the bank fill queue, whose entry stays
until every target has a response. ``rst_n`` can be asserted once at any
time, and ``l2_link_up`` rises when the tag clear ends.

Every sector carries a version number that a store increments. The model
sizes are listed below.

================================  =========  ============
Item                              Model      Design
================================  =========  ============
Ports                             2          2
Sectors a line, lines             2, 1       4, 32 x 4
MSHR entries, request slots       3, 3       12, 32
Targets per entry                 2          4
Requests in one run               3          unbounded
Input queue                       2          5
Response queue                    2          per design
Miss queue, L2 miss credits       2, 2       per design, 255
L2 output (fills)                 2          per L2
Top fill queue                    1          8
Bank fill queue, router credits   2, 2       4, 4
Resets in one run                 1          unbounded
================================  =========  ============

Checks
------

The model checks the properties below. A message that arrives where no
state expects it (a fill with no entry, a full queue, a credit beyond the
limit) is an error.

========================================  =================================================
Property                                  Form
========================================  =================================================
Load data                                 Every load returns a version at least as new as
                                          the last store of its port that completed before
                                          the load was issued
Installed data                            A fill never installs a version older than a
                                          store already written through
Cached data                               A valid sector always holds the newest version
Ownership                                 One entry per {slot, sector}, and exactly one read
                                          or fill owed for each entry
Responses                                 Every outstanding request is waiting in exactly
                                          one place (queue, entry target, fill target)
Credits                                   Miss, fill and router credits are conserved
Deadlock                                  No reachable state without a transition
                                          (``stuck`` mode), other than the final idle state
Progress                                  From every state a state with no request
                                          outstanding is reachable (``liveness``)
========================================  =================================================

Pipeline model
==============

Contents
--------

One rule firing is one clock cycle. Each cycle the environment chooses a
new request (line, sector and kind), whether a fill owed by the L2 arrives
(any order), and whether the response and miss ports accept their heads.
The stages follow the bank pipeline: S1 input and tag read, S2 compare,
MSHR search and victim choice, S3 data pair and tag write, S4 data out and
the partial-store merge write. Only the stalls and bypasses of the bank
specification are modelled:

- tag write forwarding from S3 to S2 and the one-cycle bubble in S1,
- fills and requests taking turns at issue, a load issuing only when the
  entries it needs are expected free at its S2, and a fill's issue ending
  the wait after a replay,
- reservation of a response slot and a miss-queue slot at issue,
- replay of a load that finds no free entry or a full target list,
  together with the request behind it,
- the empty issue slot after a partial store.

MSHR updates take effect at the end of S2, tag and data writes at the end
of S3, and the partial-store write at the end of S4. Data is tracked as the
line whose fill wrote each sector. The sizes are listed below.

================================  =========  ============
Item                              Model      Design
================================  =========  ============
Sets, ways                        1, 2       32, 4
Lines in the set (symmetric)      3          any
Sectors a line                    2          4
MSHR entries, targets             3, 2       12, 4
Input queue, response queue       2, 2       5, per design
Miss queue, bank fill queue       2, 4       per design, 4
Requests in one run               3 (4)      unbounded
================================  =========  ============

The nominal run allows every request kind (load, whole-line load, full
store, partial store) for three requests. The deep run allows four
requests of two kinds (load and full store), which is the smallest size at
which every way of the set is pending and a later load merges into a
no-install entry.

Checks
------

The model checks the properties below.

========================================  =================================================
Property                                  Form
========================================  =================================================
One line, one way                         A line is never valid in two ways (C1)
Fill under its own tag                    A pending install entry's way holds its line,
                                          and a fill installs only under its own line (R3)
Load data                                 A load hit reads data filled for its own line
Tag port                                  No tag read and tag write in one cycle
Data pair                                 No S3 data access while a partial store writes
                                          in S4
Ownership                                 A fill matches exactly one entry, one entry per
                                          {slot, sector}
Responses                                 Every request gets exactly one response, and no
                                          target is added to an entry after its fill has
                                          read it
Queues                                    No response or miss queue overflow
Fill turn                                 A waiting fill lets at most one request issue
                                          ahead of it
Deadlock                                  No reachable state whose every transition leads
                                          back to itself (``stuttering`` mode), other than
                                          the final idle state (C2)
========================================  =================================================

Runs
====

``make model`` (``mk/model.mk``) translates each model with rumur, compiles
the verifier with ``cc -O2 -mcx16``, runs it with four threads under a
300 s limit and fails on any error, crash or time-out. Scratch files and
logs are written to ``build/model/``, with one line a run in
``build/model/summary.txt``. The figures below were measured with
``make model`` at commit 7499511 (rumur 2025.02.02, 15-core build machine),
which took 5 min 40 s for all fifteen runs.

==============  ==============  ============  ==========  ========
Run             Deadlock mode   States        Rules       Time (s)
==============  ==============  ============  ==========  ========
msg             stuck           5,209,697     23,849,767  134
pipe            stuttering      1,145,929     8,792,132   26
pipe_deep       stuttering      2,351,468     16,799,034  54
==============  ==============  ============  ==========  ========

The message model spends most of its time in the liveness pass. The
pipeline model carries no liveness property, because with it the nominal
run took 179 s for the same states (measured once), which leaves too
little margin under the limit.

Each design-review fault and each rule found while the models were built
is also run as a fault variant, selected by the ``FAULT`` constant. A
variant passes only if the verifier stops on its own error message, so a
check that stops failing is caught.

==============  =====  ==========================================  ==================================
Run             Fault  Change                                      Stops on
==============  =====  ==========================================  ==================================
msg_r1          R1     L2 sends fills without fill credit          fill credits conserved
msg_r2          R2     No response-slot check for requests or      response queue overflow
                       fill targets
msg_r4          R4     Fill matched by line and sector only        one entry per slot and sector
msg_r8          R8     L2 returns credits while the link is down   miss credits conserved
msg_c2          C2     Fills wait behind a stalled request         deadlock
pipe_c1         C1     No tag write forwarding                     line valid in one way only
pipe_bubble     C1     No bubble behind a tag write                tag macro read and written
pipe_r3         R3     No line-valid bit, invalid-way victim       pending install entry points at
                       ignores pending entries                     its own line
pipe_c2         C2     Load held in S2 instead of replayed         deadlock
pipe_race       F3     Fill reads targets in S2, entry open        target merged after the fill
                       until S3 (deep size)                        read its entry
pipe_gap        F2     Partial-store gap taken while the store     data pair used by S3 and a
                       is held in S1                               partial store in S4
pipe_turn       Turn   A ready request always issues ahead of a    fill waits for two requests
                       waiting fill
==============  =====  ==========================================  ==================================

All fault variants stopped on their expected error, each within 25 s. With
four threads a fault run stops at the first error that any thread finds, so
its state count changes from run to run, and only its verdict is compared.
With one thread every run repeats its states and rules exactly.

Findings
========

Three counterexamples were hit against the behaviour as first written, all
in the pipeline model. F2 and F3 are faults in the bank behaviour as
specified, and the models now carry the fixes below. F1 is a rule the
specification must state.

F1, response slot taken twice
   A fill sent a target into the last free response slot in the same cycle
   as a request issued and reserved it, and the queue overflowed. The issue
   decision must count a fill response sent in the same cycle.

F2, partial-store gap used up by a bubble
   The empty issue slot after a partial store passed while the store was
   still held in S1 by the bubble behind a fill's tag write. The next fill
   issued directly behind the store, and its data write in S3 met the
   store's merge write in S4. Trace: store and whole-line load to one
   line, the first fill arrives, a partial store to the filled sector
   issues behind it and is held in S1 by the fill's tag write, the second
   fill issues in the next cycle, and the two data writes meet three
   cycles later. The gap is counted from the cycle in which the partial
   store leaves S1.

F3, target merged into a finishing no-install entry
   A fill reads its targets in S2 and frees its entry in S3. A load in S2
   in the fill's S3 cycle still finds the entry valid and open, merges,
   and its target is freed with the entry, so the load never gets a
   response. Install entries are safe, because the forwarded tag word
   shows the sector valid and the load hits. Trace: load A and load B
   allocate both ways, load C misses as no-install, the fills of A and C
   arrive, a second load of C reaches S2 while C's fill is in S3. The same
   happens in a disabled bank, where every load is a no-install miss. A
   fill marks its entry as finishing in S2, and a load never merges into a
   finishing entry (it allocates a new one).

The models also fix these points, which the bank specification must state.

- A load that finds an open entry with a full target list is replayed,
  and does not allocate a second entry.
- A load merges into a no-install entry only while its line is absent.
- A whole-line fetch skips a sector with an open install entry. A
  no-install miss fetches the requested sector alone.
- MSHR allocation, merge and the store's closing of an entry take effect
  at the end of S2.
- An entry freed in the cycle of a replay ends the replay wait.

The testbench cases that follow from the findings and fault runs are
listed below.

====  ======  ===========================================================================
Case  Source  Test
====  ======  ===========================================================================
M1    F1      Fill with targets to send while requests issue into a nearly full response
              queue, every ID answered once
M2    F2      Whole-line load, then partial store to the same bank while the fills
              arrive, load of the stored sector returns merged data
M3    F3      Three lines in one set with every way pending, two loads to the no-install
              line with the second arriving as its fill installs, both answered
M4    F3      Disabled bank, back-to-back loads to one sector around its fill, both
              answered
M5    C1      Back-to-back load misses to one absent line, one allocation, line in one way
M6    R3      Two load misses to one set in consecutive cycles after reset, fills
              installed under their own tags
M7    C2      Whole-line load plus merged loads filling the target list, further load
              replayed, fills drain, every ID answered
M8    C2      Miss credits withheld with stores queued, fills still drain
M9    R4      Whole-line load, store to one sector, load of that sector before the
              fills, new data returned and installed
M10   R8      L2 returning credits in the first cycle ``l2_link_up`` allows, after rst_n
M11   R1      Fills on every cycle to one bank, none lost, credits balanced
M12   R2      Merged fills on one port under a hit stream, every ID answered once
====  ======  ===========================================================================

Not modelled
============

The models leave out the following. The testbench's runs (``doc/testbench.rst``)
and the bank unit testbench exercise these parts on the RTL, but no proof
covers them.

- More than one set and one line in the message model, more than one set
  in the pipeline model, and the sizes above their model columns.
- The predictor, eviction records and the eviction credit (R5), and the
  accessed masks. PLRU is one bit for two ways.
- Error requests (op 2 and 3, address bits [4:0] not zero).
- The disabled bank, its tag clear and BIST. The pipeline model starts
  after the tag clear and has no reset.
- The crossbars, skid buffers, miss bus and fill router timing. The
  message model treats the top as queues with credits.
- Byte enables and data values. Data is a version number in the message
  model and a line identity in the pipeline model.
- Liveness in the pipeline model, where only the stuttering deadlock check
  is run (see Runs).
- The RTL's timing of an entry's release. The pipeline model frees an entry
  in the fill's S3 cycle, after that cycle's S2, one cycle later than the
  RTL. Its issue check therefore counts the fill in the next S3 as freeing
  an entry, where the RTL counts the fills in S1 and S2, and a whole-line
  load waits for two entries, one a sector of the model's line.
- The bank fill queue and router credits of four in the message model,
  which keeps two of each.
- Requests beyond three per run in the message model and beyond three
  (four of two kinds) in the pipeline model.
