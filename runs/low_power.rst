Low-power part
==============

The low-power part ``jarnsaxa_dma_low_power`` carries the ring ECO's
function on the released outline, with a clock gate on every SRAM clock
pin. Its goal is a workload power at the typical corner of at most
123.0 mW, against the ring ECO's 133.45 mW. The recorded layout draws
118.3 mW and passes its sign-off.

Where the power goes
--------------------

Before changing anything we split the power of the ring ECO's release run
of the second release 1.5 make signoff, commit 55147c1. The run reports
133.45 mW (``power_mw``) on the bench's workload at the typical corner,
with the activity of a simulation of the routed netlist without cell
delays, so glitch power is left out. The sign-off adds the specification's
SRAM estimates (2.0 mW for each staging macro, 4.0 mW for the descriptor
store, 3.0 mW for each scoreboard file) to what the macros' Liberty views
give. The tables of this section, but for the last, come from
``flow/scripts/power_groups.py``, which reads the run's per-instance power
table, its activity file, the macro Liberty views that the power run read
and the estimates in the level's limits::

    python3 flow/scripts/power_groups.py RUN/power/instances.tsv \
        RUN/activity/activity.tcl --report RUN/report.json

``RUN`` is the release run's folder. The script fails on a line of either
file that it cannot parse, on a missing file, and on a total more than
0.01 mW away from the report's ``power_mw``. Given a copy of the table cut
off in mid-line, it stopped with ``the last line has no line end, so the
table is cut short`` and exit status 1. On the run itself the total
equals ``power_mw`` to 0.0001 mW.

The groups hold internal and switching power. Leakage is one row for all
instances, 2.707 mW of it in the macros (0.129 mW each) and 0.010 mW in the
standard cells.

===================================================  =========  ========  =========  =======
group                                                instances  internal  switching  mW
===================================================  =========  ========  =========  =======
staging macros (fakeram7_128x64), Liberty                   18    48.421      0.193   48.614
staging macros, the specification's estimate                18                        36.000
descriptor store (fakeram_256x128), Liberty                  1     2.691      0.003    2.693
descriptor store, the specification's estimate               1                         4.000
scoreboard files (fakeregfile_128x64), Liberty               2    10.769      0.002   10.771
scoreboard files, the specification's estimate               2                         6.000
clock tree (buffers, inverters, clock gates)               733     2.066      3.017    5.083
registers, top level                                         8     0.005      0.000    0.005
registers, u_batch_engine.u_batcher                        843     0.457      0.010    0.467
registers, u_batch_engine.u_commit                         412     0.284      0.000    0.284
registers, u_batch_engine.u_feeder                         197     0.035      0.000    0.035
registers, u_batch_engine.u_scoreboard                     631     0.685      0.022    0.707
registers, u_batch_engine.u_shootdown                      184     0.050      0.000    0.051
registers, u_batch_engine.u_store                          179     0.027      0.000    0.027
registers, u_copy_engine.bank_a                             81     0.113      0.006    0.119
registers, u_copy_engine.bank_b                             81     0.113      0.009    0.122
registers, u_copy_engine.control                          1634     1.942      0.011    1.953
registers, u_copy_engine.drain                            4376     4.315      0.875    5.190
registers, u_copy_engine.fill                             1093     1.905      0.392    2.297
registers, u_register_interface.u_control_registers       1085     0.547      0.000    0.547
registers, u_register_interface.u_ring_node                300     0.043      0.004    0.047
other logic                                             370804     2.327      3.394    5.722
leakage, every instance                                 382662                         2.717
total                                                                                133.451
===================================================  =========  ========  =========  =======

The script sorts the instances by their pins in the activity file. A cell
with a ``GCLK`` pin is a clock gate, and a cell with ``CLK`` and ``QN`` is
a register. A buffer or inverter belongs to the clock tree when its input
carries the activity of a clock port or of a clock gate's output, in
either polarity. Another 204 tree buffers sit behind gates that stay closed
through the workload. They carry no activity, draw no dynamic power and
count as other logic. A register counts to the unit named by the first two
levels of its instance name (``u_batch_engine.u_scoreboard``,
``u_copy_engine.drain``), and the eight reset synchronizer flops outside
the ``u_`` units count to the top level. The clock tree, register and logic
totals agree within 4 uW with the sign-off's own clock, sequential and
combinational figures (5.086, 11.854 and 5.726 mW), which also hold their
cells' leakage.

The macros draw 110.79 mW, 83% of the total. The specification's 46.0 mW
of estimates are fixed. Of the 64.78 mW that Liberty gives, 61.87 mW are the
23 clock pins, because the abstract views charge 1.345 pJ on each edge of a
clock pin with no enable condition, 2.690 mW a pin at 1.0 GHz. The
address, data and enable pins and the read data nets add 0.21 mW. The
standard cells draw 22.67 mW. More than half of the register power is in
the copy engine's drain and fill registers (7.49 mW), and nearly all of it
(7.22 mW) already sits behind the lane gates. Their enable is high through
the whole copy stretch, in which these registers load in every cycle.

Macro clock pins
~~~~~~~~~~~~~~~~

The activity gives each pin's toggle rate and the share of time it is high
over the whole run of 52,569 cycles (``workload_ns``), which includes the
reset, the configuration, the start of the first batch and the register
checks at the end. The steady stretch that the bench measures (9,427 to
50,385 ns) is not given apart. Each macro enable is a register output, so
the share of time it is high is the share of cycles in which the macro is
accessed. The saving is what the pin would save if it clocked only in those
cycles.

==============================  =====  ======  =======  ==============  ===========  ======
macro                           clock  enable  enabled  enabled cycles  clock pin    saving
==============================  =====  ======  =======  ==============  ===========  ======
descriptor store                clk    ce_in     2.92%           1,536        2.690   2.611
scoreboard file 0               rclk   ren_in   10.96%           5,760        2.690   2.395
scoreboard file 0               wclk   wen_in   10.59%           5,568        2.690   2.405
scoreboard file 1               rclk   ren_in   10.96%           5,760        2.690   2.395
scoreboard file 1               wclk   wen_in   10.59%           5,568        2.690   2.405
staging macro, each of 18       clk    ce_in    93.50%          49,152        2.690   0.175
all 23 pins                                                                  61.869  15.359
==============================  =====  ======  =======  ==============  ===========  ======

The workload copies 384 exchanges (six batches of 64). The store is
accessed four times an exchange, one write (``we_in`` high in 384 cycles)
and three reads, as the plan counts. Each scoreboard file is read 15 times
and written 14.5 times an exchange on average, against the plan's 14 and
14, and the shares of 11.0% and 10.6% of the run give the plan's saving.
Gates on the store and on the four scoreboard pins save 2.61 and 9.60 mW.

The ``ce_in`` of every staging macro rises once and falls once in the run.
It is high for 49,152 cycles, 384 exchanges of 128 cycles, so each bank is
filled or drained in every cycle of the copy stretch and a gate saves
nothing there, as the plan expects. The other 3,417 cycles (6.5% of the
run) are reset, configuration, the first reads and the closing register
checks, in which the 18 staging clocks run idle. They account for 3.15 mW
of the run's figure. The bank busy register rises at the bank's first read
command, about one read latency (60 or 100 cycles in the workload) ahead of
its first fill write, and falls after its last drain read. The busy gates
should therefore remove about 3.0 mW from the run's figure, which the plan
did not count. The new level's own power run will give the exact figure.

Register groups
~~~~~~~~~~~~~~~

We looked for registers of eight or more flops, grouped by their RTL name
(the instance name without its bit index), that are clocked by a free
running clock and load in few cycles. How often a group loads is taken
from the activity at its flops' ``QN`` pins. For each group the script
gives the share of clock cycles in which the busiest bit changes and the
sum over all bits, between which the share of cycles with any change
lies. A flop's clock pin power is the internal power of flops of the same
cell and clock whose data pins never toggle in the workload (1.21 uW for
``SDFHx1`` on ``clk_core``, 0.12 uW on ``clk_ring``). A gate's own power is
fitted over the run's 118 clock gates (0.36 uW plus 0.65 uW times its
enable's share). The saving of a gate is the group's clock pin power times
the share of cycles without a change, less the gate's power, at both ends
of the range.

89 groups with a load enable that synthesis built as a recirculating
multiplexer (``$_DFFE_PP_`` flops) change in at most half of the cycles,
most of them in under 3%. Together they hold 1,944 flops and draw
2.265 mW at their clock pins, and gates on them would save 2.19 to
2.22 mW. By unit:

========================================  ======  =====  =========  =================
unit                                      groups  flops  clock pin  saving with gates
========================================  ======  =====  =========  =================
u_copy_engine.control                         53   1126      1.362     1.299 to 1.334
u_register_interface.u_control_registers      16    350      0.424     0.417 to 0.418
u_batch_engine.u_batcher                       9    188      0.227     0.224 to 0.224
u_batch_engine.u_commit                        5    184      0.223     0.219 to 0.220
u_batch_engine.u_feeder                        1      8      0.010     0.009 to 0.009
u_batch_engine.u_shootdown                     1      8      0.010     0.009 to 0.009
u_register_interface.u_ring_node               4     80      0.010     0.008 to 0.008
========================================  ======  =====  =========  =================

The largest are the 16 frame registers of the copy engine's slots
(``slot_frame_a[0]`` to ``[7]`` and ``slot_frame_b[0]`` to ``[7]``, 40 flops
and 48.4 uW each, changing in under 0.4% of cycles), the batcher's
``slot_tag``, ``slot_first`` and ``slot_count``, the commit unit's
``stat_read_mask`` and ``stat_data_mask``, the AXI address registers
``m_axi_araddr`` and ``m_axi_awaddr`` (52 flops, loaded with each burst in
5.8% of cycles), and the event counters and configuration registers of the
control registers, which stay still through the workload. The script lists
every group with its unit, size, clock pin power, change share and saving.

A changed bit shows a load, but a load can leave a bit as it was, so the
change share can fall short of the load share. For 56 of the 89 groups we
followed the load enable through the enable multiplexer in the routed
netlist and read its share from the activity. The queue entries
(``bresp_queue.slot[0]``, ``rdone_queue.slot[0]``, ``wissue_queue``) load
in up to 5.8% of cycles where the change share gave at most 2.9%, and the
ring node's crossing registers in 10.6% of ring cycles. With those shares
the saving of the 89 groups is 2.18 mW, 0.004 mW less.

No gate goes on the other ungated groups of eight or more:

- ``u_copy_engine.control.drain_left`` (8 flops, 9.7 uW) changes in 93.5%
  of cycles.
- The ring node's ``held_flit``, ``input_flit`` and ``ring_out_data``
  (64 flops each, 23 uW together on ``clk_ring``) change in 7% to 50% of
  ring cycles per bit, too many to call few. The traced enable of
  ``held_flit`` is high in 96.8% of ring cycles.
- 44 groups (625 flops, 0.756 mW at their clock pins) have no load enable.
  The RTL loads them in every cycle, even where the value rarely changes
  (``u_copy_engine.drain.checked_syndrome``, ``candidate_a`` and
  ``candidate_b``, the scoreboard's pipeline words). A gate there would
  need an enable that the RTL does not have.

Levers
~~~~~~

=========================================  ============  ============================================
lever                                      saving, mW    from
=========================================  ============  ============================================
descriptor store clock gate                2.61          ``ce_in`` high in 2.92% of cycles
scoreboard file 0, read and write gates    2.40, 2.41    ``ren_in`` 10.96%, ``wen_in`` 10.59%
scoreboard file 1, read and write gates    2.40, 2.41    the same
staging banks, 18 gates on bank busy       about 3.0     6.5% of the run idle, at most 3.15
register gates, 89 groups                  2.18 to 2.22  change share, traced enables
=========================================  ============  ============================================

The arithmetic of the plan holds. The 23 clock pins draw 61.87 mW (plan
61.9 mW), and the store and scoreboard gates save 2.61 and 9.60 mW (plan
about 2.6 and 9.6 mW), which leaves 121.24 mW (plan 121.3 mW), 1.76 mW
under the goal. The new cells cost little. The 23 gates draw about
0.02 mW, the 18 busy flops 0.02 mW and the spare flops of the derivative's
base mix (32 flops) about 0.04 mW. The gates also stop the macro clock
nets, which now switch 12.4 uW a pin, and we count none of that. With the
staging gates and these costs we expect about 118.3 mW in the workload
run, and about 116.1 mW with the register gates as well.

Note that the staging gates weaken the power goal as a check of the other
gates. With them in place a store gate held open reads about 120.8 mW and
one scoreboard pin held open about 120.6 mW, both under 123.0 mW, so only
the pulse count script and the wrapper proofs catch such a fault.

The savings rest on the abstract views' clock pin energy, charged on every
edge whatever the enable, and on typical-only macro models. They are
estimates of the kit's model, not of a real macro.

The gated RTL
-------------

``low_power/low_power.patch`` goes on the copy after the two released
patches. Each wrapper holds its macro's gates, with ``scan_en`` as the
test enable: the store's on ``chip_enable``, each register file's read and
write gates on ``read_enable`` and ``write_enable``, and each staging lane's
on a ``busy`` register that follows ``bank_busy = fill_owner | bank_full``
of the copy control one cycle late. The copy control asserts in every
bench run that a bank gets a fill or drain command only while it is busy.
The ID gains the revision field of tie cells, reading 0. No register gate
was added (Register gates below).

The locked bench passes its 12 runs on the patched RTL in the sign-off
(bench, 16 of 16 items), at 127.99 cycles an exchange and one ring flit a
ring cycle.

Proofs
------

The bench cannot see a gate held open, so the gates are proved and counted
(review R1.6-1).

* ``make low-power-rtl-equivalence`` proves the patched RTL equal to the
  ring ECO's with the three SRAM wrappers as black boxes. The equivalence
  checker takes a netlist as its candidate, so a synthesis of the patched
  RTL that keeps the wrappers as boxes is proved equal to the patched RTL
  first, and the same netlist, with the gates' 39 new box pins
  (``clock_enable`` on 18 staging boxes, ``test_enable`` on all 21) taken
  off, to the ring ECO's RTL second. Both jobs passed in 37 s at 4
  threads, with 21 boxes compared at their pins. With the store's
  ``chip_enable`` changed to leave out the shootdown unit's fetch in a
  copy of the patched RTL, the second job ended ``NOT-EQUIVALENT (exit
  1)``, as it must.
* ``make low-power-gate-proofs`` proves each gated wrapper against the
  ungated one (Gate proofs below).
* The placed netlist of the recorded layout is proved equal to the patched
  RTL (``equivalence``, 14 s).

First layout
------------

The level's settings (``low_power/settings.tcl``) take the released
outline and the flow's released grid, and the derivative base's spare mix
and revision pattern. The tree stage takes each macro gate's clock input
off the tree, moves the gate beside its macro clock pin, swaps it to
``ICGx4_ASAP7_75t_R`` and hangs it at the depth that keeps the lead. It
chose depth 2::

    sram clock depth 1: lead 94.2 to 148.9 ps, mean 115.2
    sram clock depth 2: lead 49.3 to 75.3 ps, mean 61.4
    sram clock depth 3: lead 0.0 to 49.7 ps, mean 13.4

The flow reached GDS in 7 minutes at 8 threads. The sign-off passed 28
checks and failed two: ``record``, because the level had no row in
``signoff.csv`` yet, and ``ir``::

    fail drop/VDD: 2.1219 % (at most 2), 14.9 mV at clkbuf_0__12607_ (128.898, 94.23)

The part drew 118.21 mW, 15 mW less than the ring ECO, yet its VDD drop
was 2.12% against the ring ECO's 1.41% (review R1.6-6). The peak is the
root buffer of a drain lane's register gate (``lane_registers[3]``), which
the tree builder placed in the first row above a bank a macro. That row's
VDD rail, at 94.23 um, meets the straps only beside the macros, and the
drop map of the ring ECO shows the same row as its own worst place at
9.89 mV. The filler cells beside the buffer read nearly the same drop, so
the row as a whole was short of supply where the buffer drew.

Recorded layout
---------------

The floorplan now keeps the first row above each of bank a's nine macros
free of cells (``staging_top_rows``), but for the tap cells placed there,
since a blockage over a fixed tap stops the detailed placer. The rows of bank b abut bank a's halo and need nothing.
The released levels' settings do not set it, and the compact's rebuilt
DEF stayed byte for byte its recorded one.

The sign-off with ``--record`` gave ``SIGNOFF PASS jarnsaxa_dma_low_power:
29 passed``, with the lock, the rebuilt views, ``ir`` and the power goal
among them.

================================ ================ ================ =========================
figure                           first layout     recorded         ring ECO (release run)
================================ ================ ================ =========================
setup slack, SS                  +145.3 ps        +156.8 ps        +114.1 ps
hold slack, worse corner         +11.8 ps         +10.6 ps         +10.3 ps
workload power                   118.21 mW        118.30 mW        133.45 mW
static drop, VDD                 2.12%            1.11%            1.41%
static drop, VSS                 1.70%            1.59%            1.67%
cell area                        7,250.6 um2      7,229.1 um2      7,160 um2
synthesized cells                32,660           32,660           --
================================ ================ ================ =========================

The project's own checks passed on the recorded layout: the floorplan and
scan targets (36 spare groups of 13 cells, 1.26% of the placed cells, every
control register within 41.6 um of a group, 4 revision pairs), 17 of 17
chains shifted, 0.0% super-low Vt cells, the clock check at SS and FF with
the routed parasitics, the read-back of the hand-off constraints, the
abstract compared with the frozen design's (1,741 pins, supply pins
included, unchanged), the placed netlist's proof, the black-box proof of
the RTL and the pulse count. The clock check read the macro clock pins
45.2 to 80.7 ps ahead of the registers at SS and 29.0 to 52.3 ps at FF,
each file's read and write clocks 0.1 and 0.7 ps apart, and ``clk_core``
at 268.9 to 307.5 ps (skew 38.6 ps) at SS. The gating checks on the 23
macro gates, read in the timer on the recorded netlist and parasitics,
have 423.0 ps of setup at SS and 107.8 ps of hold at FF.

.. image:: drop_ring_eco.png

.. image:: drop_low_power_first.png

.. image:: drop_low_power.png

The maps give VDD above VSS, from blue at no drop to red at 2% and white
beyond, for the ring ECO's release run, the first layout and the recorded
one (``flow/scripts/drop_map.py`` on each run's voltage reports). The
white line over bank a in the first map is the row now kept free. On VSS
the peak stays in the lane channels as on the ring ECO, a little lower.

Power after the gates
---------------------

``flow/scripts/power_groups.py`` on the recorded sign-off:

============================== ============ ============ =========
group                          ring ECO     low-power    change
============================== ============ ============ =========
staging macros, Liberty        48.614       45.577       -3.037
descriptor store, Liberty      2.693        0.079        -2.614
scoreboard files, Liberty      10.771       1.169        -9.602
SRAM estimates                 46.000       46.000       0
clock tree                     5.083        5.251        +0.168
registers                      11.850       11.864       +0.014
other logic                    5.722        5.643        -0.079
leakage                        2.717        2.717        0
total                          133.451      118.301      -15.150
============================== ============ ============ =========

The macro gates saved 15.25 mW at the clock pins, close to the 15.36 mW
that the enables allowed. The staging pins pulse in 93.62% (bank a) and
93.83% (bank b) of the run's cycles, against 93.50% with ``ce_in`` high,
because a bank turns busy at its first read command, 60 to 100 cycles
before its first fill write. That costs 0.11 mW. The clock tree grew by
57 cells and 0.17 mW. It is built afresh from synthesis, with the 23
macro gates where the ring ECO had 21 macro clock buffers. The registers
grew by 0.01 mW with the 18 busy registers and the 36 spare flops.

Pulse counts
------------

``make low-power-pulses`` ran the bench's workload on the recorded netlist
in the four-state simulator, with a monitor that counts each macro clock
pin's rises against the ``clk_core`` edges at which its enable was high.
It counts 52,678 edges after reset, an idle stretch of 237 edges up to the
first descriptor and one of 2,405 edges after the last transfer on a core
port.

============================ ========== ========== ====== ==== ===========
pin                          pulses     allowed    excess idle unknown
============================ ========== ========== ====== ==== ===========
scoreboard ``rclk``, each    5,760      5,760      0      0    0
scoreboard ``wclk``, each    5,568      5,568      0      0    0
store ``clk``                1,536      1,536      0      0    0
bank a ``clk``, each of 9    49,216     49,216     0      0    0
bank b ``clk``, each of 9    49,325     49,325     0      0    0
============================ ========== ========== ====== ==== ===========

``make low-power-pulses-negative`` ties the store gate's enable high and a
scoreboard write gate's enable unknown, each in a copy of the netlist. The
check failed on the store's pin alone with an excess of 51,142 pulses, and
on the write pin alone for its unknown clock, while the bench printed
``BENCH PASS`` on both. The run takes 14 s at 4 threads.

Gate proofs
-----------

``make low-power-gate-proofs`` proves each gated wrapper against the
ungated one, with the macro models and the kit's clock gate cell read as
logic and every input free to change at any step, in the property checker
(tools/README.rst gives why the equivalence checker does not serve here).

* Pulses: the macro clock pin rises exactly at a rising ``clk`` edge at
  which the gate's enable or ``test_enable`` was high just before, stays
  high only while ``clk`` is, and never rises otherwise. The register file
  is checked on both clock pins.
* Read data: for one free address held through the run, after each read
  of it the gated and ungated wrappers give the same data. The staging
  proof assumes that ``clock_enable`` is high whenever ``enable`` is, and
  no proof holds ``test_enable`` low.
* The bank's busy level: in every reachable state of the patched copy
  control, a fill or drain command of a bank comes only while the bank is
  busy. This is the staging proof's assumption. It is proved by induction
  with about a dozen strengthening invariants, each asserted and proved,
  from one reset at the start and a read side that keeps to AXI (16 beats a
  burst, no beat that is not owed). The bench's assertion covers resets
  later in a run.
* Cover tasks reach a write, an edge that the gate holds back and a read
  in each harness, so the proofs are not vacuous.

All four proofs passed in 51 s at 4 jobs (staging 3 s, store 11 s,
scoreboard 8 s, bank busy 26 s). ``make low-power-gate-proofs-negative``
runs them on bad inputs kept in ``tests/cases/``: the store's gate held
open, the store's and a staging gate enabled on writes only, the register
file's read and write gates swapped, and the busy level without the fill
owner. Each failed its proof with a counterexample, as it must, for
example::

    ok    store_gate_open fails store_gate pulses: Assert failed in store_gate_proof: pulses.pulse_start

The same read data property was first stated as an equivalence of the
gated wrapper with the ungated one (``make low-power-gate-equivalence``).
All three jobs ended with no answer within their 150 s budgets, because
the ungated model loads an unknown word after an edge without an enable
and the gated one holds its word, so the two agree only in the cycle after
a read. The target stays as a record of that trial and is not part of the
sign-off.

Register gates
--------------

No register gate was added. The macro gates alone bring the part to
118.3 mW, 4.7 mW under the goal, and the 89 candidate groups above would
save about 2.2 mW more, at the price of 89 new gating checks and a second
patch whose proof models each gate as its group's load enable. The groups
and their figures stay listed above for a later job.

Not checked
-----------

* The saving rests on the abstract views' clock pin energy and on activity
  without cell delays, so glitch power is left out, and the macros' power
  is an estimate of the kit's model.
* The pulse count's simulation has no timing, so it cannot see a glitch on
  a gated clock that real delays would make. The gates are latch-based
  cells of the kit, and their checks are timed in sign-off.
* The second equivalence job leaves the gates' new box pins out. Their
  drivers are the patched RTL's, as the first job shows, and what they do
  is covered by the gate proofs and the pulse count, not by equivalence.
