.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and protocols of both levels
.. ---------------------------------------------------------------------------

===================================
Whelk-L1D Interface Specification
===================================

.. sectnum::
   :suffix: .

Ports of whelk_l1d
==================

Whelk-L1D meets the load-store unit on its north edge, the L2 on its east
edge, and the fabric, the TAP controller's host and the tester on its south
edge. Every signal is active high except the resets ``rst_n``, ``hresetn`` and
``trst_n``, which are active low.
A transfer happens at a rising edge of the port's clock. Bit 0 is the least
significant bit of every bus.

Load-store
----------

The two load-store ports are identical. In the table, ``*`` stands for 0 or
1. All signals are on ``clk``.

==================== ==== ===== =================================================
Port                 Dir  Width Meaning
==================== ==== ===== =================================================
ls*_req_valid        in   1     a request is present
ls*_req_ready        out  1     the port takes a request at this edge (from a
                                register)
ls*_req_addr         in   40    byte address of the sector, [4:0] zero
ls*_req_pc           in   8     PC hash of the instruction
ls*_req_id           in   12    request ID, returned in the response
ls*_req_op           in   2     op code
ls*_req_data         in   256   store data, byte i on bits [8i+7:8i]
ls*_req_be           in   32    store byte enables, bit i for byte i
ls*_rsp_valid        out  1     a response is present (registered)
ls*_rsp_id           out  12    ID of the request
ls*_rsp_op           out  2     op code of the request
ls*_rsp_data         out  256   sector of a load, zero otherwise
ls*_rsp_err          out  1     the request was refused and changed nothing
==================== ==== ===== =================================================

L2
--

The L2 ports are on ``clk``. Every output is driven from a register.

==================== ==== ===== =================================================
Port                 Dir  Width Meaning
==================== ==== ===== =================================================
l2_miss_valid        out  1     a miss message is present
l2_miss_write        out  1     1 for a write, 0 for a read
l2_miss_addr         out  33    line address, request address bits [39:7]
l2_miss_sectors      out  4     sector mask, bit s for sector s
l2_miss_data         out  256   write data
l2_miss_be           out  32    write byte enables
l2_miss_tag          out  8     request tag of a read, {bank, slot}
l2_miss_credit       in   1     one miss credit returned by the L2
l2_fill_valid        in   1     a fill is present
l2_fill_tag          in   8     tag of the read that the fill answers
l2_fill_sector       in   2     sector of the fill
l2_fill_data         in   256   sector data
l2_fill_credit       out  1     one fill credit returned by the cache
l2_link_up           out  1     the core is out of reset and counting credits
==================== ==== ===== =================================================

AHB-Lite, TAP and scan ports
----------------------------

The south edge carries the ports below.

==================== ==== ===== ====== ========================================
Port                 Dir  Width Clock  Meaning
==================== ==== ===== ====== ========================================
ahb_hsel             in   1     hclk   slave select
ahb_haddr            in   12    hclk   byte address
ahb_htrans           in   2     hclk   transfer type
ahb_hwrite           in   1     hclk   1 for a write
ahb_hsize            in   3     hclk   transfer size, must be 3'b010
ahb_hwdata           in   32    hclk   write data
ahb_hready           in   1     hclk   previous transfer complete on the bus
ahb_hreadyout        out  1     hclk   this slave's transfer complete
ahb_hresp            out  1     hclk   0 OKAY, 1 ERROR
ahb_hrdata           out  32    hclk   read data
tap_tms              in   1     tck    test mode select
tap_tdi              in   1     tck    test data in
tap_tdo              out  1     tck    test data out, changes on the falling
                                       edge of ``tck``
scan_in              in   64    clk    scan chain inputs
scan_out             out  64    clk    scan chain outputs
scan_en              in   1     clk    shift enable, acts only in test mode
==================== ==== ===== ====== ========================================

Clocks and resets
-----------------

The clocks and resets are listed below. Their periods and modes, and the
minimum length of each reset, are given in the specification.

========== ==== ===========================================================
Port       Dir  Meaning
========== ==== ===========================================================
clk        in   core clock, southwest corner
hclk       in   fabric clock for the AHB-Lite slave
tck        in   TAP clock
rst_n      in   core reset, asynchronous assertion
hresetn    in   fabric reset, asynchronous assertion, release synchronous
                to ``hclk``
trst_n     in   TAP reset, asynchronous
========== ==== ===========================================================


Load-Store Ports
================

Requests
--------

A request is taken at a rising edge of ``clk`` at which ``ls*_req_valid`` and
``ls*_req_ready`` are both high. ``ls*_req_ready`` is driven from a register,
so it is known at the start of the cycle. The load-store unit may change or
withdraw a request while ready is low. Each port takes at most one request a
cycle.

``ls*_req_ready`` is low while the port's skid buffer is full, while the core
is in reset, during the tag clear after reset, until the first configuration
transfer after ``rst_n`` has arrived, and from the start of a BIST run until
its end.

The op codes and their results are listed below. A request whose address has
any of bits [4:0] set gets an error whatever its op.

======= ========= ===================================== =======================
op      Name      Effect                                Response
======= ========= ===================================== =======================
0       load      returns the sector                    data = sector, err 0
1       store     writes the bytes with ``be[i]`` set,  data 0, err 0
                  and sends them to the L2
2, 3    reserved  none, nothing is sent to the L2       data 0, err 1
any     (bad      none, nothing is sent to the L2       data 0, err 1
        address)
======= ========= ===================================== =======================

Byte i of a sector (``req_data`` and ``rsp_data`` bits [8i+7:8i]) is the byte
at address {addr[39:5], i}. ``req_data`` and ``req_be`` are ignored for a
load. A store with every enable clear is legal and writes nothing, though its
write message is still sent.

Responses
---------

Every request gets exactly one response, which carries its ``id`` and ``op``.
``ls*_rsp_valid`` is high for one cycle per response and there is no ready,
so the load-store unit must take a response in every cycle. Responses to a
port come back only on that port. Responses of different requests return in
any order. The cache does not check IDs, so the load-store unit keeps them
unique if it needs to tell responses apart.

A store's response is sent after the store has been written into the cache
(when the sector was present) and its write message is queued for the L2.
Once it has been sent, every request that either port takes later sees the
store's data, unless a later store has replaced it.

A load hit with no other traffic on its bank and response port has its
response on ``ls*_rsp_`` exactly 10 cycles after the cycle in which it was
taken. The specification's limit is 11 cycles, counted the same way, so one
cycle is spare.

Ordering
--------

Requests of one port take effect in the order in which they were taken. Two
requests of different ports to one sector, both outstanding, take effect in
either order, except as stated under "Requests that meet". Each sees the
other's write wholly or not at all, because a sector is read and written as a
unit.


L2 Ports
========

Link-up
-------

``l2_link_up`` rises when ``rst_n`` has been released, the core's reset
synchronizer has released and every bank has cleared its tag words (32
cycles). It changes to 1 at the 36th rising edge of ``clk`` after the release
of ``rst_n``, counting the first edge at which ``rst_n`` is seen high as the
first, so the L2 first samples it high at the 37th. It falls with ``rst_n``, asynchronously through the reset
synchronizer. While it is low:

* the cache sends no miss message and no fill credit,
* the L2 must send no miss credit and no fill, and any it sends is ignored,
* the cache's miss credit count is zero and the L2 holds no fill credit.

Miss messages
-------------

A miss message is valid for one cycle with ``l2_miss_valid``. Its fields are
listed below for each kind.

================= ====================================== ====================
Field             Read (write = 0)                       Write (write = 1)
================= ====================================== ====================
l2_miss_addr      line address                           line address
l2_miss_sectors   mask of the sectors wanted, never zero one-hot sector
l2_miss_data      not defined, to be ignored             store data as given
l2_miss_be        not defined, to be ignored             store enables as given
l2_miss_tag       {bank[2:0], slot[4:0]}                 zero
================= ====================================== ====================

A read with one bit set fetches a sector alone. A read with several bits set
is a whole-line fetch of the sectors that the cache holds neither valid nor
pending (a fetch that a store has closed does not count). A read's tag is not used again by the cache until every fill that
answers it has been received.

Miss credits
------------

The cache's miss credit counter is zero when ``l2_link_up`` rises. The L2
returns credits on ``l2_miss_credit``, at most one a cycle and only while
``l2_link_up`` is high. Every miss message, read or write, costs one credit,
and the cache sends only while its count is above zero. The counter is 8 bits
wide, so the L2 must never have more than 255 credits outstanding.

Fills and fill credits
----------------------

After ``l2_link_up`` rises the cache returns 8 fill credits on
``l2_fill_credit``, one a cycle, and afterwards one for each fill that leaves
its fill queue. The L2 sends a fill, valid for one cycle with
``l2_fill_valid``, only when it holds a credit, and each fill costs one. Fills
never wait for miss credits.

The L2 answers every read with exactly one fill for each sector set in its
mask. Each fill carries the read's tag and the sector's number. Writes get no
answer. Fills may return in any order. A fill whose tag and sector match no
outstanding read (its slot holds no read, or holds a read that did not ask for
that sector) is dropped. It completes no request, changes no cache state, and
its fill credit is returned as for any other fill. A read is outstanding for a
sector from the cycle after it leaves on ``l2_miss_`` until its fill for that
sector has been taken. A second fill for one
sector of a read whose slot has since been reused is outside the protocol, and
the cache's behaviour after it is not specified.

Order
-----

The L2 must keep the order of messages to one line address as they leave this
port, so that a read sent after a write to its line returns the written data.
The cache sends the messages for one line in the order in which the requests
took effect, because one bank holds the line and its messages stay in order on
the miss bus.


AHB-Lite Slave
==============

Transfers
---------

A transfer starts at a rising edge of ``hclk`` at which ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high. IDLE and BUSY
transfers get OKAY with no wait state. A transfer that succeeds is completed
in its data phase with ``ahb_hreadyout`` high and OKAY, with no wait state.
Read data is on ``ahb_hrdata`` in that cycle. ``ahb_haddr[1:0]`` are not
decoded, because AHB-Lite word transfers are aligned.

A transfer gets the two-cycle ERROR response (a cycle with ``ahb_hreadyout``
low and ``ahb_hresp`` high, then a cycle with both high) when:

* its address is not one of the registers below,
* ``ahb_hsize`` is not 3'b010 (32 bits),
* it writes a read-only register.

A refused transfer changes no register, and a refused read returns zero.

Register map
------------

The registers are listed below at their byte offsets. Bits not named read as
zero, and writes to them are ignored.

======== ========= ====== ============= =======================================
Offset   Name      Access Reset         Fields
======== ========= ====== ============= =======================================
0x000    ID        RO     0x574C_3144   [31:0] identification ("WL1D")
0x004    THRESH    RW     0x0004_0103   [2:0] dense, [10:8] sparse, [18:16]
                                        line
0x008    BANK_EN   RW     0x0000_00FF   [7:0] enable of bank 0 to 7
0x00C    STATUS    RO     0x0000_0000   [7:0] bank idle, [15:8] bank enabled,
                                        [16] link up, [17] configuration
                                        current
0x010    PRED_IDX  RW     0x0000_0000   [7:0] predictor index to read
0x014    PRED_VAL  RO     0x0000_0000   [2:0] counter value, [15:8] index it
                                        was read for
======== ========= ====== ============= =======================================

The fields are defined below.

================= ==========================================================
Field             Meaning
================= ==========================================================
THRESH dense      a record with at least this many accessed sectors
                  increments its predictor entry (reset 3)
THRESH sparse     a record with at most this many accessed sectors, and not
                  dense, decrements its entry (reset 1)
THRESH line       a miss fetches the whole line when the entry is at least
                  this value (reset 4)
BANK_EN [b]       bank b works normally at 1 and caches nothing at 0
STATUS [b]        bank b is idle
STATUS [8+b]      bank b is enabled, as the core applies it
STATUS [16]       ``l2_link_up``
STATUS [17]       1 when a configuration transfer that started after the
                  last write to THRESH, BANK_EN or PRED_IDX has been
                  acknowledged by the core, 0 after ``hresetn`` and after
                  each such write until then
PRED_VAL          the counter of entry [15:8], valid once [15:8] equals
                  PRED_IDX
================= ==========================================================

STATUS[16:0] and PRED_VAL come from the status transfers from the core. They
read zero from ``hresetn`` until the first status transfer has arrived, and
keep their last values while the core is in reset. Because PRED_VAL[15:8]
reads zero after ``hresetn``, it matches a PRED_IDX of zero before any status
transfer has arrived. To read entry 0 after ``hresetn``, software first reads
another index as below.

To read a predictor counter, software writes PRED_IDX, waits until STATUS[17]
is 1, and reads PRED_VAL until bits [15:8] equal the index written.

A write reaches the core by the configuration transfers, which repeat
continuously. A bank enable change then runs the bank's drain and clear
sequence given in the specification.

Reset
-----

While ``hresetn`` is low, no address phase is taken and ``ahb_hreadyout`` is
high. An address phase in the first cycle after ``hresetn`` rises is taken,
and its data phase holds ``ahb_hreadyout`` low until the slave's synchronized
reset has ended (at most two ``hclk`` cycles). The transfer then completes
normally, so no transfer is lost.


TAP
===

Instructions
------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. ``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of
``tck`` and ``tap_tdo`` changes on the falling edge. Capture-IR loads 4'b0001.
Test-Logic-Reset, entered by ``trst_n`` or by five cycles with ``tap_tms``
high, selects IDCODE and clears the run bit and ``test_mode``. The TAP stays
in Test-Logic-Reset while ``trst_n`` is low. The
instructions are listed below.

=========== ============ ========== ===========================================
IR code     Instruction  DR length  Data register
=========== ============ ========== ===========================================
4'b0001     IDCODE       32         identification, reset instruction
4'b1000     BIST         579        BIST run, done and results
4'b1001     SCAN_SETUP   1          ``test_mode``
4'b1111     BYPASS       1          bypass, captures 0
all others  BYPASS       1          bypass, captures 0
=========== ============ ========== ===========================================

Each register shifts toward ``tap_tdo`` with bit 0 nearest to it, so bit 0
leaves first.

IDCODE
------

The IDCODE register captures 32'h10D1_1001. Its fields are listed below.

========= ============== ============
Bits      Field          Value
========= ============== ============
[31:28]   version        4'h1
[27:12]   part number    16'h0D11
[11:1]    manufacturer   11'h000
[0]       fixed          1
========= ============== ============

BIST register
-------------

The BIST register is 579 bits long. Capture-DR loads the status shown below,
and Update-DR writes bit 0 to the run bit and ignores the others. Macro index
i is 8 x bank + m, where m is 0 to 3 for the tag macros of ways 0 to 3 and 4
to 7 for data macros 0 to 3.

=========== ================== ===============================================
Bits        Field              Meaning
=========== ================== ===============================================
[0]         run                1 runs BIST (captures the current run bit)
[1]         done               the last run finished and the banks have cleared
[2]         fail any           OR of the 64 fail flags
[66:3]      fail               bit 3+i: macro i failed
[578:67]    first fail address bits [67+8i+7:67+8i]: first failing address of
                               macro i
=========== ================== ===============================================

A tag macro's address is below 32. The fail and address fields are meaningful
only while done is 1.

A run goes as follows:

#. Load BIST into the IR.
#. Shift a register with bit 0 set and update it. The run starts on the rise
   of the run bit.
#. Capture and shift the register until done reads 1. Shift bit 0 as 1 each
   time, because every update writes the run bit.
#. Read the fail flags and addresses.
#. Update with bit 0 clear before the next run, which needs a new rise.

Clearing the run bit, or ``trst_n``, before done aborts the run. ``done`` is
then 0. The run bit reaches the core through a two-flop synchronizer, so a
clear or reset aborts the run when it falls at least three ``clk`` cycles
before done rises. One that falls less than two cycles before comes too late,
and the run ends with done set. While a run is in progress the load-store ports take no request.

SCAN_SETUP register
-------------------

SCAN_SETUP is 1 bit. Capture-DR loads the current ``test_mode``, and
Update-DR writes it. ``test_mode`` at 1 puts the design in test mode, in which
the fabric logic is clocked from ``clk`` and the ``clk`` and ``hclk`` resets
have no effect.


Scan Ports
==========

Chain 8b+k runs from ``scan_in[8b+k]`` through bank b and then through top
flip-flops near that bank to ``scan_out[8b+k]``. The chain definitions are
written by the flow with the final netlist.

A scan test is set up and run as follows:

#. Assert ``rst_n`` and ``hresetn``, then set ``test_mode`` through
   SCAN_SETUP.
#. Release ``rst_n`` and ``hresetn``, and hold ``hresetn`` high for the rest
   of the test, because the AHB slave's address-phase flip-flops see it
   without the test-mode forcing.
#. Shift with ``scan_en`` high and ``clk`` at up to 100 MHz. Data enters on
   ``scan_in`` and leaves on ``scan_out``, both on ``clk``.
#. Capture with ``scan_en`` low and ``clk`` at speed.
#. To leave test mode, assert ``rst_n`` and ``hresetn``, then clear
   ``test_mode`` through SCAN_SETUP. After ``test_mode`` has fallen, both
   resets stay asserted for at least their minimum lengths (``rst_n`` 8
   ``clk`` and 3 ``hclk`` cycles, ``hresetn`` 4 ``hclk`` and 4 ``clk``
   cycles) with ``clk`` and ``hclk`` running. Functional traffic starts only
   after their release.

Every macro is disabled while ``scan_en`` is high in test mode, so shifting
leaves the macros' words unchanged. ``hclk`` is not used in test mode, and the
TAP keeps running on ``tck``.

``test_mode`` may change only while ``rst_n`` and ``hresetn`` are both
asserted. The kit has no glitch-free clock multiplexer, so the fabric-domain
flip-flops are switched between ``hclk`` and ``clk`` by an AO22 cell with an
inverted select, and its output can carry a runt pulse while the select
changes. The pulse can leave fabric flip-flops, and the crossing into the
core, in any state. Both domains are therefore held in reset on both sides of
the switch. Asserted before it, the resets end every transfer. Held after it,
they take effect again once the test-mode forcing has ended, and their full
minimum lengths with both clocks running clear every flip-flop of both
domains on the clock that it will use. A ``trst_n`` pulse also clears
``test_mode``, so in test mode it may be given only while ``rst_n`` and
``hresetn`` are asserted.


Ports of whelk_bank
===================

The bank partition has the parameter ``MSHR_ENTRIES`` (default 12, range 8
to 32). All its ports are on ``clk`` and are listed below.

=================== ==== ===== ================================================
Port                Dir  Width Meaning
=================== ==== ===== ================================================
clk                 in   1     core clock
rst_n               in   1     synchronous reset, already synchronized and
                               test-forced at the top
req_valid           in   1     a request is present (needs an input credit)
req_port            in   1     load-store port of the request
req_line            in   30    line, request address bits [39:10]
req_sector          in   2     sector, address bits [6:5]
req_pc              in   8     PC hash
req_id              in   12    request ID
req_op              in   2     op code
req_data            in   256   store data
req_be              in   32    store byte enables
req_whole           in   1     fetch the whole line on a miss
req_err             in   1     address bits [4:0] not zero
req_credit          out  1     one input-queue entry freed
rsp_valid           out  1     a response is present (registered)
rsp_port            out  1     port of the response
rsp_id              out  12    ID of the request
rsp_op              out  2     op code of the request
rsp_err             out  1     error response
rsp_data            out  256   sector of a load, zero otherwise
rsp_ready           in   1     the merge takes the response (may arrive late
                               in the cycle)
miss_valid          out  1     a miss message is present (registered)
miss_write          out  1     1 for a write
miss_line           out  30    line
miss_sectors        out  4     sector mask
miss_data           out  256   write data
miss_be             out  32    write byte enables
miss_slot           out  5     request tag slot of a read, zero for a write
miss_ready          in   1     the stop takes the message
fill_valid          in   1     a fill is present (needs a fill credit)
fill_slot           in   5     slot of the read it answers
fill_sector         in   2     sector
fill_data           in   256   sector data
fill_credit         out  1     one fill-queue entry freed
evict_valid         out  1     an eviction record is present (one cycle)
evict_pc            out  8     PC hash of the evicted line
evict_mask          out  4     accessed mask of the evicted line
evict_credit        in   1     the top popped one of this bank's records
cfg_enable          in   1     bank enable
idle                out  1     the bank holds no work and no clear is running
clearing            out  1     a tag clear is running
bist_active         in   1     collars drive the macros (registered at input)
bist_op             in   2     0 none, 1 write, 2 read-compare (registered)
bist_addr           in   8     macro word address (registered)
bist_data           in   1     background bit, replicated over the word
bist_clear          in   1     clear the collars' results (first run cycle)
bist_fail           out  8     bit m: macro m of the bank failed
bist_fail_addr      out  64    bits [8m+7:8m]: first failing address of
                               macro m
scan_en             in   1     shift enable
scan_in             in   8     bank chain inputs
scan_out            out  8     bank chain outputs, tied low in the RTL
=================== ==== ===== ================================================

The bank's handshakes follow these rules:

* Requests are credit based. The top starts with ``BANK_INQ_DEPTH`` (5)
  credits after reset, sends a request for one cycle of ``req_valid`` only
  while it holds a credit, and gets one back for each ``req_credit`` pulse.
  The bank pulses ``req_credit`` in the cycle after a request commits in S2,
  not when it is taken.
* Responses and miss messages use valid and ready. Once valid is high, it
  stays high with the fields unchanged until the edge at which ready is high.
* Fills are credit based with ``BANK_FILLQ_DEPTH`` (4) credits per bank. The
  bank pulses ``fill_credit`` in the cycle in which a fill frees its entry,
  the cycle after both its sector write and its last response. The top sends
  a bank only fills of sectors that are outstanding at the L2 port.
* Records are credit based. The bank starts with 2 credits and sends a
  record for one cycle of ``evict_valid`` only while it holds one.
* ``idle`` covers the input queue, the pipeline, the MSHRs, the fill,
  response and miss queues and the record output, including a record that
  waits in the bank for a credit. While ``bist_active`` is
  high, ``idle`` keeps its value from the hand-over.
* ``cfg_enable`` may change in any cycle. The bank ends in the mode of its
  last value: a change undone before its clear starts runs no clear, and a
  change during a clear takes effect at its end without a second clear.
* The BIST inputs are registered at the bank's input. The clear after a run
  starts on the fall of the registered ``bist_active``. The results are
  static after a run and are cleared by ``bist_clear`` and by ``rst_n``.


Requests That Meet
==================

This section gives the outcome wherever requests, fills, records and resets
can meet on one address or resource, or states that the order is free.

Two ports on one bank in one cycle
----------------------------------

When the heads of both skid buffers address one bank in one cycle, the port
named by the priority bit is sent first and the bit toggles. The other
request waits in its skid buffer and is sent in a later cycle. The bit is 0
after reset, so port 0 wins the first conflict. It changes only when a
conflict is resolved, which is a cycle in which both heads address one bank
and a request is sent to it. Requests to different banks go in the same
cycle.

Two ports on one address
------------------------

Two requests to one sector from different ports address one bank. When they
are at the heads of their skid buffers in the same cycle, the one that the
priority bit sends first takes effect first. Otherwise, while both are
outstanding, they take effect in either order. A load sees the other port's
store wholly or not at all. Two stores from different ports to one sector
leave the data of the one that took effect last, and their write messages
reach the L2 in the order in which they took effect.

Responses that meet
-------------------

Responses from several banks to one port are merged in two steps. After
``rst_n`` each 4:1 merge starts its round at its lowest-numbered bank, and each
port's 2:1 merge at the merge of banks 0, 1, 4 and 5. After serving an input,
a merge next favours the input after it in the round. Responses of different
banks to one port therefore leave in no fixed order, and the requester matches
them by ``rsp_id``.

Banks on the miss port
----------------------

The banks share the miss port equally. A bank claims a share while it has a
message for the L2 and until 16 cycles from its last one, and with n banks
claiming, each that always has a message waiting gets one of every n cycles
in which the port moves. A claim only decides which of two waiting messages
goes first, so a bank whose messages need less keeps their rate and the
other banks use the rest of its share: no cycle of the port is left empty
for a claim, and an all-store stream reaches one sector a cycle whatever its
banks. No bank is starved, and the messages of one bank reach the L2 in the
order in which the bank made them.

Load after store on one port
----------------------------

A load taken after a store of the same port to the same sector always sees
the store's data. This holds whether the store hit, missed or found the
sector being fetched. A hit store has written the bank before the load reads
it. A store that changed no data in the bank was sent to the L2 ahead of any
read that the load makes.

Store to a pending sector, then load
------------------------------------

A store to a sector that is being fetched sends its write message and marks
the fetch so that it installs nothing. Loads that merged into the fetch before
the store get the data from before the store, because they took effect first.
A later load does not merge. It sends a new read, which follows the write on
the miss port, and gets the data with the store's bytes. That read's fill
installs the sector.

Fills against requests
----------------------

A fill and a request that meet in a bank take turns at issue, so either can
go first. A load that meets a fill of its sector gets the fill's data, either
as a merged target or as a hit just after the fill is installed. A store that
meets a fill of its sector in the same bank either finds the sector installed
and writes over it, or stops the fill from installing. Responses to fills'
targets and to hits share the port and return in any order. Fills never wait
for the miss port, and a fill waits for at most one request at issue.

Predictor update against lookup
-------------------------------

A lookup in the same cycle as an update of the same entry sees the value
before the update. A lookup in any later cycle sees the result. Two updates of
one entry in back-to-back cycles see each other, so each applies to the
other's result. Both ports' lookups in one cycle see the same value. The
predictor changes only the fetch size, so these orders affect no data.

Bank enable change against requests
-----------------------------------

Requests to a bank whose enable changes wait in its input queue while it
drains and clears, and are then served under the new setting. No request is
lost and none is answered twice. The port of such a request may stall once
the bank's credits are used up.

Resets in mid-transfer
----------------------

Each reset ends the transfers of its own domain. The outcome and what the
other side must do are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Transfers lost
     - Other side
   * - ``rst_n``
     - Every request taken and not yet answered gets no response. A store
       whose response was sent may be lost if its write message had not left
       the cache. Every read in flight to the L2 and its fills, and every
       credit, are lost.
     - The load-store unit and the L2 port's partner must be reset with
       ``rst_n``. The L2 drops its outstanding reads and its fill credits,
       counts zero miss credits, and waits for ``l2_link_up`` before sending.
   * - ``hresetn``
     - The AHB transfer in its data phase at assertion. The core keeps its
       configuration until the next transfer brings the reset values.
     - The AHB master is reset with ``hresetn``. The first transfer after
       release waits for ``ahb_hreadyout`` and then completes.
   * - ``trst_n``
     - A TAP shift in progress. A BIST run in progress is aborted, and
       ``test_mode`` is cleared.
     - The TAP host starts again from Test-Logic-Reset.

A configuration or status transfer cut by either reset is either taken whole
or not at all, and a new transfer of the whole register set follows, so no
register write is lost. The first access after each reset ends is served
normally: a load-store request in the first cycle that ``ls*_req_ready`` is
high, a credit or fill in the first cycle that ``l2_link_up`` is high, an AHB
transfer in the first cycle after ``hresetn`` rises, and a TAP access in the
first ``tck`` cycle after ``trst_n`` rises.

BIST start with requests in flight
----------------------------------

When a BIST run starts, ``ls*_req_ready`` falls and the port takes no further
request. Every request already taken completes normally, with its misses sent
and their fills received, and its response is returned. The macros are handed
to the collars only after the whole cache has been idle for 16 consecutive
cycles, so the run waits for the L2 to answer every outstanding read and to
return enough miss credits for every queued message. During the run the L2
must send no fill, because none is outstanding, and miss credits are still
counted. After the run every bank is empty. The predictor and the registers
are unchanged.
