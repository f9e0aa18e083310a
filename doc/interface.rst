Interface
=========

The block ``jarnsaxa_dma`` has four valid/ready ports and one AXI4 manager
port on the core clock ``clk_core``, and a register ring node on the ring
clock ``clk_ring``. Its only parameter is ``BATCH_SLOTS`` (4, allowed 2 to 6),
which sets the number of batches in flight and the depth of the batch status
queue.

Every valid/ready port follows the AXI handshake rule. A sender that raises
valid keeps it high with its data unchanged until a cycle in which ready is
high, and one transfer happens in each cycle with both high. The block never
waits for ready before raising valid, and it expects the same of its peers.
Every output is driven straight from a register, and every data and valid
input goes straight into one. Clocks, resets and scan ports are exceptions,
and so are the ready inputs. Each ready input of a core port reaches its
valid register, and the load enable of the data register behind it, through
one gate, and ``m_axi_wready`` also steers the W skid buffer.
``ring_out_ready`` also decides the node's forwarding and its next
``ring_in_ready``.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
port           dir   width use
============== ===== ===== ==========================================================
clk_core       in    1     core clock, 1.0 GHz
rst_core_n     in    1     core reset, active low, asynchronous to both clocks
clk_ring       in    1     ring clock, 100 MHz, asynchronous to ``clk_core``
rst_ring_n     in    1     ring reset, active low, asynchronous to both clocks
scan_en        in    1     scan shift enable, low in operation
scan_in        in    17    chains 0 to 15 on ``clk_core``, chain 16 on ``clk_ring``
scan_out       out   17    chain outputs, connected when the chains are stitched
============== ===== ===== ==========================================================

Descriptor, remap and shootdown ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==================================================
port             dir   width use
================ ===== ===== ==================================================
desc_valid       in    1     descriptor from the tiering policy engine
desc_ready       out   1
desc_data        in    128   descriptor, format below
remap_valid      out   1     remap update to the policy engine
remap_ready      in    1
remap_data       out   96    remap update, format below
inval_req_valid  out   1     invalidation request to the distributor
inval_req_ready  in    1
inval_req_data   out   48    invalidation request, format below
inval_ack_valid  in    1     acknowledgment from the distributor
inval_ack_ready  out   1
inval_ack_data   in    8     the tag of the acknowledged request
================ ===== ===== ==================================================

AXI4 manager port
~~~~~~~~~~~~~~~~~

The port has 512-bit data and 52-bit addresses. Fields that never change are
driven from constant registers.

=============================== ===== ===== ==========================================
port                            dir   width value
=============================== ===== ===== ==========================================
m_axi_arvalid                   out   1
m_axi_arready                   in    1
m_axi_arid                      out   4     0 for page A, 1 for page B
m_axi_araddr                    out   52    ``{frame, 12'b0} + 1024 k`` for burst k
m_axi_arlen                     out   8     15 (16 beats)
m_axi_arsize                    out   3     3'b110 (64 bytes)
m_axi_arburst                   out   2     2'b01 (INCR)
m_axi_arlock                    out   1     0
m_axi_arcache                   out   4     AXI_ATTR
m_axi_arprot                    out   3     AXI_ATTR
m_axi_arqos                     out   4     AXI_ATTR
m_axi_rvalid                    in    1
m_axi_rready                    out   1
m_axi_rid                       in    4
m_axi_rdata                     in    512
m_axi_rresp                     in    2
m_axi_rlast                     in    1
m_axi_awvalid                   out   1
m_axi_awready                   in    1
m_axi_awid                      out   4     3 for page A's data, 2 for page B's data
m_axi_awaddr                    out   52    as ``m_axi_araddr``
m_axi_awlen, awsize, awburst    out   8,3,2 as on the read channel
m_axi_awlock                    out   1     0
m_axi_awcache                   out   4     AXI_ATTR
m_axi_awprot                    out   3     AXI_ATTR
m_axi_awqos                     out   4     AXI_ATTR
m_axi_wvalid                    out   1
m_axi_wready                    in    1
m_axi_wdata                     out   512
m_axi_wstrb                     out   64    all ones
m_axi_wlast                     out   1
m_axi_bvalid                    in    1
m_axi_bready                    out   1
m_axi_bid                       in    4
m_axi_bresp                     in    2
=============================== ===== ===== ==========================================

Register ring
~~~~~~~~~~~~~

All ring ports are in the ``clk_ring`` domain.

=============== ===== ===== ===============================================
port            dir   width use
=============== ===== ===== ===============================================
ring_in_valid   in    1     flit from the previous node
ring_in_ready   out   1
ring_in_data    in    64    flit, format below
ring_out_valid  out   1     flit to the next node
ring_out_ready  in    1
ring_out_data   out   64
ring_node_id    in    6     strap, constant while the ring runs
=============== ===== ===== ===============================================

The block has 1,739 signal pins. Their edges are given in the specification
under Floorplan.

Formats
-------

Frames are 4 KB frame numbers of a 52-bit physical address. Frame A is the
page in CXL-attached memory and frame B the page in local DDR. Reserved input
bits are ignored.

========================= ========= =========================================
field                     bits      meaning
========================= ========= =========================================
descriptor frame A        [39:0]
descriptor frame B        [79:40]
descriptor batch tag      [95:80]
descriptor last           [96]      the batch closes after this descriptor
descriptor reserved       [127:97]
invalidation frame        [39:0]
invalidation tag          [47:40]   the exchange's entry number, 0 to 255
acknowledgment tag        [7:0]     the tag of one earlier request
remap frame A             [39:0]
remap frame B             [79:40]
remap batch tag           [95:80]
========================= ========= =========================================

An exchange swaps the contents of frame A and frame B. Each page is 64 lines
of 64 bytes, read as four INCR bursts of 16 beats. Line n of a page is beat
n mod 16 of burst n / 16, at byte offset 64 n of its frame.

============================ ====== ================================
transfer                     ID     address
============================ ====== ================================
read page A                  AR 0   frame A, bursts 0 to 3
read page B                  AR 1   frame B, bursts 0 to 3
write page A's data          AW 3   frame B, bursts 0 to 3
write page B's data          AW 2   frame A, bursts 0 to 3
============================ ====== ================================

Line n of frame A is written to line n of frame B and the other way round.
RRESP or BRESP other than OKAY (2'b00) is an error, EXOKAY included. The W
beats follow the order of the AW requests, as AXI4 requires. The order of an
exchange's eight write bursts is free.

Normal operation
----------------

We describe one batch as the ports see it.

1. Descriptors are accepted in order into the open batch. A batch closes
   after its 64th descriptor, after a descriptor with the last bit set, when
   a descriptor with another tag arrives (that descriptor starts the next
   batch), or on the idle timeout. Idle cycles are core cycles without a
   descriptor handshake, counted from the cycle after the last accepted
   descriptor, and BATCH_TIMEOUT here is the value in force when that
   descriptor was accepted. A descriptor accepted after at least
   BATCH_TIMEOUT idle cycles starts a new batch, and the open batch closes in
   idle cycle BATCH_TIMEOUT + 1 (1,025 at the reset value 0x400). With
   BATCH_TIMEOUT at 0 there is no timeout. An empty batch never closes.
2. As a batch closes, the block sends two invalidation requests for each of
   its exchanges, frame A first and then frame B, both with the exchange's
   tag. Requests go out in descriptor order and batches in the order they
   closed. One acknowledgment returns for each request, in any order.
3. An exchange's eight read bursts are issued only after both its
   acknowledgments have returned. Exchanges are copied in descriptor order,
   batches in the order they closed.
4. The eight write bursts of an exchange are issued only after all 128 of
   its read beats have been accepted.
5. A batch commits once every write response and every acknowledgment of the
   batch has returned, every earlier batch has committed, and the status
   queue has a free record. It sends one remap update for each exchange in
   descriptor order, and after the last one is accepted it pushes its status
   record and frees its slot and store entries. The record reaches
   BSTAT_HEAD and BATCHES counts the batch a few core cycles after that
   acceptance, never before it.

The remap update of an exchange is the only sign that its copy is complete and
its translations are gone. Read errors and staging errors do not change this
sequence. The exchange's data is still written (the read data as delivered, or
the staging data uncorrected) and its remap update is still sent, and the
batch status reports it.

``desc_ready`` is low while CONTROL.stop is set, while the core domain is in
reset, while no store entry is free for the next descriptor, and while every
slot is held and no batch is open. While every slot is held, up to five
accepted descriptors can wait in the port, and the first of them opens its
batch when a slot frees. ``desc_ready`` may also fall for a few cycles while
earlier descriptors are written to the store.

Where requests meet
-------------------

These are the places where two requests can meet on one address or one
resource, and their outcome. Where the order is free, the testbench must
accept every order.

Exchanges sharing a frame
~~~~~~~~~~~~~~~~~~~~~~~~~

When any frame of an exchange equals any frame of an earlier exchange (in the
same batch or in an earlier one), the reads of the later exchange wait until
every write response of the earlier exchange has returned. The contents of
memory after both are therefore those of performing the exchanges one at a
time in copy order. The invalidation requests of the later exchange are not
held back, and the remap updates keep descriptor order.

Frame A equal to frame B
~~~~~~~~~~~~~~~~~~~~~~~~

The exchange copies the page onto itself. Both invalidation requests carry the
same frame and tag, and both acknowledgments are needed. The two pages are
read on IDs 0 and 1 from the same addresses and written back on AWIDs 3 and 2
to the same addresses. Without an error both writes carry the same data and
the frame keeps its contents. The order of the two writes at the memory is
free, so if one page had an uncorrectable staging error the frame ends with
either copy.

Descriptor store
~~~~~~~~~~~~~~~~

The store is single-ported and grants one access per cycle among the
batcher's writes and the reads of the copy engine, the shootdown unit and the
commit unit. The batcher writes only entries of the open batch and the reads
only touch entries of closed batches, and an entry is reused only after its
batch has committed. No access can therefore see another's data, and the
grant order is free. It changes timing only.

Scoreboard entry
~~~~~~~~~~~~~~~~

Each exchange has a scoreboard entry that is updated by read-modify-write for
each completed read burst, issued write burst, write response and
acknowledgment, and read by the commit unit. Updates to one entry may be
requested in one cycle or while an earlier update to it is still in the
pipeline. Every update is applied exactly once. The updates touch separate
counts and flags, so their order is free. The write completion of an
exchange is signalled exactly once, with its eighth write response. Writing a
descriptor into entry e clears scoreboard entry e, which is never read before
that.

Batch outstanding count
~~~~~~~~~~~~~~~~~~~~~~~

A closed batch counts three events per exchange, one write completion and two
acknowledgments. A write completion and an acknowledgment can decrement the
same count in one cycle. Both are applied, and the batch becomes ready to
commit in that cycle when the old count less both decrements is zero.

Acknowledgments
~~~~~~~~~~~~~~~

An acknowledgment whose tag has no invalidation outstanding is stale. It is
accepted, discarded and counted in STALE_ACKS, and no count changes. An
acknowledgment whose tag does have an invalidation outstanding is always
counted for it, so the block cannot tell an acknowledgment left over from
before a core reset from a real one. The distributor must not deliver such
acknowledgments (see the integration notes). ``inval_ack_ready`` may be low
for some cycles while the scoreboard is busy.

AXI responses
~~~~~~~~~~~~~

Read beats of IDs 0 and 1 may interleave in any way, and write responses of
AWIDs 2 and 3 may come in any order between the IDs. Within one ID the block
relies on the order that AXI4 guarantees. ``m_axi_rready`` falls only when a
beat could arrive for a staging line that is not yet free, which needs a read
lead above the actual latency or a slow W channel.

Register accesses and the status queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node performs one access at a time and sends its response after the
access has been performed in the core domain, so a later access sees its
effect. Each register read returns one core-cycle snapshot of the register.

* A status record is pushed by commit and removed only by a matching
  BSTAT_POP. A push changes the head only when the queue was empty, so a
  BSTAT_HEAD read in the cycle of that push returns either 0 or the new
  record, and both are correct.
* The mask registers describe the head record until it is popped. Software
  reads them after a BSTAT_HEAD read with the valid bit set.
* A pop and a push in the same cycle both take effect.
* A pop whose sequence number is not the head record's does nothing, and
  neither does a pop with the queue empty. A ring access that lost its
  response can therefore be repeated. The queue assumes that one agent pops.
* A write to CONTROL, READ_LEAD or AXI_ATTR takes effect from the core cycle
  in which it is performed. Bursts already issued keep their attributes.
* A BATCH_TIMEOUT write acts from the next accepted descriptor. The open
  batch keeps the value in force when its last descriptor was accepted.
* An armed ECC_INJECT applies to the first line written into a staging bank
  after the write is performed. Which line that is during a fill is free.

Register access during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* While the core domain is in reset, the node answers every request addressed
  to it with an error response.
* An access outstanding when the core reset starts is answered with an error
  and never performed afterwards. After the reset every register holds its
  reset value, whatever accesses overlapped it.
* An access stays outstanding until the ring side has seen the core side's
  acknowledge. A response that then waits for ``ring_out_ready`` keeps its
  result.
* While the ring domain is in reset, ``ring_in_ready`` and ``ring_out_valid``
  are low and any flit the node held is lost. A read cut off this way had no
  effect. A write cut off this way may or may not have been performed, and
  the ring's master repeats it. No status record is lost.
* No access that overlaps a reset of either domain returns wrong data as
  good. It returns its correct result or an error.

Register ring
-------------

Flits are 64 bits wide.

========= =========================================================
bits      field
========= =========================================================
[63]      1 for a response, 0 for a request
[62]      1 for a write, 0 for a read
[61]      error, in responses only (0 in requests)
[60]      reserved, 0
[59:54]   node number
[53:48]   reserved, 0
[47:32]   register byte address
[31:0]    data
========= =========================================================

A request whose node number equals ``ring_node_id`` is taken by the node,
performed, and replaced on the ring by its response. The response keeps the
node number, write bit and address, sets bit 63, and sets the error bit when
the access failed. Its data is the read data of a read, the write data of a
write, and 0 in an error response. Every other flit (requests to other nodes
and all responses) is forwarded unchanged. Flits leave in the order they
arrived, and a response leaves in the place of its request. A flit accepted
at a ring edge that finds the node empty is driven on ``ring_out_valid`` and
``ring_out_data`` from the next edge, so it transfers one edge after that at
the earliest.

How many flits the node holds, and so its rate, depends on the design. The
frozen design and the read-error ECO have one input register. The ring ECO
has a buffer of two entries, a head entry and a second entry.

=============================== ========================================== ==========================================
item                            ``jarnsaxa_dma``, ``jarnsaxa_dma_eco``     ``jarnsaxa_dma_ring_eco``
=============================== ========================================== ==========================================
flits held at the input         one                                        two
``ring_in_ready``               register output, low in the ring cycle     register output, high while the node will
                                after every accepted flit                  hold at most one flit after the current
                                                                           cycle
rate of forwarded flits with    one flit every second ring cycle,          one flit every ring cycle, 100 million
``ring_out_ready`` high         50 million flits a second                  flits a second
while an own request crosses    no flit is accepted, and ``ring_in_ready`` flits are accepted until the buffer is
                                stays low until its response has been      full, and leave after the response
                                sent
own request behind an own       cannot occur                               waits, and crosses after the first
request                                                                    request's response
core reset while an own         cannot occur, since an own request is      error response in the request's place,
request waits in the node       taken into the crossing at once            access never performed
ring reset                      input and output registers emptied         both entries and the output register
                                                                           emptied
=============================== ========================================== ==========================================

In the ring ECO each entry records whether the ring side saw a core reset
(``rst_core_n`` as synchronized into the ring domain) while the entry held
its flit. An own request with that mark raises no crossing request. It is
answered with an error response and is never performed, as the rules under
Register access during a reset require of an access outstanding at a core
reset. A core reset that starts after the request has entered the crossing
is handled as in the other designs.

A request gets an error response when its address is not in the register
table (including an address that is not a multiple of 4), when it writes a
read-only register or reads a write-only one, and when it meets a core reset
as described above. A write with an error response has no effect.

Registers
---------

Registers are 32 bits at byte addresses in the core domain. Reserved bits read
as 0 and ignore writes. Counters are 32 bits, wrap, and are cleared only by a
core reset. Every register is reset by a core reset.

======= ==================== ====== ============= ===================================================
address name                 access reset         content
======= ==================== ====== ============= ===================================================
0x000   ID                   ro     0x4A53_0001   below, constant
0x004   CONTROL              rw     0             [0] stop
0x008   STATUS               ro                   below
0x00C   READ_LEAD            rw     0x0000_2828   [7:0] page A lead, [15:8] page B lead, in core cycles
0x010   BATCH_TIMEOUT        rw     0x0000_0400   [15:0] idle cycles that close a non-empty open batch, 0 for never
0x014   AXI_ATTR             rw     0x0000_3003   below
0x018   ECC_INJECT           rw     0             [0] arm single-bit error, [1] arm double-bit error
0x020   EXCHANGES            ro     0             remap updates sent
0x024   BATCHES              ro     0             batches committed
0x028   READ_ERRORS          ro     0             R beats with an error response
0x02C   WRITE_ERRORS         ro     0             B responses with an error response
0x030   ECC_CORRECTED        ro     0             64-bit words corrected in the drain
0x034   ECC_UNCORRECTABLE    ro     0             64-bit words with an uncorrectable error in the drain
0x038   STALE_ACKS           ro     0             acknowledgments discarded as stale
0x040   BSTAT_HEAD           ro     0             head record of the status queue, below
0x044   BSTAT_READ_MASK_LO   ro     0             head record, exchanges 0 to 31 with a read error
0x048   BSTAT_READ_MASK_HI   ro     0             head record, exchanges 32 to 63 with a read error
0x04C   BSTAT_DATA_MASK_LO   ro     0             head record, exchanges 0 to 31 with an uncorrectable staging error
0x050   BSTAT_DATA_MASK_HI   ro     0             head record, exchanges 32 to 63 with an uncorrectable staging error
0x054   BSTAT_POP            wo                   [3:0] sequence number of the record to remove
======= ==================== ====== ============= ===================================================

Bit i of a mask is exchange i of the batch, counted from 0 in descriptor order.
Bits above the batch's exchange count are 0.

ID holds the block's code and revision.

======= ======================================================================
bits    content
======= ======================================================================
[7:0]   design level: 0x01 for ``jarnsaxa_dma``, 0x02 for ``jarnsaxa_dma_five_slot``
[11:8]  metal revision: 0 in every base layout, raised by a change made in metal alone
[15:12] 0
[31:16] 0x4A53
======= ======================================================================

================================== =============== ============== ===========
level                              ID              metal revision BATCH_TIMEOUT
                                                                  after reset
================================== =============== ============== ===========
frozen design                      0x4A53_0001     0              0x0000_0400
read-error change, ring change     0x4A53_0001     0              0x0000_0400
speed grade                        0x4A53_0001     0              0x0000_0400
five-slot derivative (its base)    0x4A53_0002     0              0x0000_0400
five-slot metal-only change        0x4A53_0102     1              0x0000_0100
compact outline                    0x4A53_0001     no field       0x0000_0400
low-power part                     0x4A53_0001     0              0x0000_0400
================================== =============== ============== ===========

======== ==========================================================================
STATUS   field
======== ==========================================================================
[0]      idle, with no open batch, no slot in use, no exchange in the copy engine and no burst outstanding
[1]      status queue not empty
[2]      status queue full
[6:4]    batch slots in use
======== ==========================================================================

========= =========
AXI_ATTR  field
========= =========
[3:0]     ARCACHE
[6:4]     ARPROT
[11:8]    ARQOS
[15:12]   AWCACHE
[18:16]   AWPROT
[23:20]   AWQOS
========= =========

=========== ======================================================================
BSTAT_HEAD  field
=========== ======================================================================
[15:0]      batch tag
[22:16]     exchange count, 1 to 64
[23]        some exchange had a read error
[24]        some exchange had a write error
[25]        some exchange had an uncorrectable staging error
[29:26]     sequence number
[30]        reserved, 0
[31]        valid, the queue is not empty
=========== ======================================================================

With the queue empty, BSTAT_HEAD and the four mask registers read 0. The
sequence number counts records pushed, modulo 16, from 0 after a core reset.
A record without errors is read in one word. The masks are read only when bit
23 or 25 is set.

Control and status behaviour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* CONTROL.stop holds ``desc_ready`` low from the core cycle after the write
  is performed. Descriptors accepted before that still join the open batch,
  or open one. The batch that holds the last of them closes once they are
  all in it, even if the bit has been cleared since, so it never waits for a
  descriptor or the timeout. Batches already closed are copied and committed
  as usual, and STATUS.idle rises when the last of them has committed.
  Clearing the bit lets descriptors in again, and the first descriptor
  accepted after the clear starts a new batch.
* The status queue holds ``BATCH_SLOTS`` records. A batch waits for a free
  record before it sends its first remap update, so a record is never
  dropped. If software stops popping records, commit stops and in time
  ``desc_ready`` stays low.
* READ_LEAD sets how many cycles ahead of a staging bank's release the reads
  of its next page are issued. It is the target's minimum read latency,
  counted from the AR transfer at the pins to the first R beat. It changes
  the rate, never the data.
* Exchanges alternate between the two banks, so exchange e in copy order
  fills the bank that exchange e - 2 drains. The first read of a page of
  exchange e is issued only once exchange e - 2 has at most lead + 3 of its
  128 lines left to read from the bank, where lead is that page's READ_LEAD
  field.

Errors and error injection
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every R beat with an error response adds 1 to READ_ERRORS and marks its
  exchange in the read mask of its batch record.
* Every B response with an error adds 1 to WRITE_ERRORS and sets
  BSTAT_HEAD[24] in its batch record.
* Staging lines carry a (72,64) SEC-DED code per 64-bit word. In the drain a
  single-bit error is corrected and counted in ECC_CORRECTED. A double-bit
  error is counted in ECC_UNCORRECTABLE, the word is written uncorrected, and
  the exchange is marked in the data mask.
* ECC_INJECT flips bits of the next line written into a staging bank after
  encoding. A single-bit injection flips bit 0 of the line and a double-bit
  injection flips bits 0 and 1. The armed bit clears as that line is written.
  If both bits are armed the double-bit injection is applied and both clear.

Five-slot derivative
--------------------

The block ``jarnsaxa_dma_five_slot`` has the ports, formats and registers of
``jarnsaxa_dma`` and carries both released changes, the read-error change and
the ring node at one flit per ring cycle, as the ring ECO does. It holds five
batches in flight in a descriptor store of 320 entries. Everything above holds
for it except the items in this table.

========================== ================================ ==============================================
item                       ``jarnsaxa_dma``                 ``jarnsaxa_dma_five_slot``
========================== ================================ ==============================================
``BATCH_SLOTS``            4                                5, set in the top
descriptor store           256 entries                      320 entries, used in a circle, so a batch's
                                                            entries may run from 319 on to 0
invalidation tag [47:40]   the exchange's entry number      the low 8 bits of the number of exchanges
                                                            sent to shootdown since the core reset
tag reuse                  after the entry's batch has      after both acknowledgments of the exchange
                           committed                        256 earlier in shootdown order
ID                         0x4A53_0001                      0x4A53_0002, and 0x4A53_0102 after the
                                                            metal-only change below
status queue               4 records                        5 records
STATUS[2]                  full at 4 records                full at 5 records
STATUS[6:4]                0 to 4                           0 to 5
========================== ================================ ==============================================

No register field is wider. STATUS[6:4] already has three bits, the sequence
number in BSTAT_HEAD and BSTAT_POP still counts records modulo 16, and a batch
still holds at most 64 exchanges for the masks.

Shootdown tags
~~~~~~~~~~~~~~

Exchanges enter the shootdown unit in store order, and the unit counts them
from 0 after a core reset. The tag of an exchange is that count modulo 256,
and both of its requests carry it. In ``jarnsaxa_dma`` this is the entry
number, because the store has 256 entries and starts at entry 0 after a
reset. With 320 entries it is not, so the derivative numbers the tags itself.

* The first request of exchange n is sent only once both acknowledgments of
  exchange n - 256 have been counted, which is a few cycles after they are
  accepted at the port. At most 256 exchanges therefore have an invalidation
  outstanding, and no two of them share a tag.
* An acknowledgment belongs to the outstanding exchange with its tag. It is
  stale when no exchange with its tag has an invalidation outstanding as it
  is counted, and is then discarded and counted in STALE_ACKS as in
  ``jarnsaxa_dma``. A stale acknowledgment that is still on its way in when
  a new exchange is sent with its tag is counted for that exchange, just as
  a leftover acknowledgment is in ``jarnsaxa_dma``, and the distributor must
  not deliver such acknowledgments.
* The distributor may hold acknowledgments for any time and return them in
  any order. One held back stops the commit of its own batch and the
  requests of the exchange 256 later in shootdown order.

Metal-only change
~~~~~~~~~~~~~~~~~

The level ``jarnsaxa_dma_five_slot_metal_eco`` is the derivative's cell
``jarnsaxa_dma_five_slot`` after one change made in metal alone on its base.
Ports, formats, timing and every other register stay as in the derivative.

============================== ======================= =========================
item                           derivative (base)       metal-only change
============================== ======================= =========================
ID                             0x4A53_0002             0x4A53_0102
BATCH_TIMEOUT after core reset 0x0000_0400             0x0000_0100
open batch closed after a      1,025 idle cycles       257 idle cycles
core reset, register unwritten
============================== ======================= =========================

The open batch closes in idle cycle BATCH_TIMEOUT + 1 (Normal operation),
so the reset value 0x100 closes it after 257 idle cycles. A value that
software writes acts as before. A ring reset alone leaves BATCH_TIMEOUT as
it is on both levels.

Low-power part
--------------

The block ``jarnsaxa_dma_low_power`` has the ports, formats, registers,
timing and ID of the ring change's level, and a user sees no difference in
function. It clocks each SRAM only in cycles that the macro's enable allows
(Low-power part in the specification), and the read data that a macro holds
while its clock is stopped is never visible at a port. Its ID reads
0x4A53_0001 as released, and a change in metal alone can raise the revision
in ID[11:8]. In scan shift every macro is clocked as in the released part.
