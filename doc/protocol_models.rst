Protocol models
===============

We check the ordering rules of the block with explicit-state models in
Murphi, written for the Rumur checker. The first follows the messages of one
page exchange between the batcher, the shootdown unit, the copy engine, the
memory, the distributor and the core. The second follows the scoreboard's
read-modify-write pipeline cycle by cycle, as written in the RTL of the
five-slot derivative, whose banks hold two register files each and also
serve the tag wait's read. A third checks the shared invalidation tags of the
derivative (see the last section). All three are run by ``make model``, which
is not part of CI. Rumur comes from the Debian package ``rumur``, and its
generated C is compiled with ``-O2 -mcx16``.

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

``model/scoreboard_pipeline.m`` follows the scoreboard bank of the five-slot
derivative (``rtl/scoreboard_bank.sv`` as the derivative's patch changes it)
and the batch counts of ``rtl/commit_unit.sv``. Up to release 1.3 it followed
the released bank, which has one register file and no wait read. From this
release on it follows the derivative, so ``make model`` no longer checks the
released bank, and its result up to release 1.3 stands (see Results).

Each of the two banks grants one request per cycle by fixed priority (clear,
invalidation sent, read done, write response, acknowledgment, commit read,
and last the tag wait's read). A bank keeps rows 0 to 127 in a 128-row file
and the rows from 128 on in a 64-row file. A granted request reads one file
at the end of stage 1, the row in stage 2 selects that file's output into the
stage-3 register, stage 3 forwards and modifies, and stage 4 writes only the
file that holds the row. Stage 3 takes the entry from stage 4, or from the
two values written in the last two cycles, newest first, or else from the
file. The forwarding matches compare the whole row and are found a cycle
early, as in the RTL. A file that was not read returns undefined data, and so
does a read that meets a write to the same file address on the same edge.
Using undefined data is an error.

The model has two entries in each bank. Row 0 is in the bank's first file and
row 1 in its second, both at file address 0, as rows 0 and 128 are. There is
one slot and two batches of two exchanges, so the second batch lies in the
second files and reuses the slot. Each exchange has one write response and
one read-done event. The files start at their largest counts with the read
error set and one acknowledgment owed, since they have no reset.
Acknowledgments are counted only against invalidations sent, and a discarded
acknowledgment is an error because the model sends no stale one. The batch
count takes the write completion and the counted acknowledgment of both
banks, so it can fall by two in one cycle, and the zero flag is taken from the
old count and the decrement. The commit unit sees the zero flag as registered
and sends one commit read at a time.

The tag wait's read is a read-only request of entry 0, made once per run at
any time, so it can meet the clear and the updates of entry 0 and of entry 2,
the row at the same file address, in any order. Its result is clear if the
entry was not written since reset or has as many acknowledgments as requests.
The test for an entry written since reset is the RTL's compare of the entry
number with the allocation pointer. It is taken when an acknowledgment or the
wait's read is granted and travels down the pipeline with the request. After
a result that is not clear, the shootdown unit watches the entry until its
second acknowledgment is counted.

It checks that every update writes the value that all updates of that entry
before it give, that the wait's read returns what its entry holds at the
read's place in the bank's order (an entry whose clear comes later counts as
not written), that the unit never watches an entry whose second
acknowledgment has already been counted, that a count reaches zero once per
batch and only after all of the batch's events, that commit starts only after
the last event, that each commit read sees a complete entry with every read
error, and that no state is stuck.

Written test in the derivative's bank
-------------------------------------

The pipeline model found a hang in the derivative's RTL as first written. The
bank judged an entry written since reset by comparing its number with
``alloc_pointer`` as the request moved from stage 2 to stage 3. The pointer
steps with an append at the edge that registers the append's clear request,
and the clear is granted one cycle later. A wait read granted in the cycle of
the append, or in the cycle before it, is therefore ahead of the clear in the
bank, but it saw the entry as written and judged the file's old contents. If
these owed an acknowledgment, the unit watched for a second acknowledgment
that only the exchange just written there could bring. That exchange is sent
after the waiting one, so shootdown stopped. This can happen only in the
first pass of the store after a reset, while the files hold power-up contents
or those from before a core reset, because ``alloc_wrapped`` marks every
entry written after that.

The bank now takes the test when it grants a request and carries it down the
pipeline. Because the clear is granted at top priority in the cycle after the
pointer steps, a request that finds the entry written at its grant is behind
the clear. The stale test of an acknowledgment uses the same bit. With
``WRITTEN_AT_GRANT`` off the model goes back to the stage-3 compare and gives
the counterexample listed below.

Decisions
---------

These choices were made in writing the models, and the specification
carries them (Protocol models, and Five-slot derivative for the derivative's
bank).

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
- The derivative's bank selects the file output by the row in stage 2, after
  the read, writes only the file that holds the row, and compares whole rows
  for forwarding. Rows 0 and 128 share a file address, so a compare of the
  address alone forwards one row's value to the other.
- The tag wait's read is a request kind of its own, at the lowest priority
  of its bank. It writes nothing, and its result includes every update
  granted before it.
- The written test is taken at the grant (see above).

Results
-------

All runs used four threads on one machine. In all, ``make model`` took
7 min 26 s and ``make model-variants`` 5 min 35 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time (s)
   * - exchange protocol
     - pass
     - 3,484,683
     - 135
   * - scoreboard pipeline
     - pass
     - 51,762,945
     - 274
   * - exchange protocol, ``ACKS_BEFORE_READS`` off
     - frame contents wrong at remap update
     - 8,912,235
     - 31
   * - exchange protocol, ``HAZARD_CHECK`` off
     - frame contents wrong at remap update
     - 1,124,057
     - 3
   * - exchange protocol, ``READS_AFTER_DRAIN_START`` off
     - deadlock
     - 527,371
     - 1
   * - scoreboard pipeline, ``FORWARD_THIRD_WRITE`` off
     - update used undefined read data
     - 150
     - 0
   * - scoreboard pipeline, ``READ_DONE_BEFORE_RESPONSES`` off
     - commit before the last event
     - 15,024,877
     - 56
   * - scoreboard pipeline, ``FORWARD_FULL_ROW`` off
     - scoreboard update lost
     - 3,495,173
     - 14
   * - scoreboard pipeline, ``WRITE_ONE_FILE`` off
     - update used undefined read data
     - 7,634,958
     - 30
   * - scoreboard pipeline, ``SELECT_AFTER_READ`` off
     - update used undefined read data
     - 9,303,088
     - 39
   * - scoreboard pipeline, ``WRITTEN_AT_GRANT`` off
     - tag wait result differs from the entry
     - 70
     - 0

In the exchange model the search takes about 15 seconds and the liveness
proof the rest.

The released scoreboard bank, with one file and no wait read, was checked by
the earlier form of the pipeline model up to release 1.3. That form had one
entry in each bank and two write bursts and two read-done events per
exchange. Its figures below stand as the result up to release 1.3 and were
not run again in this release.

.. list-table::
   :header-rows: 1

   * - run (release 1.3, released bank)
     - result
     - states
     - time (s)
   * - scoreboard pipeline
     - pass
     - 16,818,278
     - 71
   * - ``FORWARD_THIRD_WRITE`` off
     - update used undefined read data
     - 883
     - 0
   * - ``READ_DONE_BEFORE_RESPONSES`` off
     - commit before the last event
     - 52,948,667
     - 181

Counterexamples and the tests they ask for
------------------------------------------

In the pipeline model, entry 2 stands for entry 256 (row 128 of bank 0, at
address 0 of its second file), and entry 0 for entry 0, which the wait of the
exchange in entry 256 reads.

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
     - The clear of entry 0 is followed three cycles later by the tag wait's
       read of that entry. The read meets the clear's write on the same edge.
     - A single-exchange batch whose invalidation goes out at once, and the
       same entry updated, or read by the tag wait, at every spacing from 1 to
       4 cycles after its clear, with the register file model returning X on
       a same-edge read.
   * - ``READ_DONE_BEFORE_RESPONSES``
     - The write responses of both exchanges are counted before either
       read-done event arrives. The batch count reaches zero and the commit
       starts, so a read error in those reads would be missing from the
       status.
     - A read error on the last burst of page B of the last exchange of a
       batch, with the scoreboard's read-done port held busy by the other
       bank. The batch status must show the error. A bench assertion checks
       that both read-done events of an entry are taken before its write
       completion.
   * - ``FORWARD_FULL_ROW``
     - The forwarding compares the file address alone. After the first batch
       commits, the clear of entry 2 is followed one cycle later by the wait's
       read of entry 0, which takes the cleared value of entry 2 from stage 4.
     - After a first pass of the store, entry 256 is written in each cycle of
       a window of eight around the first request of the exchange in entry
       255, while entry 0 holds an exchange with one acknowledgment owed. The
       first request of the exchange in entry 256 must wait for that
       acknowledgment, and the block must not stall.
   * - ``WRITE_ONE_FILE``
     - Both files are written. After the first batch commits, the clear of
       entry 2 is followed three cycles later by the wait's read of entry 0.
       The clear is also written into the first file, on the edge on which
       the read reads that file at the same address, so the read returns
       undefined data.
     - As for ``FORWARD_FULL_ROW``, with the register file model returning X
       on a same-edge read. Entry 0 must keep its own counts, so that its
       batch commits with the right status.
   * - ``SELECT_AFTER_READ``
     - The file output is selected by the row in stage 1. The first
       invalidation of entry 2 is counted with no request behind it, so its
       data come from the first file, which was not read.
     - A request to an entry from 256 on with the bank otherwise idle, and
       entry 256 written in the cycle right after the wait's read of entry 0
       is granted, with the register file model returning X from a file that
       was not read.
   * - ``WRITTEN_AT_GRANT``
     - The written test is taken in stage 3. The wait's read of entry 0 is
       granted in the first cycle after reset and the descriptor for entry 0
       is written in the next. The read enters stage 3 after the pointer has
       passed entry 0, so it finds the entry written and judges the power-up
       contents, which owe an acknowledgment. Its result is not clear,
       although the entry's clear is behind the read.
     - The scoreboard files start with an acknowledgment owed in every row,
       as power-up contents or as left by a core reset in mid-shootdown.
       After the reset, descriptors are written back to back so that entry
       (e + 64) mod 320 is written in the cycle in which the wait's read for
       exchange e is granted, and in the cycle after it, for several e in the
       first pass. Shootdown must not stop, and every batch must commit.

What the models leave out
-------------------------

- Resets of either domain, the register ring and the status register
  accesses. The status queue is only a count that frees at any time.
- ECC errors and the write issue, ECC and query requests of the scoreboard.
  The first three are further writes of the same kind and take the same path
  as a write response, and the query reads an entry as the commit read does.
- AW and W as separate channels. A drain read issues its write at once, and
  the W skid buffer and the 5-cycle bound are not modelled.
- Timing. The read lead, latencies and rates are not in the models, which
  allow any delay.
- Batches that close on a timeout or a tag change, and more than two batches
  in the exchange model. Slots are reused only in the pipeline model.
- The port FIFOs in front of the scoreboard, which the pipeline model reduces
  to one register per source. The slot number held in each entry is not
  covered, since the pipeline model has one slot.
- Reuse of an entry in the pipeline model. The four descriptors fill the four
  entries once, so ``alloc_wrapped`` is never set, and the written test is
  checked only in the first pass, where the hang was.
- More than one wait read per run, and wait reads of any entry but entry 0.
  Bank 1 and the second files are reached only by the requests of the
  exchanges. With these cuts and one write response and one read-done event
  per exchange, the pipeline model stays under five minutes.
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
  (e + 1) mod 3, where the exchange two earlier was written. In the
  derivative this is entry (e + 64) mod 320. The unit holds that entry in
  ``check_entry``, a count of its own that is 1 after reset (64 in the
  derivative) and steps at every first request. The entry is read at reset
  and again as soon as the exchange ahead has sent its first request, as in
  the RTL, so the read may come before the waiting exchange is written or its
  batch is closed, and between the two requests of the exchange ahead. The
  result returns later. The wait is over if that entry has not been written
  since reset or has as many acknowledgments as requests. Otherwise the unit
  waits for the count of that entry's second acknowledgment, and a count made
  between the read and the result is not lost.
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
- A wait's read comes between the two requests of the exchange ahead, and a
  wait ends before the waiting exchange is written.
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
- The wait's entry steps with the first request of the exchange ahead, when
  it takes its tag, and not with the second request as the unit's own entry
  does. A read made between the two requests would otherwise look at the
  wait of the exchange ahead.
- The wait ends only with the count of the entry's second acknowledgment. The
  first can be counted while the second is still owed.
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

All runs used four threads, and the totals are given under Results above.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time (s)
   * - shootdown tags
     - pass
     - 145,444
     - 1
   * - shootdown tags, per-tag wait
     - pass
     - 42,670
     - 1
   * - ``TAG_WAIT`` off
     - acknowledgment counted for another exchange
     - 315
     - 0
   * - ``WAIT_IDLE_ENTRY`` off
     - deadlock
     - 245
     - 0
   * - ``WATCH_FROM_READ`` off
     - deadlock
     - 10,094
     - 0
   * - ``TAG_FROM_COUNT`` off
     - acknowledgment counted for another exchange
     - 19,064
     - 0
   * - ``NEWEST_IS_SENT`` off
     - acknowledgment of an outstanding invalidation discarded
     - 1,126
     - 0
   * - ``ENTRY_AT_FIRST_REQUEST`` off
     - acknowledgment counted for another exchange
     - 1,759
     - 0
   * - ``WATCH_SECOND_ACK`` off
     - acknowledgment counted for another exchange
     - 2,913
     - 0
   * - per-tag wait, ``RELEASE_AT_COUNT`` off
     - acknowledgment counted for another exchange
     - 818
     - 0

In release 1.3, when the model still read the wait's entry as the waiting
exchange was fetched, we also ran it once at larger sizes, outside ``make
model``. Four entries with three tags passed (586,738 states, 6 s, and
409,930 with the per-tag wait), and so did five entries with three tags and
three slots (5,266,470 states, 73 s, and 3,151,906). With four entries and
two tags, where the tag space divides the store, both forms passed even with
``TAG_FROM_COUNT`` off. The entry number is a sound tag only for such a
store, which is why the derivative counts exchanges. These larger runs have
not been repeated with the read as it is now.

Counterexamples and the tests they ask for
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's exchange n + 2 stands for exchange n + 256 of the block, its
entry n + 1 for entry (e + 64) mod 320, and entry 0 after entry 2 for the
store's step from 319 to 0. The traces below are those of the ``make
model-variants`` run. Several of them first use up the stale acknowledgment
and the reset, and those steps are left out here.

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
     - Right after a core reset, the wait of exchange 0 reads entry 1, not
       yet written, and waits for its second acknowledgment. Batches of
       exchanges 0 and 1 and of exchange 2 are then written, and the
       acknowledgments of entry 1 cannot come before exchange 0 is sent.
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
       window around the first request of exchange k + 255, once with the
       scoreboard idle and once with it busy. The block must never stall.
   * - ``TAG_FROM_COUNT``
     - With the tag taken from the entry, exchange 0 commits alone and
       exchange 3 is written into entry 0, so exchanges 2 and 3 both get
       tag 0. The wait of exchange 3 watches entry 1 until both
       acknowledgments of exchange 1 are counted. Exchange 3 then sends while
       exchange 2 is outstanding, and an acknowledgment of exchange 2 is
       recovered as entry 0 and counted for exchange 3.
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
   * - ``ENTRY_AT_FIRST_REQUEST``
     - The wait's entry steps with the second request. The read for
       exchange 2 is made between the two requests of exchange 1 and still
       looks at entry 2, the wait entry of exchange 1, which has nothing sent.
       Exchange 2 then sends tag 0 while both acknowledgments of exchange 0
       are outstanding, and the first of them is counted for exchange 2.
     - The distributor holds both acknowledgments of exchange k and holds
       its ready low for one cycle, and in another run for several cycles,
       between the two requests of exchange k + 255. The first request of
       k + 256 must come only after both acknowledgments of k are counted,
       and STALE_ACKS must stay at 0.
   * - ``WATCH_SECOND_ACK``
     - The watch ends at any counted acknowledgment of the entry. The read
       for exchange 2 finds both acknowledgments of exchange 0 owed, and the
       first of them ends the wait. Exchange 2 sends tag 0, and the second
       acknowledgment of exchange 0 is counted for exchange 2.
     - The distributor answers the first request of exchange k at once and
       holds the second acknowledgment until exchange k + 255 has sent both
       requests. The first request of k + 256 must come after that
       acknowledgment is counted, and k must commit.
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
  here. The pipeline model covers the order of the wait's read against the
  updates of its entry, for one read of one entry in the first pass.
- The RTL's test for an entry written since reset, which compares with the
  allocation pointer. The model keeps one flag per entry, and the pipeline
  model checks the compare.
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
