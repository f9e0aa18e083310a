Protocol models
===============

We check the ordering rules of the block with two explicit-state models in
Murphi, written for the Rumur checker. The first follows the messages of one
page exchange between the batcher, the shootdown unit, the copy engine, the
memory, the distributor and the core. The second follows the scoreboard's
read-modify-write pipeline cycle by cycle, as written in the RTL. Both are run
by ``make model``, which is not part of CI. Rumur comes from the Debian package
``rumur``, and its generated C is compiled with ``-O2 -mcx16``.

Each model has design switches (Murphi constants), which are all true in the
design. ``make model-variants`` turns one switch off at a time and passes only
if the checker then reports a counterexample, so every check below is seen to
fail once.

Exchange protocol model
-----------------------

``model/exchange_protocol.m`` has two batch slots, two batches of two
exchanges, two lines per page, four frames and one core store. An exchange
owns one of two staging banks of four lines (two of page A, two of page B).
Three start states give three descriptor lists. They share frames within a
batch and across batches, and include exchanges whose frame A equals frame B.
In one of them the third exchange shares no frame with the two before it.

The model contains the following.

- The batcher accepts descriptors while a slot is free and closes a batch on
  its second descriptor, which loads the batch's count with three events per
  exchange.
- The shootdown unit sends two invalidations per exchange, frame A first. The
  distributor removes the translation and acknowledges in any order. An
  acknowledgment with no outstanding invalidation is an error.
- The core may store to any frame that still has its translation.
- The copy engine takes exchanges in order, each only after both
  acknowledgments, and holds the reads of an exchange that shares a frame with
  an earlier exchange whose writes are not complete.
- Reads use two IDs. Beats of one ID return in order and the two IDs in any
  order, and a beat stays on the R channel until it is accepted. The
  registered ``m_axi_rready`` is low while the next beat of either ID would
  land on a line that is not free.
- A bank drains only when all its lines are full, one exchange after another.
  The memory performs a write when it returns its response, and responses of
  one ID return in order.
- The commit unit takes the oldest batch whose count is zero, reserves a
  status record, and sends one remap update per exchange. The core's
  translation to a frame returns at its remap update if no later exchange
  names that frame.

It checks these properties.

- Ownership. A staging line is written only when free and drained only when
  full.
- Data. At each remap update, every frame of the exchange that no later
  exchange names holds what the exchanges in descriptor order, with the core
  store in its place, would give. At the end all frames match.
- Order. Reads start only after both acknowledgments. No write is issued
  before both pages of its exchange are read. A remap update comes only after
  every write response and acknowledgment of its batch. Batches commit in
  order.
- Deadlock. No state short of the end has no move, and from every state all
  batches can still commit (a Rumur liveness property).

Scoreboard pipeline model
-------------------------

``model/scoreboard_pipeline.m`` follows ``rtl/scoreboard_bank.sv`` and the
batch counts of ``rtl/commit_unit.sv``. Each of the two banks grants one
request per cycle by fixed priority (clear, invalidation sent, read done,
write response, acknowledgment, commit read). A granted request reads the
register file at the end of stage 1, the data is registered at the end of
stage 2, stage 3 forwards and modifies, and stage 4 writes. Stage 3 takes the
entry from stage 4, or from the two values written in the last two cycles,
newest first, or else from the register file. The matches are found a cycle
early, as in the RTL. A read that meets a write to the same entry on the same
edge returns undefined data, and using it is an error.

The model has one entry in each bank, one slot, two batches of two exchanges
(so the second batch reuses both entries and the slot), two write bursts and
two read-done events per exchange. The register file starts at its largest
counts with the read error set, since it has no reset. Acknowledgments are
counted only against invalidations sent, and a discarded acknowledgment is an
error because the model sends no stale one. The batch count takes the
write completion and the counted acknowledgment of both banks, so it can fall
by two in one cycle, and the zero flag is taken from the old count and the
decrement. The commit unit sees the zero flag as registered and sends one
commit read at a time.

It checks that every update writes the value that all updates of that entry
before it give, that a count reaches zero once per batch and only after all
of the batch's events, that commit starts only after the last event, that
each commit read sees a complete entry with every read error, and that no
state is stuck.

Decisions
---------

These choices were ours, and the specification should carry them.

- Reads of the next exchange of a bank are issued only after the exchange
  before it in that bank has received all its beats. The plan times these
  reads against the bank's release, which is only known once the drain has
  started. Issued any earlier, a beat can block the R channel (see below).
- The registered ``m_axi_rready`` looks at the next beat of both IDs, because
  it cannot know which ID the memory answers next.
- The copy engine presents an exchange's read-done events before its write
  responses. The read-done events are not in the batch count, so nothing else
  keeps the commit read behind them.
- A core store through an old translation is allowed up to the moment the
  block takes the acknowledgment, which is the widest case.
- The memory performs a write when it answers it. A write that lands earlier
  can only hide an early read, which the data check already reports.

Results
-------

All runs used four threads on one machine.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time (s)
   * - exchange protocol
     - pass
     - 3,484,683
     - 151
   * - scoreboard pipeline
     - pass
     - 16,818,278
     - 71
   * - exchange protocol, ``ACKS_BEFORE_READS`` off
     - frame contents wrong at remap update
     - 3,060,228
     - 12
   * - exchange protocol, ``HAZARD_CHECK`` off
     - frame contents wrong at remap update
     - 1,048,150
     - 3
   * - exchange protocol, ``READS_AFTER_DRAIN_START`` off
     - deadlock
     - 547,878
     - 1
   * - scoreboard pipeline, ``FORWARD_THIRD_WRITE`` off
     - update used undefined read data
     - 883
     - 0
   * - scoreboard pipeline, ``READ_DONE_BEFORE_RESPONSES`` off
     - commit before the last event
     - 52,948,667
     - 181

In the exchange model the search takes about 15 seconds and the liveness
proof the rest.

Counterexamples and the tests they ask for
------------------------------------------

.. list-table::
   :header-rows: 1

   * - switch off
     - counterexample
     - test
   * - ``ACKS_BEFORE_READS``
     - Page B of exchange 0 is read after only frame A's acknowledgment. The
       core then stores to frame B through its old translation, and the
       acknowledgment follows. The store is not in the copy, so frame A ends
       with the old page.
     - The distributor model delays one acknowledgment of an exchange by
       several thousand cycles while the bench stores to that frame. No read
       of the frame may be issued before that acknowledgment, and the stored
       data must reach the other frame.
   * - ``HAZARD_CHECK``
     - Exchanges (0,1) and (1,2) are copied together, and the second reads
       frame 1 before the first has written it.
     - A batch with exchanges (A,B) then (B,C), and one with (A,A), checked
       against the exchanges applied in descriptor order.
   * - ``READS_AFTER_DRAIN_START``
     - With exchanges (0,1), (2,2) and (3,3), the reads of exchange 2 are
       issued before exchange 0, in the same bank, has all its beats. The next
       beat of one ID then targets a full line of bank 0, ``m_axi_rready``
       stays low, and the beat that would complete exchange 0 is never
       accepted.
     - The memory model returns one ID's beats far ahead of the other's with
       the read lead set to its largest value. Copying must finish without a
       beat held on the R channel for more than one drain time.
   * - ``FORWARD_THIRD_WRITE``
     - The clear of an entry is followed three cycles later by the update of
       its first invalidation. The read meets the clear's write on the same
       edge.
     - A single-exchange batch whose invalidation goes out at once, and the
       same entry updated in every cycle spacing from 1 to 4, with the
       register file model returning X on a same-edge read.
   * - ``READ_DONE_BEFORE_RESPONSES``
     - Both write responses of an exchange are counted before its last
       read-done event arrives. The batch count reaches zero and the commit
       starts, so a read error in that burst would be missing from the status.
     - A read error on the last burst of page B of the last exchange of a
       batch, with the scoreboard's read-done port held busy by the other
       bank. The batch status must show the error. A bench assertion checks
       that both read-done events of an entry are taken before its write
       completion.

What the models leave out
-------------------------

- Resets of either domain, the register ring and the status register
  accesses. The status queue is only a count that frees at any time.
- ECC errors and the write issue and ECC events of the scoreboard. They are
  further writes of the same kind and take the same path as a write
  response.
- AW and W as separate channels. A drain read issues its write at once, and
  the W skid buffer and the 5-cycle bound are not modelled.
- Timing. The read lead, latencies and rates are not in the models, which
  allow any delay.
- Batches that close on a timeout or a tag change, and more than two batches
  in the exchange model. Slots are reused only in the pipeline model.
- The port FIFOs in front of the scoreboard, which the pipeline model reduces
  to one register per source. The entry compare is always a match with one
  entry per bank, so a false match between two entries is not covered, and
  neither is the slot number held in each entry.
- A second core store. With two stores the exchange model grew past five
  minutes.
