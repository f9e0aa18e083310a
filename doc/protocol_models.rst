Protocol models
===============

We check the ordering rules of the block with explicit-state models in
Murphi, written for the Rumur checker. The first follows the messages of one
page exchange between the batcher, the shootdown unit, the copy engine, the
memory, the distributor and the core. The second follows the scoreboard's
read-modify-write pipeline cycle by cycle, as written in the RTL. A third
checks the shared invalidation tags of the five-slot derivative (see the last
section). All three are run by ``make model``, which is not part of CI. Rumur
comes from the Debian package ``rumur``, and its generated C is compiled with
``-O2 -mcx16``.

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

These choices were made in writing the model, and the specification
carries them (Five-slot derivative, Entries and tags).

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

Shootdown tags of the five-slot derivative
------------------------------------------

The derivative's descriptor store is a circle of 320 entries, and the
invalidation tag is the low 8 bits of a running count of exchanges in
shootdown order. The first request of an exchange waits until both
acknowledgments of the exchange 256 before it have been counted. A registered
stage after the acknowledgment queue recovers the entry of an acknowledgment
from its tag and the newest sent exchange as (newest entry - ((newest tag -
tag) mod 256)) mod 320. ``model/shootdown_tags.m`` checks these rules before
the shootdown unit is changed.

We wrote a separate model instead of adding the tags to the exchange model.
The tag rules never touch frames, lines or the staging banks, and the exchange
model already needs about two of the five minutes. Here the copy of an
exchange is one step, and the model runs in a few seconds.

Size
~~~~

The model has three store entries and two tags. A tag can only be wanted
again while it is in use if more exchanges than tags can be live, and the
wait keeps exchange n + 2 back while exchange n is outstanding, so the store
needs at least one entry more than there are tags. One tag is degenerate,
because then one exchange is outstanding at a time, the recovery always
returns the newest exchange, and one divides every store size. Two tags and
three entries is therefore the smallest case. As with 256 and 320, the tag
space does not divide the store, so an entry's tag changes from one pass of
the store to the next.

Two slots of up to two exchanges are the fewest that keep three exchanges
live with the oldest still outstanding. With one slot the next batch waits
for the commit, which needs every acknowledgment. A batch of two can also run
from entry 2 on to entry 0.

Contents
~~~~~~~~

- The batcher writes each descriptor into the next entry, which clears its
  scoreboard entry. It opens a batch while a slot is free and closes it at two
  descriptors or at any time on its timeout.
- The shootdown unit takes the exchanges of closed batches in store order. It
  gives an exchange its tag at the first request and registers its entry and
  tag as the newest sent exchange at the same time. The second request
  carries the same tag.
- The tag wait of the exchange in entry e reads scoreboard entry
  (e + 1) mod 3, where the exchange two earlier was written, as the exchange
  is fetched. In the derivative this is entry (e + 64) mod 320. The result
  returns later. The wait is over if that entry has not been written since
  reset or has as many acknowledgments as requests. Otherwise the unit waits
  for the count of that entry's second acknowledgment, and a count made
  between the read and the result is not lost. The RTL issues the read one
  exchange earlier, right after the previous exchange's first request, to
  save a cycle per exchange. Nothing that the wait depends on can change in
  between: the entry is taken by a newer exchange only after the older one's
  second acknowledgment has been counted, which the unit is watching for,
  and no request for that entry can be sent before the waiting exchange's.
- A second run checks the other form of the wait, a count of acknowledgments
  owed per tag. It is raised at each request and lowered when the scoreboard
  counts an acknowledgment, and a first request waits while its tag owes any.
  The constant ``WAIT_ON_ENTRY`` selects the form.
- The distributor returns acknowledgments in any order into a queue of two,
  as the port FIFO, and may return one stale acknowledgment for a tag that has
  nothing outstanding.
- The recovery stage takes the head of the queue. It can recover the entry
  on the way in and hold it, or hold the tag and recover the entry on the way
  out from the newest exchange at that time. Each acknowledgment may take
  either, so both designs are checked, and the newest exchange can advance
  while an acknowledgment waits in the stage.
- The scoreboard counts an acknowledgment when the recovered entry has been
  written since reset and has fewer acknowledgments than requests, and
  otherwise discards it as stale. The counts of an entry not written since
  reset are undefined, and reading them is an error.
- The copy engine takes exchanges in store order, each after both
  acknowledgments are counted. The oldest batch commits once all its
  exchanges are copied, which frees its entries and slot.
- One core reset may come at any point. The interface peers are reset with
  the block, so the reset returns the model to its start state with every
  scoreboard count undefined.

Checks
~~~~~~

- Credit. Every counted acknowledgment belongs to the exchange of the
  recovered entry. The model knows this from a label that travels with the
  acknowledgment and that the design never reads.
- No loss and no double count. An acknowledgment of an outstanding request is
  never discarded, and no entry counts more acknowledgments than requests.
- Order. An exchange is copied, and its batch commits, only after the
  distributor has answered both of its requests and both answers have been
  counted for it.
- Stale rule. A stale acknowledgment is discarded and changes no count.
- Deadlock. No state short of the end has no move, and from every state all
  descriptors can still commit (a Rumur liveness property).

The run also fails unless it reaches each of these cases.

- A request is held by the tag wait, once with the acknowledgment that ends
  the wait in the recovery stage.
- A count comes between the wait's read and its result.
- A wait reads an entry not written since reset, and one that a later
  exchange has taken.
- An acknowledgment of entry 2 is recovered while entry 0 holds the newest
  exchange, and a batch runs from entry 2 to entry 0.
- A stale acknowledgment is recovered to an entry not written since reset, to
  a freed entry, to an exchange not yet sent, and to an exchange between its
  two requests.

Decisions
~~~~~~~~~

These choices were made in writing the model, and the specification
carries them (Five-slot derivative, Entries and tags).

- An exchange gets its tag at its first request, and both requests carry it.
  The count advances once per exchange. After a core reset the first exchange
  has tag 0, and the newest sent exchange reads as entry 319 with tag 255.
- The newest sent exchange is the one whose first request was sent last, with
  its entry and tag taken together at that request. It is not the exchange
  that the unit holds next, which may be waiting on its tag.
- A tag stays in use until the scoreboard has counted the second
  acknowledgment of its exchange. Acknowledgments in the queue or in the
  stage still hold their tag, and a stale one never frees it.
- The wait looks at entry (e + 64) mod 320 and ends when that entry has not
  been written since reset or has as many acknowledgments as requests. A
  later exchange may already have taken the entry, and then it shows no
  requests. A count of the entry made after the wait's read must still end
  the wait.
- A count of acknowledgments owed per tag is an equally correct form of the
  wait, provided it is lowered only when the scoreboard counts an
  acknowledgment, never when one is accepted.
- Whether the stage holds the recovered entry or the tag is free. Both are
  correct, because the newest exchange cannot come to share the tag of an
  acknowledgment that has not been counted.
- The stale check is the released one, applied to the recovered entry. It is
  made when the acknowledgment is counted, not when it is accepted, so a
  stale acknowledgment whose tag goes to a new request in the meantime is
  counted for that request. To keep this known case out of the checks, the
  model holds a request while a stale acknowledgment of its tag is in flight.
- The store must hold more entries than there are tags (320 against 256).
  Otherwise a stale acknowledgment could be recovered to an entry that a later
  exchange has already taken.

Results
~~~~~~~

All runs used four threads. Each of these runs takes about 3 s with its
compilation. In all, ``make model`` took 3 min 49 s and ``make
model-variants`` 4 min 37 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time (s)
   * - shootdown tags
     - pass
     - 63,762
     - 1
   * - shootdown tags, per-tag wait
     - pass
     - 42,670
     - 0
   * - ``TAG_WAIT`` off
     - acknowledgment counted for another exchange
     - 788
     - 0
   * - ``WAIT_IDLE_ENTRY`` off
     - deadlock
     - 206
     - 0
   * - ``WATCH_FROM_READ`` off
     - deadlock
     - 33,323
     - 0
   * - ``TAG_FROM_COUNT`` off
     - acknowledgment counted for another exchange
     - 2,055
     - 0
   * - ``NEWEST_IS_SENT`` off
     - acknowledgment of an outstanding invalidation discarded
     - 1,235
     - 0
   * - per-tag wait, ``RELEASE_AT_COUNT`` off
     - acknowledgment counted for another exchange
     - 967
     - 0

We also ran the model once at larger sizes, outside ``make model``. Four
entries with three tags pass (586,738 states, 6 s, and 409,930 with the
per-tag wait), and so do five entries with three tags and three slots
(5,266,470 states, 73 s, and 3,151,906). With four entries and two tags,
where the tag space divides the store, both forms pass even with
``TAG_FROM_COUNT`` off. The entry number is a sound tag only for such a
store, which is why the derivative counts exchanges.

Counterexamples and the tests they ask for
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's exchange n + 2 stands for exchange n + 256 of the block, its
entry n + 1 for entry (e + 64) mod 320, and entry 0 after entry 2 for the
store's step from 319 to 0. The traces below are the shortest that a single
thread finds. Those of the deadlocks first use up the stale acknowledgment
and the reset, which are left out here.

.. list-table::
   :header-rows: 1

   * - switch off
     - counterexample
     - test
   * - ``TAG_WAIT``
     - Exchanges 0 and 1 send both requests, and exchange 2 sends its first
       request with tag 0 while both acknowledgments of exchange 0 are
       outstanding. The first of them is recovered from exchange 2 and
       counted for it.
     - The distributor holds both acknowledgments of one exchange k and
       answers all others at once, with five full batches queued. No request
       with the tag of k may appear until both have returned, so the block
       stops after exchange k + 255. The distributor model flags a request
       whose tag is still owed. Exchange k + 256 is copied only after its own
       acknowledgments, and STALE_ACKS stays at 0.
   * - ``WAIT_IDLE_ENTRY``
     - After a reset, batches of exchanges 0 and 1 and of exchange 2 are
       written. The wait of exchange 0 reads entry 1, which holds exchange 1
       with nothing sent, and waits for both its acknowledgments, which
       cannot come before exchange 0 is sent.
     - After a core reset, more than 64 descriptors are written before the
       first exchange is shot down, and in steady state descriptors arrive
       back to back so that entry (e + 64) mod 320 is written again before e
       is shot down. A run with fewer than 65 descriptors covers the entry not
       written since reset. No run may stall.
   * - ``WATCH_FROM_READ``
     - The wait of exchange 2 reads entry 0 while exchange 0 has both
       acknowledgments outstanding. Both are counted before the read's result
       returns, and the unit then waits for a count that has already been
       made.
     - The last acknowledgment of exchange k returns at each cycle of a
       window around the fetch of exchange k + 256, once with the
       scoreboard idle and once with it busy. The block must never stall.
   * - ``TAG_FROM_COUNT``
     - With the tag taken from the entry, batch {0, 1} commits and the batch
       of exchanges 2 and 3 runs from entry 2 to entry 0. Both get tag 0. The
       wait of exchange 3 looks at exchange 1, which is complete, so
       exchange 3 sends while exchange 2 is outstanding, and an
       acknowledgment of exchange 2 is recovered as entry 0 and counted for
       exchange 3.
     - An acknowledgment of each of the exchanges at entries 255, 256, 300
       and 319 is held until the exchange 64 entries later in the next pass
       has sent its requests. Each must be counted for its own exchange,
       STALE_ACKS must stay at 0, and every batch must commit.
   * - ``NEWEST_IS_SENT``
     - With the recovery based on the exchange that the unit holds next,
       exchanges 0 and 1 are sent and the unit moves on to exchange 2, not yet
       sent. An acknowledgment of exchange 0 (tag 0) is recovered as entry 2
       and discarded as stale.
     - As the ``TAG_WAIT`` test, with one acknowledgment of k returned after
       exchange k + 255 has sent its second request. It must be counted for
       k, STALE_ACKS must stay at 0, and the block must go on.
   * - ``RELEASE_AT_COUNT`` (per-tag wait)
     - With the tag freed as an acknowledgment is accepted, both
       acknowledgments of exchange 0 are accepted into the queue, exchange 2
       sends with tag 0, and the first acknowledgment then leaves the queue.
       It is recovered from exchange 2 and counted for it.
     - As the ``TAG_WAIT`` test, with both acknowledgments of k returned in
       consecutive cycles while the block waits before exchange k + 256, and
       with the scoreboard busy with write responses. The first request of
       k + 256 must come after both are counted, k must commit, and k + 256
       must not be copied before its own acknowledgments.

What the tag model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The scoreboard pipeline. A count and the wait's read are single steps
  here. The pipeline model covers the order of updates to one entry, but not
  the wait's read as a new request kind, nor the split of each bank into two
  files. The bench covers those.
- The RTL's test for an entry written since reset, which compares with the
  allocation pointer. The model keeps one flag per entry.
- Frames, data, staging, writes, read errors and the status queue, which the
  exchange model covers. Copying is one step per exchange.
- Ready signals. A request is seen by the distributor as soon as it is
  counted as sent, and ``inval_ack_ready`` is only the queue having room.
- Acknowledgments from before a core reset, which the interface forbids, and
  the ring domain with its reset.
- More than one stale acknowledgment, and a stale acknowledgment whose tag is
  given to a new request before it is counted (see the decisions).
- The full sizes. The argument for three entries and two tags is given above,
  and the larger runs are a check of it, not a proof.
