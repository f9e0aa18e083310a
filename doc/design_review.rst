Design review
=============

The plan behind the specification was reviewed before design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every fault below was shown with a failing case, and the
plan was fixed before the RTL was written. Rows DR-1 to DR-11 come from the
first review and rows R2-1 to R2-5 from a second one on resets, status and
ordering. Rows PM-1 to PM-5 are the counterexamples of the protocol models
(see Protocol models), each found with one design rule switched off. Rows
R3-1 and R3-2 come from a review of the signed-off design before hand-off.
Rows R1.1-1 to R1.1-4 come from the review of the plan for the ring ECO, and
rows R1.1-5 to R1.1-8 from a second review of that plan before its RTL, by
a reviewer with no part in it. Row R1.1-9 comes from the review of release
1.1. Rows R1.2-1 to R1.2-4 come from the review of the plan for the 1.25 GHz
speed grade, and rows R1.2-5 to R1.2-10 from a second review of that plan,
held before any RTL or grid change by a reviewer with no part in it, who
worked cases at 0.8 ns on the released databases and bench. Most of its
slack figures were projections from the released layouts, and the fast
level's own layout measured them afterwards.

Rows R1.3-1 to R1.3-4 come from the review of the plan for the five-slot
derivative, and rows R1.3-5 to R1.3-9 from a second review of that plan,
held before any RTL change by a reviewer with no part in it, who worked
cases through the store's wrap, the shared tags, the resets and the
floorplan on the released sources, macro abstracts and layout, with one
small simulation of the released commit unit.

Rows R1.4-1 to R1.4-4 come from the review of the plan for spare cells and
a metal-only change on the five-slot derivative, and rows R1.4-5 to R1.4-10
from a second review of that plan by a reviewer with no part in it, held
before the change was committed. It worked cases through the spares in scan
and the clock tree, equivalence with spares and tie cells, the router and
the held layers, and the bench at the new reset value. It read the
uncommitted first layout of the base with spares and ran the scan chain and
floorplan checks on copies of it, but no layout, bench or sign-off.

Rows R1.5-1 to R1.5-4 come from the review of the plan for the compact
outline, and rows R1.5-5 to R1.5-8 from a second review of the compact
floorplan, held before its first layout by a reviewer with no part in it.
It worked cases through the bands and macro positions, the west edge with
the store and the ring pins, the feed points and the drop, the shorter
south band and the clock tree from the south edge, on the macro and
technology abstracts, the flow's scripts and the released databases. It
ran no layout, so the grid's rule checks, congestion, the tree and the drop
were left to the first layout.

Rows R1.6-1 to R1.6-4 come from the review of the plan for the low-power
part, and rows R1.6-5 to R1.6-7 from a second review of the macro clock
gating by a reviewer with no part in it. That review was held while the
first layout of the level was made, and it read that layout's sign-off
report. It worked cases through each gate's enable timing, the macro clock
lead and hold at the macros, scan shift, each clock's reset alone and the
first access after it, a staging bank going busy and idle, and the power
arithmetic. It ran the locked bench and its four-state runs on the patched
RTL, counted every macro clock pulse against its enable in a copy of the
wrappers, and timed the ring change's routed tree with each macro's clock
buffer replaced by a gate. It ran no layout, gate proof, pulse count or
sign-off of its own. The layout that was signed off is the second, made
after R1.6-6 was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The reads of a bank's next exchange went out when that bank's drain
       started. With one target answering first, a beat for the draining bank
       stalled ``m_axi_rready`` and the filling bank's beats waited behind it,
       about 215 cycles per exchange at latencies of 40 and 100 cycles.
     - serious
     - A read lead per page times the reads against the bank's release, so no
       beat arrives for a busy bank. ``m_axi_rready`` is registered, and
       correctness does not depend on the lead.
     - workload (different steady latencies, rate, no beat held), rates
       (rate_lead_above, rate_leads_255)
   * - DR-2
     - With two single-ported banks that drain only when full, a bank's period
       is max(128, L) + 128, so the rate falls once the read latency passes
       about 128 cycles (164 cycles per exchange at 200). The requirements
       state the rate with the shootdown condition only.
     - serious
     - None to the staging structure, which the requirements fix. The
       specification states the latency and jitter conditions of the rate.
     - rates (rate_latency_200, rate_jitter_24, rate_w_stalls)
   * - DR-3
     - The 256-entry store holds four full batches, so five or six slots add
       nothing for them, and at six slots a round trip above 24,576 cycles
       still fails the rate. Sizing to 50,000 cells would have picked six
       slots for about 1,200 cells that serve nothing.
     - serious
     - ``BATCH_SLOTS`` stays at 4, and the planned size is corrected to the
       first synthesis count.
     - first synthesis count under Size in the specification, rates
       (rate_round_trip_24000)
   * - DR-4
     - A bank turnaround that waited for all lines written, together with the
       registered ``m_axi_rready``, lost about 4 cycles per exchange.
     - minor
     - The drain starts as the last beat is accepted at the port, and the bank
       is released as its last drain read is issued.
     - workload (fails above 128.5 cycles per exchange)
   * - DR-5
     - The ring side sampled an acknowledge, a core reset then cleared the read
       data, and the ring returned zero or metastable data as a good read. A
       ring reset after the core side had removed a status record lost it.
     - serious
     - The crossing is cleared only through its handshake. Acknowledge and read
       data hold until the ring side has taken them or been reset, and an
       overlapping access returns its result or an error. Records are removed
       only by BSTAT_POP (R2-4).
     - core_reset, ring_reset, both_resets with seeds 3 and 7 (each cycle of
       a ring read and write, a record read across a ring reset)
   * - DR-6
     - A core reset alone in mid-traffic left bursts, beats, responses and
       acknowledgments owed. Stale W beats completed an old burst, stale R
       beats were staged as new data, and a stale acknowledgment with tag 0
       committed a batch early.
     - serious
     - ``rst_core_n`` also resets the core-clock peers, as AXI requires, while
       the ring keeps running. A stop bit and an idle status give a controlled
       stop without a reset.
     - core_reset (peer models reset with the block), stop
   * - DR-7
     - The scoreboard register files have no reset. A power-up write count of 5
       reported completion after 3 responses and committed a batch with writes
       open, and a count of 9 to 15 never completed.
     - serious
     - Writing a descriptor clears its scoreboard entry, and no entry is read
       before that.
     - both_resets from a random start (seed 7), make xcheck with the
       register files unknown, sign-off's gate-level runs from random and
       all-ones starts
   * - DR-8
     - A slot is held for the copy latency of about 450 cycles, so a stream of
       single-exchange batches cannot reach 128 cycles per exchange (about 148
       with three slots holding closed batches).
     - serious
     - Kept at four slots (DR-3). The specification derives the period of short
       batches from the slots, as (R + T) / S, and from the rate at which
       software serves the batch status, which sets it in the bench. Batches of
       two exchanges keep the rate up to a round trip of about 440 cycles.
     - rates (rate_single)
   * - DR-9
     - For the late change, a failed exchange's frames stayed blocked because
       no remap update comes, the status could not say which exchange failed,
       and a bank whose drain was skipped never started the next reads.
     - serious
     - Each status record carries a read-error mask, next reads are timed on
       the bank's release, and a skipped drain releases the bank at once.
       Frames of a failed exchange are released on the batch status.
     - errors (read mask and counters). With the late change's patch applied
       (Late changes, Read error fails the exchange), the errors run also
       fails exchange 20 of a batch and checks its suppressed writes and
       remap update, its status bits and the rate of the exchanges after it.
       The change's layout was signed off (run record ECO: sign-off).
   * - DR-10
     - The plan's cell area was twice the kit's figure, giving 290 x 116 um at
       38% utilization. At the corrected area (about 247 x 99 um) the staging
       band could not also hold the store and the scoreboard, leaving lane
       channels of about 4 um.
     - serious
     - The outline follows from the first synthesis area at 52%. The staging
       band holds only the staging SRAMs with channels of at least 10 um, and
       the scoreboard moves to the south band, the store too if needed.
     - floorplan check (utilization, outline, channel widths), Layout runs
       (placement with no overflow)
   * - DR-11
     - The register files have ``rclk`` and ``wclk``, so the tree has 23 SRAM
       clock pins and a search for ``*/clk`` misses four. The ring has 140
       pins, not 142.
     - minor
     - SRAM clock pins are found by their Liberty clock attribute, ``rclk`` and
       ``wclk`` are balanced, and the pin table is corrected.
     - clock tree check (all 23 SRAM clock pins), run record Clock tree: SRAM
       clock pins ahead of the registers
   * - R2-1
     - Copying did not wait for the acknowledgments, so a core store through a
       cached translation could land in frame A after its line had been read
       and be lost.
     - serious
     - Reads of an exchange start after both its acknowledgments. The round-trip
       condition of the rate becomes the copy time of ``BATCH_SLOTS`` - 1
       batches.
     - every run (no read before both acknowledgments), hazards, rates
       (rate_round_trip_2000, rate_round_trip_24000)
   * - R2-2
     - Acknowledgments and write responses from before a core reset could be
       counted for new exchanges.
     - serious
     - The peers hold their ready outputs low after a core reset until earlier
       transactions finish, and discard their responses. The block also
       discards and counts stale acknowledgments.
     - core_reset (reset with reads, writes and acknowledgments outstanding),
       stop (stale acknowledgments counted)
   * - R2-3
     - The batch status queue could fill, with no outcome specified.
     - serious
     - Commit waits for a free record before it sends a batch's remap updates,
       and the specification requires status to be read. A record without
       errors is one word.
     - stop (queue full, commit resumes after a pop)
   * - R2-4
     - A ring reset could lose a status record that a read had removed.
     - serious
     - Reads have no side effect. BSTAT_POP with the record's sequence number
       removes it, and a repeated pop does nothing.
     - ring_reset (a record read across a ring reset, a repeated pop), stop
       (pops with wrong and right numbers)
   * - R2-5
     - An uncorrectable staging error was written to memory and not reported.
     - serious
     - It is recorded in the exchange's scoreboard entry, reported in the batch
       status by a flag and a data mask, and counted.
     - errors (double-bit injection, exchange 40 of a batch)
   * - PM-1
     - With reads allowed after one acknowledgment, page B was read after only
       frame A's acknowledgment, a core then stored to frame B through its old
       translation, and the copy lost the store.
     - serious
     - Reads of an exchange wait for both acknowledgments (R2-1). The model
       confirms the rule.
     - make model-variants, hazards (a late acknowledgment with a core store
       through the old translation)
   * - PM-2
     - Without the hazard check, exchanges (0,1) and (1,2) were copied together
       and the second read frame 1 before the first had written it.
     - serious
     - The frame hazard check holds the later exchange's reads until the
       earlier one's writes complete.
     - make model-variants, hazards
   * - PM-3
     - With the reads of a bank's next exchange issued before its previous
       exchange had all its beats, a beat for a full line held
       ``m_axi_rready`` low and the beat that would complete the previous
       exchange was never accepted, a deadlock.
     - serious
     - Reads of a bank's next exchange wait until its previous exchange has
       all its beats, and ``m_axi_rready`` looks at the next beat of both IDs.
     - make model-variants, rates (rate_leads_255 with the bench memory in
       its default order, no beat held over 150 cycles), every run (reads within the read lead of the bank's release),
       staging bank assertions in copy_control
   * - PM-4
     - Without forwarding from the third-last write, the clear of an entry
       followed three cycles later by its first update read the register file
       on the edge it was written and used undefined data.
     - serious
     - The modify stage forwards from the write stage and from the last two
       values written, newest first.
     - make model-variants, hazards (an acknowledgment right after its
       request), make bench-four-state, where a register file read on the edge
       it is written returns unknown data
   * - PM-5
     - With read-done events allowed after the write responses, an exchange's
       write responses brought the batch count to zero before its last
       read-done event, and a read error in that burst was missing from the
       status.
     - serious
     - The copy engine presents an exchange's read-done events before its
       write responses.
     - make model-variants, errors (a read error in the last burst of a batch
       while new descriptors clear entries), reads_before_completion in
       scoreboard_bank
   * - R3-1
     - Two mutants of the ECC path passed every run: bit 2 of the
       uncorrectable word count in ``drain_path`` stuck at 0, and an inverted
       bit in the weight of word 6's syndrome in ``secded_syndrome``. ECC_INJECT
       flips only bits 0 and 1 of lane 0, so no run stored an error in another
       lane or more than one bad word in a line.
     - minor
     - The testbench's staging SRAM models store bit flips that the bench
       places at any address, lane and bank. The errors run puts single and
       double errors into every word of both banks, with up to eight
       uncorrectable words in a line, and checks W data, ECC_CORRECTED,
       ECC_UNCORRECTABLE and the data mask against the reference model. The
       design is unchanged.
     - errors (stored faults), sign-off mutants (both caught)
   * - R3-2
     - The hand-off constraints were copies of the flow's. They source the
       sign-off command's SDC procedures from a path on this machine, and pick the
       reference register of each port budget only when read against this
       layout, so an integrator's timer could read neither.
     - major
     - ``make views`` and ``make eco-views`` write each mode's constraints at
       each corner from the views' netlist and SPEF after the flow's file is
       read, with every reference register and number resolved and nothing
       sourced. ``make check-views`` reads each one back in a bare timer
       session and fails where any port's slack differs from the flow's
       constraints or a file sources anything.
     - check-views and check-eco-views, run record Hand-off views
   * - R1.1-1
     - The ECO stage put every new register into the shortest ``clk_core``
       chain and listed it as ``clk_core``. The ring node's new ``clk_ring``
       flops would have spread over the core chains, and in shift a ring
       flop feeding a core flop launches about 98 ps early at FF with hold
       unchecked between the clocks.
     - serious
     - A new register joins the shortest chain of its own clock, found from
       the chain members on its clock's branch. The ring flops go into
       chain 16.
     - scan chain check and scan shift through all 17 chains on the ring
       ECO (chain 16 of 298 flops), run record Ring ECO
   * - R1.1-2
     - The ECO stage named copied cells ``eco_cell_<n>`` and nets
       ``eco_net_<n>``, names that the released ECO database already holds,
       and read the frozen database, netlist and chain list, with the
       ``[frozen]`` table starting from the frozen DEF.
     - serious
     - Start database, layout netlist, chain list and frozen start are make
       variables with the read-error level's as defaults, and each change
       has its own name prefix (``ring_eco`` for the ring change).
     - the read-error level's final DEF rebuilt byte for byte, the ring
       ECO's frozen check against the read-error final DEF
   * - R1.1-3
     - With ``ring_out_ready`` low, a write to CONTROL for this node could
       wait in the second entry across a core reset and be performed with a
       good response after it, against the rule for an access outstanding
       at a core reset.
     - serious
     - Each entry marks a core reset seen in the ring domain while it holds
       its flit. A marked own request raises no crossing request and is
       answered with an error.
     - ring stream in the ring ECO's registers run (own write to CONTROL or
       READ_LEAD held in either entry across a core reset, error response,
       register at its reset value)
   * - R1.1-4
     - The ring change's own instances with the read-error change's 434
       pass 1.5% of the frozen 42,962.
     - minor
     - The read-error database stays the requirements' ECO database. The
       ring change has its own budget of 1.5% of the released 43,174 (647),
       and the combined figure against the frozen layout is stated beside
       it.
     - ``cells_added`` goal of the ring ECO, ECO cell report, README
   * - R1.1-5
     - The cone script keys a layout register by its synthesized name, flop
       kind included, and stops where a layout register is missing from the
       change. A rewrite of the node's registers, or a new enable, would stop
       the stage or leave dead scan flops in chain 16.
     - minor
     - The released registers keep their names, with the head entry as
       before and the second entry behind it. Synthesis still gave
       ``own_state`` an enable, so the cone script matches a register of the
       change that the layout lacks to the one layout register that differs
       only in its kind.
     - cone report of the ring ECO (three registers renamed, none dropped),
       both equivalence proofs
   * - R1.1-6
     - The bench's first access after a reset retried up to four times and
       ignored when the node took it, so a core reset mark that lags a stage
       or survives power-up would give an error on the first access and
       still pass.
     - minor
     - A mark is cleared when its entry is loaded and set while the entry
       holds a flit and the ring side sees the core reset. The bench judges
       each access by the ring edge at which the node took it.
     - the ring stream, core_reset and both_resets (first access by the edge it
       was taken, a read through the second entry after each reset), hand
       mutants of the marks
   * - R1.1-7
     - Chain 16 grows from 230 flops, and an odd number of new flops would
       turn it inverting while the integration notes' table still said not.
       The node also holds up to four flits at a ring reset instead of two.
     - minor
     - The integration notes give every chain's length and inversion in
       each design, and the flits dropped at a ring reset.
     - scan shift through chain 16 on the ring ECO, integration notes (Scan
       chains, Resets)
   * - R1.1-8
     - A ring reset lowers ``ring_out_valid`` without a transfer and drops
       other nodes' flits, which breaks the handshake at the neighbours
       unless they are reset with the node. The integration notes did not
       say so.
     - minor
     - The integration notes require the ring master and the neighbouring
       nodes to share ``rst_ring_n``.
     - integration notes (Resets), ring_reset and the ring stream (master reset
       with the node)
   * - R1.1-9
     - The ECO clock check held every clock to the largest skew of any tree
       in the start layout (32.2 ps), so ``clk_ring``, which met 4.3 ps,
       could grow sevenfold and pass.
     - minor
     - Each clock is held to its own start skew and latency range, or to a
       bar that the specification gives that clock with its reason.
       ``clk_ring`` has a skew bar of 30 ps and a latency allowance of 30 ps.
     - own clock check on both ECOs (ring ECO ``clk_ring`` 16.5 ps against its
       30 ps bar at SS), checks-negative-routed (clocks_start_core_tight)
   * - R1.2-1
     - The plan put the insertion delay inside the port budgets, which would
       have left the shootdown outputs 330 ps at 0.8 ns and failed them by
       about 60 ps. The sign-off times port budgets from the mean clock
       arrival, so the insertion cancels.
     - minor
     - The budgets are derived from the mean clock arrival: 466, 410 and
       330 ps inside the block for AXI and remap, descriptor and shootdown.
       The shootdown registers stay at the east pins.
     - sign-off slack of the fast level, run record Speed grade (worst port
       path of each group, port flops within 10.8 ps of the mean)
   * - R1.2-2
     - The rate holds up to a steady read latency of about 120 cycles. A
       memory target of 110 ns keeps the released part at 128 cycles per
       exchange but not the fast part, and the bench, which sets latencies
       in cycles, still reports 128.
     - serious
     - The specification and the integration notes give the latency bound in
       time at both clocks, 120 ns and 96 ns, beside the rate.
     - specification (Rate), workload and rates runs at 0.8 ns
   * - R1.2-3
     - Denser or moved M9 straps would pass an abstract check of signal pins
       alone, but the part would no longer meet the chip grid that contacts
       the released straps.
     - serious
     - The M9 straps and the feed points are part of the drop-in, and the
       drop is recovered below M9 (wider M5 straps).
     - compare-fast-abstract (outline and all 1,741 pins, supply pins
       included), sign-off IR at the released feed points
   * - R1.2-4
     - The shootdown window at 0.8 ns was given without the copy latency.
     - minor
     - Derived once at both clocks with the copy latency that the fast
       level's workload measures (383 cycles): 24,193 cycles, 24.19 us
       released and 19.35 us fast. R1.3-7 later added the commit time,
       and the specification gives the bound with it (Shootdown round trip
       and batch slots).
     - specification (Rate), workload run at 0.8 ns
   * - R1.2-5
     - The plan's +162.5 ps and its list of critical paths came from the
       frozen design, while the fast level carries both released changes.
       Projected on the read-error database, 188 endpoints failed at 0.8 ns,
       worst about -86 ps in the read-error logic.
     - serious
     - The fast level is synthesized and laid out from the patched sources.
       Its first layout met 0.8 ns at SS with +61.8 ps and 1.7% SLVT, and
       the signed-off one with +48.9 ps. Its worst paths are the drain's
       correction cycle, as planned, so no RTL change was made.
     - sign-off slack of the fast level, run record Speed grade (worst
       paths)
   * - R1.2-6
     - The bench's core_reset run sweeps a core reset over 120 core cycles
       from the start of a register access, which at 0.8 ns ends at 95 ns,
       while the ring response comes 80 to 150 ns in. Resets after the
       response fell from about 21 of 119 to 2 to 9.
     - serious
     - Closed in release 1.3, once the bench was no longer locked. The sweep
       starts a reset in each core cycle from the posting of the access
       until 16 in a row have started after its response, so it follows the
       access at either clock: 152 cycles at 0.8 ns, 100 of them while the
       node held the access.
     - core_reset run of every level, the speed grade's at 0.8 ns
   * - R1.2-7
     - The one-cycle decrement of the outstanding count was projected to fail
       by about 16 ps at 0.8 ns, and the AR address and event counters by 5
       to 9 ps.
     - minor
     - No RTL change. The fresh layout meets the decrement with +108.8 ps, and
       the other two paths are within the sign-off slack.
     - sign-off slack of the fast level, run record Speed grade
   * - R1.2-8
     - The settling time of the synchronizers falls by 200 ps at 0.8 ns, and
       no figure for it was stated.
     - minor
     - The run record gives the first-to-second stage slack of every
       synchronizer on the fast layout: 603.6 to 641.8 ps in the core
       domain. The kit gives no settling time constant, so no MTBF is
       stated.
     - run record Speed grade (synchronizer slack)
   * - R1.2-9
     - The shootdown port's outside budget falls to 440 ps with the clock,
       but the route across the quadrant to the distributor does not get
       faster.
     - minor
     - The block keeps the specification's 440 ps. Its shootdown ports meet
       with 104.6 ps (inputs) and 114.0 ps (outputs) to spare, which the
       integration notes give to the chip team.
     - sign-off slack of the fast level, integration notes (Port budgets)
   * - R1.2-10
     - Short batches, the status service over the 100 MHz ring and
       READ_LEAD do not scale with the core clock.
     - minor
     - The specification and the integration notes give these in time, with
       the status service set by the ring, and READ_LEAD set in cycles of
       the part's own clock.
     - specification (Rate), rates run at 0.8 ns (rate_single 153.67)
   * - R1.3-1
     - With the tag as the entry number modulo 256, entries 0 to 63 reuse
       the tags of entries 256 to 319 only 64 exchanges later. At a
       30,000-cycle round trip every pass of the store then takes two round
       trips, about 187 cycles per exchange, and the first stall comes only
       at the eleventh full batch.
     - serious
     - The tag is the low 8 bits of a count of exchanges in shootdown order.
       An exchange waits for both acknowledgments of the exchange 256
       before it, and an acknowledgment's entry is recovered from its tag
       and the newest sent exchange.
     - tag model (Protocol models), bench long_shootdown test of 12 full
       batches at 30,000 cycles over the store's second pass (128.00), the
       24,000-cycle case on the derivative (128.00)
   * - R1.3-2
     - Between the descriptor store's pin edge (x = 17.80 um) and lane 0
       (36.62 um), two register files leave 2.1 um of channel, and one
       column leaves 10.46 um for 683 pins and the batcher.
     - minor
     - The store's two files stand in the south band under lanes 0 and 1, a
       mirrored pair around the 10.8 um channel of those lanes. The store
       keeps its place and pin channel.
     - floorplan check of the derivative (macro list, channels), global
       route of its first layout
   * - R1.3-3
     - The floorplan check holds the synthesized netlist within 2 points of
       the settings' utilization, 0.52 as inherited, while the derivative
       starts at about 56.6% on the fixed outline.
     - minor
     - The derivative's settings hold their own target, 0.566, with the
       reason, and the check reads it.
     - floorplan check of the derivative in CI
   * - R1.3-4
     - The grid script gave a macro grid only to the masters it listed, so
       the four new files would have had none, as at the released first
       sign-off, whose drop reached 26% at a register file.
     - minor
     - The grid script gives a macro grid to every macro master that the
       flow reads, ``fakeregfile_64x64`` included.
     - sign-off ir of the derivative, drop map in the run record
   * - R1.3-5
     - If the wait of exchange n were released when the second
       acknowledgment of exchange n - 256 is accepted at the port, that
       acknowledgment could still sit in the queue or the recovery stage
       when exchange n is sent. Recovered against the new newest exchange,
       it is then counted for exchange n (the same tag). The earlier
       exchange never sees its second acknowledgment and the block hangs,
       and exchange n can be copied before its own invalidation returns.
     - serious
     - The wait is released only once the scoreboard has counted the
       second acknowledgment of exchange n - 256. A stale acknowledgment
       never releases it. The newest entry and tag change together, with
       the send.
     - tag model switch ``RELEASE_AT_COUNT``, bench tags test (releases at
       every offset around the tag check, scoreboard busy and idle)
   * - R1.3-6
     - The exchange 256 before entry e stands at entry (e + 64) mod 320,
       which after a core reset holds nothing written, and in steady state
       may already hold a newer exchange that has not been sent. A test of
       both acknowledgments counted then hangs the first exchange after a
       reset, or deadlocks the shootdown unit behind a full store.
     - serious
     - The wait passes when the exchange 256 before has nothing
       outstanding, which covers an entry not written since the reset and
       a reused entry. The specification states the rule.
     - tag model switch ``WAIT_IDLE_ENTRY``, bench tags test (core reset
       during a tag wait with five full batches in the store, the first
       batch after it)
   * - R1.3-7
     - The slot bound left out the commit time. The commit unit serves one
       exchange every 8 cycles at best, so a batch of 64 stays over 515
       cycles in commit. The bounds for five and four slots fall by that
       much, which explains the released part's 129.0 cycles per exchange
       at 24,000.
     - minor
     - The specification and the integration notes state the bounds with
       the commit term. No RTL change, since 30,000 cycles keeps about 1,900
       cycles of margin.
     - specification (Rate), bench long_shootdown and 24,000-cycle runs on
       the derivative
   * - R1.3-8
     - The four 64x64 files are mostly empty: the store's high file holds
       16 useful bits of 64, and each scoreboard file 32 of 64 rows and 25
       of 64 bits. Smaller kit macros would save 438 um2.
     - minor
     - No change. The specification's macro area fixes four
       ``fakeregfile_64x64``, and one new master keeps one grid, one model
       and one pin pattern.
     - floorplan check (macro list), sign-off macro area
   * - R1.3-9
     - The 64x64 files have a pin every 0.096 um on M4, denser than the
       released macros. The released first route left 237 violations at a
       file 0.02 um off the 0.144 um track phase.
     - minor
     - All four files are placed with their pin edges on the lanes' track
       phase and flush with the south edge, which puts their M4 pins on
       track. The floorplan check reports the phase of every macro's pin
       edge.
     - floorplan check of the derivative, detailed route of its first
       layout
   * - R1.4-1
     - BATCH_TIMEOUT bit 10 goes from reset value 1 to 0 and bit 8 from 0 to
       1, so each new next-state function needs a spare gate with the core
       reset as an input. The reset leaf also feeds other registers and is
       routed up to M5 in the base. Rerouting each touched net would move
       its M5 shapes, and a table of metal layers alone would pass a lost V4
       via.
     - serious
     - Touched nets keep their wiring. Only new branches are routed, on M2
       to M4, to the tapped net's own metal at M4 or below, and a net is cut
       only there. The frozen table holds V4 to V9 beside M5 to M9.
     - sign-off frozen of the metal-only level, the stage's net-by-net
       shape comparison (run record)
   * - R1.4-2
     - The spare mix named a 2-input mux, and the kit has no mux cell.
     - minor
     - An AO22 takes its place.
     - floorplan check of the base (mix of every group)
   * - R1.4-3
     - Spares were to sit outside the pin channels and also closer together
       in the lane channels, which are the staging macros' pin channels.
     - minor
     - Spares go on the standard-cell rows outside macro halos and
       blockages, closer together where the control and register logic
       sits.
     - floorplan check of the base, which reads the spare groups
   * - R1.4-4
     - A reset value of 0x100 closes a batch after 257 idle cycles, not
       within 256, because the batcher counts the timeout and one more.
     - minor
     - The specification gives 257, and 1,025 before the change.
     - bench timeout case after a core reset alone, on the base and the
       metal-only level
   * - R1.4-5
     - The change fits on one group beside the timeout flops, but the reset
       leaf that it taps has M5 wiring and gains loads, and both D nets
       must be cut. A net that the router is given as changed is routed
       again whole, which moves its M5 shapes.
     - serious
     - In a scratch design read from the base's DEF every other net is held
       as special wiring, the tapped nets keep their own wires and gain the
       new pins, and the router routes only what is missing, on M2 to M4.
       The new wiring is spliced into a copy of the base DEF.
     - the stage's shape comparison of every net, sign-off frozen and drc
   * - R1.4-6
     - Hold repair after the clock tree turned all 32 spare flops from low
       to regular Vt, so the group mix no longer held on the routed base
       and the check counted every spare flop as used.
     - minor
     - The spare flops are dont_touch from the clock tree on, after the
       tree builder has clocked them, and the check takes a flop as used
       only when its D leaves the tie net.
     - floorplan check on the base's routed database
   * - R1.4-7
     - The plan had the spare flops swapped to scan flops, but the swap
       runs before placement and the stitch takes scan flops alone, so a
       plain spare flop would stay off the chains.
     - minor
     - The spare flops are created as scan flops after global placement
       and before the stitch.
     - scan chain check and scan shift run of the base
   * - R1.4-8
     - Keeping "the cells" in the frozen table can be read as keeping the
       netlist or the logic, and either fails any change of function. The
       clock tree was not named, and the released table writer stops when
       no cell is removed.
     - minor
     - The table keeps ports, clock tree, placement, base layers, pins, pin
       order and outline, with M5 to M9 and V4 to V9 and no exceptions, and
       is written by hand in the level's configuration.
     - sign-off frozen of the metal-only level, cell figures all 0
   * - R1.4-9
     - The released ECO parts name the released top, settings and
       constraints, and the released stage removes fill, legalizes and
       sweeps dead gates, which would remove the revision tie cell once its
       net moves.
     - minor
     - The metal-only level has a stage of its own that adds, removes and
       moves nothing, with the derivative's top, settings and constraints.
     - equivalence of the metal-only netlist, sign-off frozen
       (cells_removed 0)
   * - R1.4-10
     - No released run sees the reset timeout. Every test writes
       BATCH_TIMEOUT after power-up, the core reset test's short batch is
       closed by the next tag either way, and the register test writes the
       reset value before reading it. The bench took the ID from the slot
       count alone.
     - minor
     - The bench takes the ID and the reset timeout from the metal
       revision, reads both before any write, and times a batch after a
       core reset alone without writing the register.
     - bench core reset run on every level
   * - R1.5-1
     - At 259.956 x 92.32 um the die is 2.82:1, and 5,400 um2 of cells with
       8,467 um2 of macros in a 23,178 um2 core is about 59.8% at
       synthesis. The floorplan check held 2.5 within 0.05 and 52% within 2
       points, so the compact's first placement would fail two items.
     - serious
     - The specification derives the compact's aspect and utilization, its
       settings carry them as its own targets, and the check reads both
       from the level's settings.
     - floorplan check of the compact in CI
   * - R1.5-2
     - Feed rows counted from the south-west corner fall at 15, 45 and 75 um
       on a 92 um die: 27 points a net instead of 36, none above the north
       strip and bank a, where the drop peaks, and the top M9 segment fed
       from one side. Scaled from the released records, VSS would reach
       about 2.2%.
     - serious
     - The chip grid keeps its place against the north edge, so the
       compact's feed rows are 0.03, 30.03, 60.03 and 90.03 um below it, 36
       points a net, in a sources file of the level's own. The
       specification estimates the drop before the first layout.
     - sign-off ir of the compact with its drop map, against the estimate
   * - R1.5-3
     - With 333 rows bank b's halo ends 34.62 um above the south edge and
       the scoreboard files with their halo reach 34.60 um. Two files facing
       each other under lanes 6 and 7 would have a pin channel closed to
       the west, east and south, whose only exit below M5 is the lane 6 and
       7 channel.
     - minor
     - The files stand against the south edge, back to back, with their
       pins facing out into the open south band.
     - floorplan check (channels, keep-outs), congestion map of the first
       layout
   * - R1.5-4
     - In the block's own coordinates every north pin moves down by 12.96
       um, so a pin-by-pin comparison with the released abstract fails
       on all 1,502 north pins.
     - minor
     - The check compares each north pin's x, layer, width, order and
       distance from the north edge.
     - north-edge check against the frozen abstract, with a moved pin as
       its bad input
   * - R1.5-5
     - Under lane 7 the files' halos and bank b's leave 0.016 um, so macros
       and halos form a wall from x 223.4 to 242.2 um up to y 81.2 um. The
       coarse spare column at x 240.5 um falls inside the wall's clearance
       in its two southern rows and keeps only its northern group. Control
       registers east of the wall are then up to 60.9 um from a group in
       an emulation of the spare script, against the 50 um reach.
     - serious
     - A coarse point whose column is blocked over its whole row may move
       sideways within its column to the nearest free place, which the
       compact's settings allow.
     - floorplan check of the compact (reach, share), layout picture with
       the groups
   * - R1.5-6
     - 16.72 um is 116 M3/M5 periods of 0.144 um and 0.016 um, so with the
       backs touching the east file's pin edge would stand 0.016 um off
       lane 7's phase. A file 0.02 um off phase left 237 M4 violations at
       the released first route.
     - minor
     - The east file stands 0.128 um east of the west file's back, so its
       pin edge at 241.228 um keeps the phase.
     - floorplan check's phase line for both files, detailed route of the
       first layout
   * - R1.5-7
     - The floorplan as given to the review counted about 4,000 flops on
       the tree and 43,000 cells, but the ring change's level has 10,795
       flops on ``clk_core`` and 298 on ``clk_ring``, and synthesis gives
       32,619 cells, 11,104 of them registers. 43,424 is the placed count.
     - minor
     - The specification and run record take the counts from the
       compact's own synthesis and layout. The utilization stays 59.7%.
     - clock tree report, synthesis count in the run record
   * - R1.5-8
     - The compact goes to silicon with spares for metal-only fixes, but
       its only source change is the top's name, so it has no metal
       revision field and ID reads the released 0x4A53_0001 before and
       after a metal fix. The derivative's revision settings would stop the
       spare script, which finds no revision tie cells.
     - minor
     - The specification states that the compact has no revision field,
       and its settings leave the revision pattern unset. A metal fix of
       the compact would need the field added first.
     - floorplan check of the compact (no revision line)
   * - R1.6-1
     - Tie one wrapper's gate enable high and the macro is clocked in every
       cycle, as in the ring change, so every run of the locked bench still
       passes. On a staging macro the power does not move either, and on
       the store (+2.61 mW) or one scoreboard pin (+2.40 mW) only the power
       goal was left to see it. The bench can never kill such a mutant, so
       it cannot stand in for a proof of the gated RTL.
     - serious
     - The patched RTL is proved equal to the ring change's with the SRAM
       wrappers as black boxes, and each gated wrapper against the ungated
       one by a formal property check. A script counts each macro clock
       pin's pulses in the workload and in idle stretches against the
       cycles that its enable allows, and fails on any excess.
     - ``make low-power-rtl-equivalence``, ``low-power-gate-proofs`` and
       ``low-power-pulses`` in the level's sign-off; the pulse count's bad
       inputs (store gate held open, scoreboard gate unknown)
   * - R1.6-2
     - The compact gives the southern neighbour more height, so the slot of
       the derivative chip is at most 92.32 um high. A low-power part on the
       released 105.03 um outline would overlap that neighbour by 12.71 um,
       and the compact, with its macro clocks ungated, draws about 133.45 mW
       against 123.0. No one part meets both if one chip asks for both.
     - minor
     - The low-power part is for the next stepping of the released chip,
       with the released slot, and the compact for the derivative chip with
       the shorter slot and an unchanged budget. The gating patch can go on
       the compact later as a job of its own.
     - integration notes, with each part's chip, slot and power
   * - R1.6-3
     - The part goes to silicon with the frozen design's scan and the
       released ID, so it has no spare cells and no metal revision field. A
       wrong gate enable found in silicon would need new base layers, and
       the fixed part could not be told apart by its ID.
     - serious
     - Spare cells and the revision field ID[11:8] as on the derivative's
       base: the same mix at about 1% of the placed cells, the spare flops
       in the chains on the ungated ``clk_core`` tree, and tie cells reading
       revision 0, so that the ID reads as released. The spare flops' clock
       load counts in the power goal.
     - floorplan check (spare grid, reach, revision pairs), scan shift
       through all 17 chains, the bench's ID read
   * - R1.6-4
     - Every staging macro is enabled in 128 of 128 cycles of an exchange,
       so its gate saves nothing in sustained traffic, yet an enable decoded
       in the access cycle puts a gating check about 50 ps ahead of the
       macro (an ICGx4 into the 25 fF clock pin at SS) on the fill and drain
       enables, which are among the critical paths.
     - minor
     - Each lane's gate is enabled by a busy register of its bank that is
       set before the bank's first fill write and cleared after its last
       drain read, so the enable changes only at bank boundaries and the
       clocks stop while the bank is idle.
     - sign-off setup at SS on the gating checks (worst 423.0 ps); the pulse
       count's idle stretches
   * - R1.6-5
     - The plan counts no saving from the staging gates in the workload,
       puts the part at about 121.3 mW and expects one gate held open on the
       store or a scoreboard pin to miss 123.0 mW. But each bank is idle for
       about 3,450 to 3,560 of the workload's 52,779 cycles, before its
       first fill and after its last drain, so the staging clocks run in
       93.3% and 93.5% of cycles. That gives 133.45 - 3.2 - 2.61 - 9.61 =
       118.0 mW, and with the store's gate held open about 120.8 mW, or one
       scoreboard pin open about 120.6 mW. Both pass the goal, so the goal
       catches no single open gate.
     - minor
     - The specification and run record give the measured shares and the
       measured power. The pulse count, with its idle stretches, is the
       guard against an open gate, and it stays a failing check of the
       level's sign-off.
     - pulse count and its bad inputs; sign-off ``power_mw`` with each
       macro's enabled share in the run record
   * - R1.6-6
     - The plan expects the drop to fall with the power. The first layout
       draws 118.21 mW, yet its VDD drop is 2.12% (14.9 mV at the root
       buffer of a drain lane's register gate, at 128.898, 94.23 um),
       against 1.41% on the ring change, and VSS 1.70% against 1.67%. The
       buffer sits in the row above a bank a macro, whose rail meets the
       straps only beside the macros, so the peak follows where a buffer
       lands.
     - serious
     - The first row above each bank a macro is kept free of cells but for
       its taps. The second layout reads 1.11% on VDD and 1.59% on VSS, and
       its drop map is compared with the ring change's in the run record.
     - sign-off ``ir`` of the second layout, drop maps in the run record
   * - R1.6-7
     - In the patch as first written, the two new bank-busy assertions in
       ``copy_control.sv`` stood outside the block that synthesis skips. The
       open reader that lists the synchronizers for the scan swap stops on
       them, so the place stage ended with an error.
     - serious
     - Both assertions moved inside that block, with messages. Elaboration
       passes, and the bench still checks them.
     - the flow's place stage; the bench's assertions in every run
