# Jarnsaxa-DMA

Jarnsaxa-DMA is the batched page-exchange DMA engine of a server processor's
tiered-memory agent. It takes exchange descriptors from the tiering policy
engine, groups them into batches of up to 64, has the translations of both
pages invalidated, copies a hot 4 KB page in CXL-attached memory and a cold
page in local DDR crosswise through a SEC-DED protected staging buffer over
one 512-bit AXI4 manager port, and sends remap updates once every write and
acknowledgment of a batch has returned. It is one flat block in ASAP7 with a
1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C) and 21 SRAM macros.
A 1.25 GHz speed grade of the same function, and a five-slot derivative
with a 320-entry descriptor store and 25 SRAM macros, drop in on the same
outline, pins and supply straps. The derivative's base carries spare cells
and a metal revision field, and its first change after tape-out is made in
metal alone on that base. The compact outline carries the released function
on a die 12.96 um shorter, 12.3% less area, for a shorter slot under the
same north edge, with every north pin where the released part has it.

![Routed layout](doc/layout.png)

The picture is drawn from the final layout with north up, and leaves out
the wires, fill, taps and combinational cells, so that the grey shows where
the registers sit. The descriptor store stands on the west edge, the
eighteen staging SRAMs in nine lane columns (bank a over bank b) under the
AXI pins on the north edge, and the two scoreboard register files on the
south edge. The registers gather in the lane channels and the south band.
The speed grade's layout, drawn the same way, is doc/layout_fast.png, and
the derivative's, with its four new register files in the south band and
its spare groups outlined in red, is doc/layout_five_slot.png. In
doc/layout_five_slot_metal_eco.png the spare cells that the metal-only
change took are outlined in blue. The compact outline's layout, with the
scoreboard files back to back under lane 7 and its spare groups in red, is
doc/layout_compact.png.

## Status

Each of the seven designs has given SIGNOFF PASS, and one uninterrupted
`make signoff` from a clean checkout passed all seven (release 1.5,
below). The frozen design
(`signoff/jarnsaxa_dma.toml`), the late change built as an ECO on the
frozen design's routed database (`signoff/jarnsaxa_dma_eco.toml`), the
ring ECO built on the late change's routed database
(`signoff/jarnsaxa_dma_ring_eco.toml`), the 1.25 GHz speed grade laid
out from synthesis (`signoff/jarnsaxa_dma_fast.toml`), the five-slot
derivative's base with spare cells laid out from synthesis
(`signoff/jarnsaxa_dma_five_slot.toml`) and its metal-only change on that
base (`signoff/jarnsaxa_dma_five_slot_metal_eco.toml`) and the compact
outline laid out from synthesis (`signoff/jarnsaxa_dma_compact.toml`) each
gave SIGNOFF PASS in a whole run of the sign-off command, and the project's
own checks passed on each (runs/eco_signoff.rst, runs/ring_eco.rst,
runs/speed_grade.rst, runs/five_slot.rst, runs/five_slot_spares.rst,
runs/five_slot_metal_eco.rst, runs/compact.rst).

**Release 1.5 is commit 39cf4d4.** It adds the compact outline. From a
clean checkout of its record commit 55147c1 (which changes only README.md,
runs/ and one rewrapped paragraph of the specification) with an empty
build folder, one uninterrupted `make signoff` rebuilt all seven designs
and their views, ran every check and passed in 147 minutes, each design
giving SIGNOFF PASS with the lock compared. The final DEFs of the six
earlier designs are byte for byte those of release 1.4. `signoff run
--release` on the same build then gave
`SIGNOFF PASS jarnsaxa_dma: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_eco: 31 passed`,
`SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed`,
`SIGNOFF PASS jarnsaxa_dma_fast: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed` and
`SIGNOFF PASS jarnsaxa_dma_compact: 30 passed`
(runs/release_1_5.rst). A first `make signoff`, of 39cf4d4, had ended with
exit status 2: the kernel killed the metal-only level's sign-off for lack
of memory while three release runs ran beside the chains (46.1 of 47 GB
used); its other six designs passed, as did all seven release runs on that
build.

**Release 1.4 is commit cb940db.** It gives the derivative's base spare
cells and a metal revision field and adds its metal-only change. From a
clean checkout of it with an empty build folder, one uninterrupted `make
signoff` rebuilt all six designs and their views and passed in 192 minutes
(exit status 0), comparing each design's figures with the committed record,
and `signoff run --release` then gave
`SIGNOFF PASS jarnsaxa_dma: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_eco: 31 passed`,
`SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed`,
`SIGNOFF PASS jarnsaxa_dma_fast: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed` and
`SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed`
(runs/release_1_4.rst). The final DEFs of the four released designs are
byte for byte those of release 1.3. Later commits change only documents and
run records.

**Release 1.3 is commit 8d01f99.** It adds the five-slot derivative. From a
clean checkout of it with an empty build folder, `make signoff` rebuilt all
five designs and their views. The four released designs passed in it, and
their final DEFs are byte for byte those of release 1.2. During the
derivative's sign-off the machine's disk filled and the sign-off command
stopped with `No space left on device`, so `make signoff` ended with exit
status 2. After older build folders were removed, the derivative's part,
`make five-slot-signoff`, was run again on the same build and passed, with
`SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed`; the rest of `make signoff`
was not repeated. `signoff run --release` gave
`SIGNOFF PASS jarnsaxa_dma: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_eco: 31 passed`,
`SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed`,
`SIGNOFF PASS jarnsaxa_dma_fast: 30 passed` and
`SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed` (runs/release_1_3.rst). Later commits change only documents
and run records.

**Release 1.2 is commit cf6f44a.** It adds the 1.25 GHz speed grade. From a
clean checkout of it with an empty build folder, `make signoff` rebuilt all
four designs and their views and passed in 129 minutes, comparing each
design's figures with the committed record, and `signoff run --release`
then gave `SIGNOFF PASS jarnsaxa_dma: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_eco: 31 passed`,
`SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed` and
`SIGNOFF PASS jarnsaxa_dma_fast: 30 passed` (runs/release_1_2.rst). The final DEFs of the three released
designs are byte for byte those of release 1.1. The speed grade holds some
rate conditions only at shorter latencies in time (Known weaknesses, The
speed grade).

**Release 1.1 is commit c5056f6.** From a clean checkout of it with an
empty build folder, `make signoff` rebuilt all three designs and their
views and passed in 79 minutes, comparing each design's figures with the
committed record, and `signoff run --release` then gave
`SIGNOFF PASS jarnsaxa_dma: 30 passed`,
`SIGNOFF PASS jarnsaxa_dma_eco: 31 passed` and
`SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed` (runs/release_1_1.rst). The
final DEFs of the frozen design and the late change are byte for byte those
of release 1.0.

**Release 1.0 is commit 22ed391.** From a clean checkout of it with an empty
build folder, `make signoff` rebuilt the frozen design and the late change
with their views and passed in 50 minutes, and `signoff run --release` then
gave `SIGNOFF PASS jarnsaxa_dma: 30 passed` and
`SIGNOFF PASS jarnsaxa_dma_eco: 31 passed` (runs/release_1_0.rst). Paths
through the SRAM macros rest on their typical-only timing views and are
estimates.

The late change makes a read error fail its exchange (doc/eco.rst). It is a
patch on a copy of the sources, `eco/rresp_failure.patch`, and a scripted
stage that copies the changed cones into the signed-off layout. The outline,
every pin and every macro and cell of the frozen layout stay where they
were, and 434 cells were added (1.01% of the frozen design's 42,962). This
database stays the ECO database of the requirements.

The ring ECO lets the register ring node take one flit in every ring cycle
instead of every second one (doc/eco.rst, Ring node at one flit per ring
cycle). Its patch, `eco/ring_rate.patch`, goes on the copy after the first,
and the same stage, with the late change's routed database, netlist and
chain list as its start, copies its cones in. The outline, every pin and
every macro and cell of the late change's layout stay where they were. It
added 368 cells and resized none, 0.85% of the late change's 43,174; with
the late change's 434, the two changes add 802 cells to the frozen layout,
1.87% of 42,962.

The speed grade, `jarnsaxa_dma_fast`, runs `clk_core` at 0.8 ns at the same
corner, with the port budgets scaled to the period. It is the ring ECO's
function laid out from synthesis by the same stage scripts, with its own
settings (`fast/`): the released outline, super-low Vt cells for setup
repair alone (1.7% of its cells), and wider M5 and M7 straps under the
released M8 and M9 mesh, which bring its static drop at the faster clock
to 1.81%. Its timing reports called for no RTL change. Its abstract
matches the frozen design's outline and every pin, the supply straps
included, so it drops in where the released block stands
(runs/speed_grade.rst).

The five-slot derivative, `jarnsaxa_dma_five_slot`, is the ring ECO's
function with five batch slots, a 320-entry descriptor store and
scoreboard, and invalidation tags counted in shootdown order, so that full
batches keep one exchange per 128 cycles up to a shootdown round trip of
31,934 cycles (31.93 us) instead of 23,742. Its own patch,
`five_slot/five_slot.patch`, goes on the copy after both released ones, and
it is laid out from synthesis at 1.0 GHz with its own settings
(`five_slot/`): the released outline, pins, M9 straps and feed points, the
store's two new 64x64 register files under lanes 0 and 1, the scoreboard's
two behind the released pair, and the speed grade's M5 and M7 straps. Its
shared tags were model-checked before its shootdown RTL changed
(doc/protocol_models.rst), and its bench measures 128.00 cycles per
exchange for 12 full batches at a 30,000-cycle round trip over the store's
second pass (runs/five_slot.rst).

The compact outline, `jarnsaxa_dma_compact`, is the ring ECO's function
laid out from synthesis at 1.0 GHz on a die of 259.956 x 92.07 um (23,934
um2 against the released 27,303 um2), whose only source change is the top's
name (`compact/compact.patch`). Its settings (`compact/`) keep the north
strip, the staging band and every north pin at their released distances
from the north edge, stand the scoreboard files back to back against the
south edge, put the 140 ring pins on M6 beside the descriptor store, keep
the horizontal straps and the feed points where the chip grid has them
relative to the north edge, and carry the derivative's spare cells. A
check holds each north pin to the frozen abstract (runs/compact.rst). It
does not drop in where the released outline stands.

The derivative's base now carries 32 spare groups (two NAND2, two NOR2,
two inverters, an AOI22, an OAI22, an AO22, an XOR2, a buffer and a scan
flop, in low Vt, with a tie cell that ties every input), 416 cells or 1.08%
of the placed cells, on a grid over the core and a finer one over the
control logic, and a metal revision field, ID[11:8], whose bits are kit tie
cells with a tie cell of the other value beside each. Its first change
after tape-out, `jarnsaxa_dma_five_slot_metal_eco`, raises the revision to
1 (ID 0x4A53_0102) and resets BATCH_TIMEOUT to 0x100. `make
five-slot-metal-eco` maps it onto one spare group and a revision pair of
the routed base and routes only the new branches, on M2 to M4, with every
other net held: no cell is added, removed, resized or moved, and M5 to M9
with their vias are the base's (runs/five_slot_metal_eco.rst). The
protocol models now follow the derivative's scoreboard bank and its tag
wait as the RTL issues it, and the pipeline model found a hang in the
derivative's first pass after a core reset, which the patch fixes
(doc/protocol_models.rst).

RTL freeze is at commit efe3524. The outline that 52% utilization gave at
the first synthesis is frozen with it: die 259.956 x 105.030 um, core
257.796 x 102.870 um (26,519.5 um2). After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## Targets and measured results

The figures of the four released designs come from the release runs of
commit 39cf4d4 (runs/release_1_5.rst) and are unchanged since release 1.2
(commit cf6f44a), those of the three earlier designs since release 1.1
(commit c5056f6), and those of the frozen design and the late change since
release 1.0. The speed grade is held to its own limits where they differ,
given in its column (runs/speed_grade.rst). The derivative's base with
spares and its metal-only change are held to the derivative's limits, and
their figures come from their recorded sign-offs at commit cb940db
(runs/five_slot_spares.rst, runs/five_slot_metal_eco.rst). The compact
outline is held to its own limits (at most 24,000 um2 of die), and its
figures come from its recorded sign-off (runs/compact.rst). The recorded
figures of all seven designs are in runs/signoff.csv. The ring ECO's clock
latency and skew come from `checks/clock_latency.tcl` and the own clock
check on its routed database (runs/ring_eco.rst, doc/eco.rst).

| target | limit | frozen design | late change | ring ECO | speed grade | five-slot derivative | metal-only change | compact outline | from |
|---|---|---|---|---|---|---|---|---|---|
| core clock, mode func, SS 0.63 V 100 C | 1.0 ns, setup slack at least 0 | +162.5 ps | +114.1 ps | +114.1 ps | 0.8 ns: +48.9 ps | +82.0 ps | +81.9 ps | +112.3 ps | sign-off slack |
| hold at SS and FF, 5% OCV | slack at least 0 | +10.3 ps (FF) | +10.3 ps (FF) | +10.3 ps (FF) | +11.6 ps (FF) | +10.3 ps (FF) | +10.3 ps (FF) | +11.1 ps (FF) | sign-off slack |
| setup and hold uncertainty | 30 ps and 10 ps | set in both modes | set in both modes | set in both modes | set in both modes | set in both modes | set in both modes | set in both modes | sign-off sdc |
| port budgets (AXI and remap 380 ps, descriptor 450 ps, shootdown 550 ps, ring 4 ns) | as the limits | met, port register skew at SS 17.2 ps | met, 17.3 ps | met, 17.1 ps | 304, 360 and 440 ps, ring 4 ns: met, port register skew 10.7 ps | met, port register skew 12.8 ps | met, port register skew 12.8 ps | met, port register skew 11.3 ps | sign-off sdc, slack, clocks |
| ring clock 100 MHz, mode shift 100 MHz | slack at least 0 | shift setup +754 ps at SS | +754 ps | +750 ps | +532.9 ps | +768.6 ps | +768.6 ps | +766.5 ps | sign-off slack |
| clock slew at registers, typical | at most 60 ps | 26.1 ps | 26.4 ps | 27.6 ps | 26.8 ps | 26.9 ps | 26.9 ps | 27.2 ps | sign-off clocks |
| clock trees of an ECO | each clock within its own start skew and latency, or the specification's bars for it |  | not held to the frozen layout's | met; `clk_ring` skew 16.5 ps against its 30 ps bar (5.6 ps at the start), latency up 16.6 ps against 30 ps, late arrivals at SS | -- | -- | the base's tree, 0 changes (sign-off frozen) | -- | own check-clocks, clock_latency.tcl |
| super-low Vt cells | at most 25% | 0.0% | 0.0% | 0.0% | 1.7% (744 cells) | 0.0% | 0.0% | 0.0% | own check-slvt |
| signal routing | M1 to M7, M8 and M9 power only | met | met | met | met | met | met; new wiring on M2 to M4 only | met | sign-off routing |
| static IR drop per rail | at most 2% | VDD 1.40%, VSS 1.67% | VDD 1.40%, VSS 1.67% | VDD 1.41%, VSS 1.67% | VDD 1.22%, VSS 1.81%, SRAM estimates scaled to 1.25 GHz | VDD 1.55%, VSS 1.65%, with 58 mW of SRAM estimates | VDD 1.55%, VSS 1.65% | VDD 1.20%, VSS 1.48% (estimated 1.2% and 1.55% before the first layout) | sign-off ir |
| staged line on W | within 5 cycles of its staging read while W is ready | held in every bench run | held | held | held in every bench run at 0.8 ns | held in every bench run | held in every bench run | held in every bench run | RTL assertion in drain_path |
| batch outstanding count | decremented and tested for zero in one cycle | held in every bench run | held | held | held | held | held | held | RTL assertion zero_flag in commit_unit |
| sustained rate, workload run | at most 128 cycles per exchange | 127.99 | 127.99 | 127.99 | 127.99 at 0.8 ns | 127.99; 128.00 with full batches at a 30,000-cycle round trip (at most 128) | 127.99; 128.00 at a 30,000-cycle round trip | 127.99 | bench, figure cycles_per_exchange |
| forwarded ring flits with `ring_out_ready` high | ring ECO: at least 0.99 a ring cycle | 0.5 by design | 0.5 by design | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | bench, figure ring_flits_per_cycle, sign-off goals |
| SRAM macros placed | 21, at least 8,467 um2 | 8,467.0 um2 | 8,467.0 um2 | 8,467.0 um2 | 8,467.0 um2 | 25, 9,403.3 um2 (at least 9,403) | 25, as the base | 8,467.0 um2 | sign-off goals |
| outline | 2.5:1, long edge north, 52% at first synthesis, frozen at 27,300 to 27,306 um2 of die | die 27,303 um2, core 257.8 x 102.9 um (2.51:1), 52.0% at first synthesis, 59.2% routed | unchanged, 59.3% routed | unchanged | the released outline, pins and M9 straps | the released outline, pins and M9 straps; 56.5% at first synthesis | the base's | die 259.956 x 92.07 um, 23,934 um2 (at most 24,000; 3,369 um2 or 12.3% recovered), 2.82:1, 59.7% at first synthesis, 68.0% routed; north pins equal to the frozen abstract's | floorplan, sign-off placement and goals |
| outline, pins, macros and cells of the start layout | unchanged by an ECO |  | unchanged, 222 cells of the old cones removed | unchanged against the late change, 118 removed | --; its abstract equals the frozen design's, supply pins included | --; its abstract equals the frozen design's, supply pins included | unchanged against the base: cells, placement, base layers, M5 to M9 and V4 to V9 (sign-off frozen, 0 changes) | --; north edge, pins and staging columns at their released distances from it (own north-edge check) | sign-off frozen |
| ECO instances, added and resized | under 1.5% of the start layout's instances (644 and 647) |  | 434 added, 0 resized (1.01%) | 368 added, 0 resized (0.85%); both changes 802 against the frozen 42,962 (1.87%) | -- | -- | 0 added, 0 removed, 0 resized, 0 moved; 3 spare cells and one revision pair used | -- | sign-off goals, eco_cells.rpt |
| equivalence | final netlist equal to the synthesis and the RTL | proved against the synthesis; against the RTL, 643 of 35,772 points rest on 20,000 random cycles, the rest proved | the same, 643 of 35,829 points on random cycles; both ECO proofs complete | the same, 642 of 36,033 points on random cycles; both ECO proofs complete | placed netlist proved equal to the RTL; 642 of 36,033 points on random cycles in sign-off, the rest proved | placed netlist proved equal to the RTL; 642 of 11,492 registers on random cycles in sign-off, the rest proved | netlist proved equal to the patched RTL and to its synthesis (make five-slot-metal-eco-equivalence); sign-off equiv and rtl pass | placed netlist proved equal to the RTL, the ring ECO's with the top renamed; 642 of 11,133 registers on random cycles in sign-off, the rest proved | sign-off equiv and rtl, make eco-equivalence, ring-eco-equivalence, equivalence |
| cells | planned size corrected to the first synthesis | 32,126 at first synthesis, 42,962 placed | 32,339 synthesized, 43,174 placed | 32,598 synthesized, 43,424 placed | 32,810 synthesized, 44,296 placed | 34,118 synthesized, 416 of them spares after placement | 34,137 at synthesis of the patched RTL; the base's cells | 32,598 synthesized, 43,525 placed, 377 of them spares | run records |
| DRC and LVS | no marker beyond a stock block's | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.84% and 99.47% | 99.84% and 99.48% | 99.85% and 99.66% | 99.85% and 99.66% | 99.85% and 99.68% | 99.85% and 99.68% | 99.85% and 99.66% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 18 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off mutants |
| scan | full scan, 17 chains | 16 x 673 or 674 and 230 flops | 16 x 674 or 675 and 230 flops | 16 x 674 or 675 and 298 flops | 16 x 674 or 675 and 298 flops | 16 x 698 or 699 (32 spare flops among them) and 298 flops | the base's chains | 16 x 676 or 677 (29 spare flops among them) and 298 flops | own scan checks and shift run |
| power, workload run, typical | (no limit) | 133.2 mW, of which SRAM 110.8 mW | 133.3 mW | 133.5 mW | 165.8 mW, of which SRAM 137.8 mW | 168.0 mW | 168.0 mW | 133.3 mW | sign-off power |

## Hand-off views

`make views` builds the frozen design's views in `build/flow/views`,
`make eco-views` the late change's in `build/eco/views`,
`make ring-eco-views` the ring ECO's in `build/ring_eco/views`,
`make fast-views` the speed grade's in `build/fast/views`, and
`make five-slot-views` the derivative's in `build/five_slot/views`, and
`make five-slot-metal-eco-views` the metal-only change's in
`build/five_slot_metal_eco/views`, both named
after their cell `jarnsaxa_dma_five_slot`, and `make compact-views` the
compact outline's in `build/compact/views`: GDS merged
with the kit's cells, the netlist without fill and taps, SPEF, the abstract
LEF, Liberty at the slow, typical and fast corners, and a self-contained SDC
for each mode and corner. The abstract and the Liberty files are committed
under `views/jarnsaxa_dma/`, `views/jarnsaxa_dma_eco/`,
`views/jarnsaxa_dma_ring_eco/`, `views/jarnsaxa_dma_fast/`,
`views/jarnsaxa_dma_five_slot/`,
`views/jarnsaxa_dma_five_slot_metal_eco/` and `views/jarnsaxa_dma_compact/`, and each
sign-off proves them equal to the ones just built. `make check-views`,
`make check-eco-views` and `make check-ring-eco-views` read the constraints
back in a bare timer and compare every port's slack with the flow's, and
`make fast-signoff`, `make five-slot-signoff` and
`make five-slot-metal-eco-signoff` do so for the speed grade, the
derivative and its metal-only change. `make compare-abstracts`
holds the late change's abstract to the outline and pins of the frozen one,
`make ring-eco-signoff` holds the ring ECO's to the late change's, and
`make compare-fast-abstract` and `make compare-five-slot-abstract` hold
the speed grade's and the derivative's to the frozen one, and
`make compare-five-slot-metal-eco-abstract` the metal-only change's to the
derivative's, supply pins included. `make compact-checks` holds the
compact's north pins to the frozen abstract. The integration notes (doc/integration.rst) give
pins, supplies, clocks, budgets, resets, scan chains and what differs
between the designs.

## Known weaknesses

- The SRAM clock pins arrive 27.6 to 53.4 ps ahead of the registers at the
  slow corner, read with the routed parasitics, against the 50 ps of the
  plan, so most macros lead by less than planned (runs/sram_clocks.rst gives
  the cause, measured before the clock check read the routed parasitics and
  so 5 to 14 ps short). Hold still passes at every corner, with 10.3 ps of
  slack at FF, the margin that repair aims at and no more.
- With full batches and a shootdown round trip of 24,000 cycles the bench
  measures 129.0 cycles per exchange instead of 128 (rates run). The rate
  condition, with the commit time that the design review found missing
  (R1.3-7), holds only up to 23,742 cycles, so 24,000 lies past it. The
  five-slot derivative runs this case at 128.00.
- Three of the 20 control mutants survive in each released design, and two
  of the same three in the speed grade; all 30 drawn mutants are caught. The errors run stores bit flips in every staging
  lane, which catches the two ECC mutants that ECC_INJECT could not reach.
  The survivors change no result that the interface specifies, and the
  specification's test plan gives the reasons.
- The ring ECO's `clk_ring` tree is less even than the late change's: the 66
  new flops hang on two copies of a leaf buffer 30 to 40 um beyond the
  other leaves, and the skew at the slow corner rose from 4.3 to 14.3 ps
  (runs/ring_eco.rst, midway between early and late arrival). The own clock
  check now holds each clock to its own start figures, and `clk_ring` to
  the bars that the specification derives for it, 30 ps of skew and 30 ps
  of latency change. The ring ECO meets them with 16.5 ps of skew (late
  arrivals) and 16.6 ps of latency change, three times its start skew.
- Three hand mutants of the ring ECO's new node logic survive the bench
  (15 of 18 caught). Each differs from the RTL only where the specification
  allows either outcome, an argument and not a proof (runs/ring_eco.rst).
- Together the two ECOs add 802 instances to the frozen layout, 1.87%,
  above the 1.5% that the requirements set for one change. Each holds its
  own budget, and the late change's database stays the ECO database of the
  requirements.
- `make signoff` alone peaks near 35 GB of the machine's 47 GB, and three
  release runs side by side reached 32.6 GB, so at most one release run
  fits beside it. With three beside it, release 1.5's first `make signoff`
  lost a sign-off to the kernel's out-of-memory killer
  (runs/release_1_5.rst).

### The speed grade

The speed grade meets every limit of its own at 0.8 ns, but its rate
conditions are a fifth shorter in time, and some hold only at shorter
latencies than on the released part (specification, Rate):

- The rate of 128 cycles per exchange holds for steady read latencies up to
  about 96 ns, against 120 ns on the released part. A memory target between
  96 and 120 ns keeps the released part at full rate but not the speed
  grade.
- The shootdown round trip must stay under 18.99 us (23,742 cycles), against
  23.74 us.
- Batches of one exchange run at 153.67 cycles per exchange at 0.8 ns
  (rates run), against 128.00 at 1.0 ns, because the status service over the
  100 MHz ring does not get faster.
- The VSS drop is 1.81% of the 2% limit, with the SRAMs' power from scaled
  estimates.
- No own check judges clock slew at SS, since no constraint sets a limit
  there. The sign-off holds 60 ps at the typical corner (26.8 ps), and at SS
  the worst clock pin is a scoreboard register file's at 67.1 ps (67.3 ps in
  the frozen design), measured and not judged (runs/speed_grade.rst).

### The five-slot derivative

The derivative's base meets every limit of its own at 1.0 GHz. These are
its weaknesses:

- Its SRAM clock pins arrive 10.8 to 73.2 ps ahead of the registers at SS
  (0.6 to 38.7 ps at FF), most of them by less than the planned 50 ps, as in
  the released designs. Hold at their inputs passes in sign-off.
- An acknowledgment reaches the scoreboard two cycles later than in the
  released part, and the recovery stage takes at most one every second
  cycle, against two per 128 cycles at full rate.
- The pipeline model is cut to stay under five minutes (274 s): one tag
  wait read per run, of entry 0 only, one read-done event and one write
  response per exchange, no reuse of an entry, and one-register port FIFOs
  (doc/protocol_models.rst). The bench case for its three file switches
  runs in the first pass after a core reset, not in the second pass over
  the store, so the wrapped allocation pointer is not exercised there, and
  the case's printed offsets are wrong for its last seven rounds (about +1
  to +7 cycles, printed as 1). Those switches and the second-acknowledgment
  case were not shown failing on broken RTL.
- The released scoreboard bank still takes its written test in stage 3
  against the allocation pointer, which the model showed to be unsafe for
  the derivative's tag wait. The released part has no tag wait, but its
  stale acknowledgment test uses the same compare, so a stale
  acknowledgment that meets the append of its entry in the first pass after
  a core reset could be counted instead of discarded, and STALE_ACKS would
  miss it. This is reasoning only; no model or run covers the released
  bank since the pipeline model moved to the derivative's, and the released
  RTL stays frozen.
- The four 64x64 register files are mostly empty: the store's high file
  holds 16 useful bits of 64, and each scoreboard file 32 of 64 rows
  (design review R1.3-8). The specification's macro area fixes them.
- It took the speed grade's wider M5 and M7 straps from its first layout.
  A scratch layout with the released widths read 1.58% on VDD and 1.67%
  on VSS, against 1.55% and 1.65%, and +127.3 ps of setup slack at SS
  against +82.0 ps (runs/five_slot.rst). The wider straps buy almost no
  drop and may cost setup margin; one layout of each kind does not tell
  how much, and the released base keeps them.
- The three control mutants of the released designs survive in it too.
- Batches of one exchange are still limited by the status service over the
  ring, at about (R + T) / 5 cycles per exchange.
- Its setup slack at SS fell from +167.9 ps in release 1.3 to +82.0 ps.
  The trace found the counters' cells, wires and clock unchanged and the
  whole loss in their Vt: repair turns paths that meet back to regular Vt
  down to the slack of the worst path that it still works on, which the
  scoreboard fix lowered by about 47 ps and the spare flops held from the
  stitch on by about 36 ps more (runs/five_slot_spares.rst). The released
  base keeps its flow; the split rests on one scratch build of each kind.

### The compact outline

The compact outline meets every limit of its own. These are its
weaknesses:

- It is not a drop-in for the released outline. Its north edge and pins are
  the released ones, but its south, east and west edges, its ring pins on
  M6 beside the store and its shorter M9 straps need a chip floorplan of
  their own (doc/integration.rst).
- It has spare cells but no metal revision field, since its only source
  change is the top's name, so a metal-only change of it would leave the ID
  unchanged (design review R1.5-8).
- Its SRAM clock pins arrive 33.0 to 60.5 ps ahead of the registers at SS
  and 18.5 to 35.6 ps at FF, around the planned 50 ps, as in the released
  designs.
- Its routing is denser than the released part's: a global route of the
  first placement used 23.0% of the tracks against 18.1%, with M6 doubled
  by the ring wires over the store, though without overflow.
- Holding the spare flops from routing on, the fix that the derivative's
  trace pointed to, moved the compact's counters up by at least 10 ps, but
  another path became the worst and the worst slack stayed within 1.1 ps
  (runs/compact.rst). Its worst path is now an AXI input,
  `m_axi_wready`, at +112.3 ps.
- It takes the speed grade's wider M5 and M7 straps. A scratch layout with
  the released widths read 1.33% on VDD and 1.65% on VSS, within the 2%
  bar, against 1.20% and 1.48% recorded, and +126.1 ps of setup slack at
  SS on the same worst path against +112.3 ps (runs/compact.rst). Only its
  drop and slack were checked, on one layout.
- The three control mutants of the released designs survive in it too, and
  the rate at a 24,000-cycle round trip is 129.01, as in the ring ECO.

### The metal-only change

- The mapping taps only nets routed at M4 or below, since the router
  routes a net with higher metal again whole. A change whose only source
  of a signal is routed higher would need another spare or a longer branch
  to a lower copy, and the stage would stop rather than move old metal.
- The stage keeps a result only where its own shape comparison passes, and
  it does not try another mapping by itself when the router has moved an
  old shape: on the rebuilt base, two mappings were refused before the
  mapping weighed every form (runs/five_slot_metal_eco.rst).
- The router's own check of the spliced DEF is not run by the stage, since
  that check is a command of the layout tool alone; the router's count of
  violations comes from the scratch layout, and the sign-off's drc and lvs
  read the spliced result.
- A used spare flop would be clocked and scannable, but no change so far
  has used one, so that path is untried.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: function, rate and its conditions, resets, floorplan, clocks, power, size, test plan |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | what the surroundings must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models of the exchange protocol, the scoreboard pipeline and the derivative's shared tags |
| [doc/eco.rst](doc/eco.rst) | the late changes: a read error fails its exchange, the ring node at one flit per ring cycle, and the derivative's metal-only change |
| [doc/layout_fast.png](doc/layout_fast.png) | the speed grade's layout |
| [doc/layout_five_slot.png](doc/layout_five_slot.png) | the five-slot derivative's base, with its spare groups |
| [doc/layout_five_slot_metal_eco.png](doc/layout_five_slot_metal_eco.png) | the metal-only change, with the spare cells it took |
| [doc/layout_compact.png](doc/layout_compact.png) | the compact outline's layout, with its spare groups |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, with versions |

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the sign-off command's function checks (lock, design, the bench's
runs, mutants and coverage), the same lock, design and bench checks on the
patched sources of both late changes, of the speed grade, of the
derivative, of its metal-only change and of the compact outline, the flow
through global placement with the equivalence check of the placed netlist
against the RTL and the early sign-off of the placed layout for the frozen
design, the speed grade, the derivative and the compact outline, and the
project's floorplan and scan checks on the frozen design, the derivative
and the compact outline, the compact's north-edge check among them, with
the bad inputs that each check must reject. Independent steps run side by
side at 4 threads each. On a clean clone of commit 2e8f580 it passed its
20 steps in 11 min 4 s with nothing else running. CI does not build the metal-only layout, which needs the derivative's
routed base, so its early sign-off is left to `make signoff`.

`make signoff` rebuilds the seven designs from a clean checkout: the frozen
design to GDS and its hand-off views, the late change on the frozen routed
database (`make eco`), the ring ECO on the late change's routed database
(`make ring-eco`), the speed grade and the derivative's base from synthesis
(`make fast`, `make five-slot`), the metal-only change on the base's
routed database (`make five-slot-metal-eco`) and the compact outline from
synthesis (`make compact`), each with its views. It runs the whole
sign-off, the project's own checks and the read-back of the hand-off
constraints on each, and each ECO's two equivalence proofs, and fails if
any part fails. The three independent chains (the frozen design and its
two changes; the speed grade, the derivative and its metal-only change;
the compact outline) run side by side at 5 threads each, with their logs
in `build/signoff_*.log`. The sign-off compares each design's figures with
runs/signoff.csv and fails on a drift past its bars; `make record` rewrites
that file after a change that moves the figures, to be committed with it.
`make model` runs the protocol models (outside CI). Stages restart from the
first one whose inputs changed in content. On this machine `make signoff`
took 147 minutes with its three chains at 5 threads each, used up to
34.7 GB of memory alone, and its build folder reached 28.7 GB, and 33.1 GB
with the seven release runs (runs/release_1_5.rst); older build folders
must be cleared first, and at most one release run fits in memory beside
it.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Yosys,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The ECOs' cone matching and the metal-only mapping run the Z3 solver
(`z3` on the path), and the metal-only stage's DEF tools need Python's
networkx. `make model`
also needs Debian's `rumur`.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model, top-level testbench, peer models, macro models |
| model/ | Murphi protocol models |
| flow/ | constraints by mode, flow settings, one script per layout stage, the mesh stop's port order |
| fast/ | the speed grade's settings, constraints, sources list and make targets |
| five_slot/ | the derivative's RTL patch, settings (spare plan included), constraints, sources list and make targets |
| compact/ | the compact outline's patch (the top's name), settings, sources list and make targets |
| tools/ | tool commands, the synthesis script, equivalence and simulation recipes |
| checks/ | the project's own checks that the sign-off command does not make |
| signoff/ | the sign-off configurations of the seven designs, the locked limits, the feed points and the ECOs' frozen tables |
| tests/cases/ | bad inputs that each own check must reject |
| eco/ | the late changes: their patches on a copy of the sources, the cone matching, the ECO layout stage, and the metal-only stage (mapping onto spares, held routing, splice and check) |
| views/ | committed abstracts and Liberty of the seven designs, generated by make views, eco-views, ring-eco-views, fast-views, five-slot-views, five-slot-metal-eco-views and compact-views |
| runs/ | run table and records |
| doc/ | the specification and notes |

The block is a single flat level, so flat timing across a hierarchy does not
apply to it.
