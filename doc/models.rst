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
The constant ``ECO1`` selects the rules of release 1.2 (functional ECO 1, the
default) or those of release 1.1, and ``make model`` runs both.

Message model
=============

Contents
--------

The model has two load-store ports, one bank and one line of two sectors.
A request enters the bank's input queue in port order and leaves it when
its tag stage completes. Loads hit, merge into an open entry, allocate
(whole-line or one sector) or wait at the head of the queue, which stands
for the replay and its wait. With the rules of release 1.2 a load waits
there until as many entries are free as sectors it fetches. With those of
release 1.1 it waits only while no entry is free, and a whole-line load
short of entries fetches its own sector alone. A load that hits never
waits, and the wait ends on the need of the load in the current state
rather than on a recorded one. The model thus allows every order that the
design allows, where a hit can wait at issue and a whole-line load can wait
longer, and some that it does not. Stores always send one write message, update a valid sector and
close every pending entry of their sector. Eviction of the line
by another line and a miss on a set whose ways are all pending (no-install
entry) are free choices of the environment. The miss path runs through the
bank's miss queue, the miss credit counter and the L2, which keeps message
order, answers every read with one fill per sector and returns one credit
per message. Fills pass the L2's output, the top fill queue (fill credits),
the router (two credits per bank) and the bank fill queue, whose entry stays
until every target has a response. ``rst_n`` can be asserted once at any
time, and ``l2_link_up`` rises when the tag clear ends.

Every sector carries a version number that a store increments. The model
sizes are listed below. With three entries and three requests no
whole-line load is ever short of entries, because the entries it would need
can only be held by loads of its own line. The ``msg_short`` run therefore
repeats the release 1.2 check with two entries, the smallest size at which a
whole-line load waits for a second entry.

================================  =========  ============
Item                              Model      Design
================================  =========  ============
Ports                             2          2
Sectors a line, lines             2, 1       4, 32 x 4
MSHR entries, request slots       3, 3 (2)   12, 32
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
Whole-line fetch (release 1.2)            A whole-line load that allocates an install
                                          entry fetches every sector of its line that is
                                          neither valid nor pending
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
- fills and requests taking turns at issue,
- reservation of a response slot and a miss-queue slot at issue,
- replay of a load that finds too few free entries or a full target list,
  together with the request behind it, and the wait that follows,
- the empty issue slot after a partial store.

The rules of the two releases differ as follows.

- Release 1.1. A load issues only when the entries it needs are expected
  free at its S2, counted as the RTL counts them (free entries, less one
  for each load in S1 and S2, plus one for each fill in S1 and S2). A
  whole-line load that finds too few entries in S2 fetches its own sector
  alone. After any replay, an entry freed in S2 or a fill that issues ends
  the wait.
- Release 1.2, E1. Every load, with or without ``req_whole``, issues only
  when one entry is expected free at its S2, counted as above.
- Release 1.2, E2. A load miss replays in S2 when fewer entries are free
  than its fetch may take: one for a sector load, and for a whole-line load
  every sector of a line (two in the model), whatever its missing sectors
  and also as a no-install miss.
- Release 1.2, E3. A replay for want of entries records the load's need,
  one, or every sector of a line for a whole-line load. Requests then
  wait until the free entries plus the fills in S1 and S2, plus a fill that
  issues in the same cycle, reach the need, which is checked in the replay
  cycle too. A replay for a full target list keeps the release 1.1 wait.
- Release 1.2, E4. An install fill drops its tag write when, at the edge at
  which it moves to S3, an install fill of the same way moves from S1 into
  S2 behind it, not held in S1 by a tag write. The no-install bit of the
  entry of the fill behind is read at that edge. The dropped word is still
  forwarded from S3 to S2, and the fill behind writes it with its own
  sector one cycle later, or drops it again for the next fill of the line.
  A dropped write does not hold the item in S1.

MSHR updates take effect at the end of S2, and a fill frees its entry at
the end of its S2, where it reads its targets, as the RTL does. Tag and data
writes take effect at the end of S3, and the partial-store write at the end
of S4. Fills read the macro in S1 under both rule sets. Data is tracked as
the line whose fill wrote each sector.

The current tag word of a way is the word held in S3 when an install fill
of that way is there, whether its write stands or is dropped, and the
macro's word otherwise. With a dropped write the macro is one fill behind
the current word, so the tag word checks below compare against the current
word. The sizes are listed below.

================================  =========  ============
Item                              Model      Design
================================  =========  ============
Sets, ways                        1, 2       32, 4
Lines in the set (symmetric)      3          any
Sectors a line                    2 (3)      4
MSHR entries, targets             3, 2       12, 4
Input queue, response queue       2, 2       5, per design
Miss queue, bank fill queue       2, 4       per design, 4
Requests in one run               3 (4)      unbounded
================================  =========  ============

The nominal run allows every request kind (load, whole-line load, full
store, partial store) for three requests. The deep run allows four
requests of two kinds (load and full store), which is the smallest size at
which every way of the set is pending and a later load merges into a
no-install entry. The ``pipe_line3`` run has lines of three sectors and
three loads (sector or whole-line), so that three fills of one line pass
back to back, the first two drop their writes and the last writes the
word with all three sectors.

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
Tag word                                  A fill in S2 builds the current word of its
                                          way with its own sector added, and a valid
                                          current word's sector mask is exactly the set
                                          of sectors whose data was filled for its line
                                          (the sector of a fill in S3 aside)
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
Entry check at issue (release 1.2)        The oldest load not yet issued, when it can
                                          make its reservations and neither the bubble,
                                          the slot after a partial store, the replay
                                          wait nor a fill's turn holds it, issues
                                          exactly when at least one entry is expected
                                          free at its S2, whole-line loads included
Whole-line fetch (release 1.2)            A whole-line load that allocates install
                                          entries fetches every sector of its line that
                                          is neither valid nor pending
One replay for entries (release 1.2)      A load replays at most once for want of
                                          entries between its first issue and its
                                          commit, also with replays for a full target
                                          list in between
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
``make model`` on the sources of release 1.2 (rumur 2025.02.02, 15-core
build machine), which took 15 min 54 s for all thirty runs before the count
of four for a whole-line load. The pipeline runs below and the fault
variants were run again after it (``make model-pipe model-pipe-deep
model-faults``); the message model has no such count. Runs whose
names end in ``_11`` use the rules of release 1.1. The nominal runs are
listed below.

==============  ========  ==============  ============  ==========  ========
Run             Release   Deadlock mode   States        Rules       Time (s)
==============  ========  ==============  ============  ==========  ========
msg             1.2       stuck           5,209,697     23,849,767  147
msg_short       1.2       stuck           4,680,445     21,585,837  103
msg_11          1.1       stuck           5,209,697     23,849,767  143
pipe            1.2       stuttering      1,254,061     9,533,212   48
pipe_11         1.1       stuttering      1,159,999     8,894,436   59
pipe_deep       1.2       stuttering      2,317,226     16,505,810  100
pipe_deep_11    1.1       stuttering      2,310,918     16,466,850  84
pipe_line3      1.2       stuttering      1,883,512     16,752,302  77
==============  ========  ==============  ============  ==========  ========

The msg and msg_11 runs reach the same states, as the sizes section of the
message model explains. The pipeline runs of release 1.1 differ from those
of the model of release 1.1 (1,145,929 and 2,351,468 states), because the
model now frees an entry at the end of the fill's S2 and counts the issue
check as the RTL does. ``pipe_line3`` is run with the rules of release 1.2
only, since release 1.1 keeps every tag write. With three sectors and
every request kind the run passed 300 s unfinished, and so did four
requests of two kinds. The message model spends most of its time in the
liveness pass. The pipeline model carries no liveness property, because with it the nominal
run took 179 s for the same states (measured once), which leaves too
little margin under the limit.

Each design-review fault, each rule found while the models were built and
each rule of functional ECO 1 is also run as a fault variant, selected by
the ``FAULT`` constant, with the rules of release 1.2. A variant passes
only if the verifier stops on its own error message, so a check that stops
failing is caught.

==============  =====  ==========================================  ==================================
Run             Fault  Change                                      Stops on
==============  =====  ==========================================  ==================================
msg_r1          R1     L2 sends fills without fill credit          fill credits conserved
msg_r2          R2     No response-slot check for requests or      response queue overflow
                       fill targets
msg_r4          R4     Fill matched by line and sector only        one entry per slot and sector
msg_r8          R8     L2 returns credits while the link is down   miss credits conserved
msg_c2          C2     Fills wait behind a stalled request         deadlock
pipe_c1         C1     No tag write forwarding to requests         line valid in one way only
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
msg_cut         E2     Whole-line load short of entries fetches    whole-line load fetches every
                       its own sector (two entries)                missing sector
pipe_dropheld   E4     Install fill drops its write while the      tag word matches the data pair
                       fill behind is held in S1 by a tag write
pipe_dropquiet  E4     Install fill drops its write behind a       tag word matches the data pair
                       no-install fill
pipe_dropway    E4     Install fill drops its write behind an      tag word matches the data pair
                       install fill of another way
pipe_fwdwrite   E4     Forwarding keyed on the macro write         fill writes the current tag word
                       instead of the word in S3
pipe_early      E3     Wait for entries ends one entry early       load replayed twice for entries
pipe_cut        E2     Whole-line load short of entries fetches    whole-line load fetches every
                       its own sector while one entry is free      missing sector
pipe_waitfour   E1     Whole-line load waits at issue for a        load held at issue with an entry
                       whole line, as in release 1.1               expected
pipe_nocheck    E1     No entry check at issue                     load issued with no entry expected
pipe_need       F4     Wait records the need of the fetch in S2    load replayed twice for entries
==============  =====  ==========================================  ==================================

All fault variants stopped on their expected error, each within 36 s, and
the release 1.1 rules were not used for them. The seven pipeline variants of
the first set were also run once by hand with the rules of release 1.1, and
each stopped on its own error. Without forwarding to fills the fill's tag
word check fires before the duplicate line shows, so pipe_c1 removes the
bypass for requests only. With four threads a fault run stops at the first
error that any thread finds, so its state count changes from run to run,
and only its verdict is compared. With one thread every run repeats its
states and rules exactly.

The three faults of the dropped write stop on the same check, because each
loses the sector bit of the fill whose write was dropped. Their traces in
``make model`` were these.

- ``pipe_dropheld``. A fill of line 1 writes way 0 while the fills of
  sectors 0 and 1 of line 0 follow it into way 1, the second held in S1 by
  that write. The first fill of line 0 drops its write all the same. In the
  next cycle S3 is empty, the fill behind reads the macro, and the data
  pair of way 1 holds line 0's sector 0 with its sector bit clear.
- ``pipe_dropquiet``. A store closes the entry of sector 0 of line 1 in
  way 0. The fill of sector 1 drops its write behind the fill of the closed
  entry, which writes no tag word.
- ``pipe_dropway``. A fill of way 0 drops its write behind an install fill
  of way 1, which writes only its own way's word.

Findings
========

Four counterexamples were hit against the behaviour as first written, all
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

F4, second replay for entries after a no-install miss
   The entry wait of functional ECO 1 as first written recorded the
   entries that the load's fetch needs, which is one for a no-install miss.
   A whole-line load whose set had every way pending fetched one sector as
   a no-install miss, found no free entry and replayed with a need of one.
   The fill that freed the single entry of one way also made that way
   eligible as a victim, so the re-issued load allocated the whole line,
   needed two entries, found one and replayed again. Trace: a whole-line
   load and a sector load of two lines take all three entries and both
   ways, a whole-line load of a third line replays, the sector load's fill
   issues, the load issues in the next slot and replays in S2. The replay
   now records the sectors of the line that are neither valid nor pending,
   whether or not a way is eligible, which is four for an absent line. No
   request reaches S2 during the wait, so that count can only fall, and the
   load finds its entries when it issues again. Recording four for every
   whole-line load would also be safe, at the cost of longer waits. F4 led
   to the rule that a whole-line load's need counts its line also when it
   replayed as a no-install miss. Release 1.2 takes the safe form named
   above, four for every whole-line load, for the timing of the replay
   decision (bank specification, section Functional ECO 1), and the model
   follows it.

The nominal runs found no counterexample against the rules of release 1.2
as they now stand, with one entry checked at issue and the tag write of an
install fill dropped for the fill of its line behind it. An earlier form
of the fourth rule, under which a fill in S1 moved on without reading the
macro, is no longer modelled.

The release 1.2 rules fix F3 in the way the RTL already does, since the
entry is freed at the end of the fill's S2. The pipeline model no longer
keeps a finishing mark in the entry, and pipe_race keeps the entry open
until S3 to show the race.

The models also fix these points, which the bank specification must state.

- A load that finds an open entry with a full target list is replayed,
  and does not allocate a second entry.
- A load merges into a no-install entry only while its line is absent.
- A whole-line fetch skips a sector with an open install entry. A
  no-install miss fetches the requested sector alone.
- MSHR allocation, merge and the store's closing of an entry take effect
  at the end of S2.
- An entry freed in the cycle of a replay ends the replay wait.
- A load that finds a full target list replays for the list, also when
  too few entries are free, and waits as release 1.1 did.
- The tag write of an install fill is dropped only for a fill behind it
  that moves into S2 at the same edge. The no-install bit of that fill's
  entry is read at that edge, because a store in S2 can close the entry
  after the fill issued.
- The wait for entries is a register that clears at the end of the cycle
  in which the expected count reaches the need, so the replayed load
  issues in the next slot at the earliest. A release on the count in the
  same cycle would allow no earlier issue, because the count in a cycle
  equals that of the cycle before with the issuing fill included.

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
M13   F4      Every way of a set pending and no entry free, whole-line load of a fifth
              line replays, the fill of a way's single entry arrives first, the load
              replays once only and fetches four sectors
M14   E4      Fill X of another way writes its tag word while fills A and B of one line
              follow it back to back, B held in S1 by the write: A writes its word, B
              writes after it, both sector bits set and later loads of both sectors hit
M15   E3      Sector load replayed with no entry free while fills sit in S1 and S2, the
              load issues once the count allows and replays no more
M16   E2      Whole-line load right behind another with four to seven entries free,
              both fetch four sectors or replay, none fetches one
M17   E1      Load with ``req_whole`` that hits while one to three entries are expected
              free issues at once, and any load waits at issue while none is expected
M18   E4      Install fill followed back to back by a no-install fill of its set (every
              way pending, or the entry closed by a store after the fill issued), then
              by an install fill of the other way, no write dropped, every sector bit set
M19   E4      Four fills of one line back to back, one tag write after three drops, all
              four sector bits set, and a load issued right behind the burst hits
====  ======  ===========================================================================

Not modelled
============

The models leave out the following. The testbench's runs (``doc/testbench.rst``)
and the bank unit testbench exercise these parts on the RTL, but no proof
covers them.

- More than one set and one line in the message model, more than one set
  in the pipeline model, and the sizes above their model columns. The set
  compare of the tag-write drop is therefore not exercised.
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
- Lines of four sectors. A whole-line load needs at most two entries in
  the nominal and deep runs and three in ``pipe_line3``, which has no
  stores. A burst of three fills of one line with two dropped writes is
  modelled, one of four fills is not.
- The L2's return order and rate. Fills arrive in any order and at most one
  a cycle, with no latency, so the bandwidth figures and the bound on
  whole-line misses are not checked by the models.
- Repeated replays for a full target list. Without a liveness property the
  pipeline model finds no cycle of replays, only states with no way out.
- The ``found its entry`` qualifier of the wait count and of the issue
  check. Every fill in the model finds its entry, which the ownership
  check covers. The eviction credit of the issue check is not modelled.
- The customer's target that a load which hits never waits at issue. The
  rule of release 1.2 holds such a load while no entry is expected free,
  and the entry check at issue checks the rule, not the target.
- The bank fill queue and router credits of four in the message model,
  which keeps two of each.
- Requests beyond three per run in the message model and beyond three
  (four of two kinds) in the pipeline model.
