# Jarnsaxa-DMA

Jarnsaxa-DMA is the batched page-exchange DMA engine of a server processor's
tiered-memory agent. It takes exchange descriptors from the tiering policy
engine, groups them into batches of up to 64, has the translations of both
pages invalidated, copies a hot 4 KB page in CXL-attached memory and a cold
page in local DDR crosswise through a SEC-DED protected staging buffer over
one 512-bit AXI4 manager port, and sends remap updates once every write and
acknowledgment of a batch has returned. It is one flat block in ASAP7 with
21 SRAM macros and a 1.0 GHz core clock at SS (0.63 V, 100 C).

Eight levels are released, each configured in `signoff/NAME.toml`: the
frozen design (`jarnsaxa_dma`), the late change, in which a read error fails
its exchange (`jarnsaxa_dma_eco`), the ring ECO, with a ring flit every cycle
(`jarnsaxa_dma_ring_eco`), the 1.25 GHz speed grade (`jarnsaxa_dma_fast`),
the five-slot derivative (`jarnsaxa_dma_five_slot`) with its metal-only
change (`jarnsaxa_dma_five_slot_metal_eco`), the compact outline, 12.96 um
shorter (`jarnsaxa_dma_compact`), and the low-power part, with a clock gate
on every SRAM clock pin (`jarnsaxa_dma_low_power`). The speed grade, the
derivative and the low-power part drop in on the released outline, pins and
straps. The integration notes
(doc/integration.rst) describe each, with its pictures, views and folders.

![Routed layout](doc/layout.png)

The picture shows the frozen design's final layout, north up: the
descriptor store on the west edge, the 18 staging SRAMs in nine lane
columns under the north AXI pins, and the two scoreboard files in the south.

## Status

Every level now carries two RTL mends (runs/read_issue_and_stop.rst): reads
go out one cycle later, so that no R beat is held when a target's latency
equals its lead, and a stop closes its batch even when cleared before a
slot frees. All eight levels were laid out again and signed off with
`--record`, and all eight give SIGNOFF PASS. Four were then laid out again
with M7 straps that the kit's width rules allow (runs/metal_rules.rst;
runs/signoff.csv at commit 67b0240). No item is pending.

**Release 1.6 is commit d19ba7e** (runs/release_1_6.rst), the last release.
It added the low-power part.

| release | commit | adds | record |
|---|---|---|---|
| 1.5 | 39cf4d4 | the compact outline | runs/release_1_5.rst |
| 1.4 | cb940db | the derivative's spares and its metal-only change | runs/release_1_4.rst |
| 1.3 | 8d01f99 | the five-slot derivative | runs/release_1_3.rst |
| 1.2 | cf6f44a | the speed grade | runs/release_1_2.rst |
| 1.1 | c5056f6 | the ring ECO | runs/release_1_1.rst |
| 1.0 | 22ed391 | the frozen design and the late change | runs/release_1_0.rst |

RTL freeze is commit efe3524, which froze the outline too. An RTL change
since needs a reason, named in its commit message (doc/integration.rst,
Hand-off).

## Targets and measured results

Every figure comes from the layouts of the changed RTL: each level's
sign-off with `--record`, whose figures commit 67b0240 holds in
runs/signoff.csv, and the level's own checks run after it
(runs/read_issue_and_stop.rst; the compact, the speed grade, the
derivative and the metal-only change in runs/metal_rules.rst). The derivative and its
metal-only change are held to the derivative's limits, and the compact and
the low-power part to their own. The speed grade's own limits stand in its
column (runs/speed_grade.rst). The ring ECO's clock figures come from the
own clock check. SRAM paths rest on typical-only views and are estimates.

| target | limit | frozen design | late change | ring ECO | speed grade | five-slot derivative | metal-only change | compact outline | low-power part | from |
|---|---|---|---|---|---|---|---|---|---|---|
| core clock, mode func, SS 0.63 V 100 C | 1.0 ns, setup slack at least 0 | +144.2 ps | +80.3 ps | +80.3 ps | 0.8 ns: +37.5 ps | +160.0 ps | +160.0 ps | +147.8 ps | +166.1 ps | sign-off slack |
| hold at SS and FF, 5% OCV | slack at least 0 | +11.4 ps (FF) | +11.4 ps (FF) | +12.3 ps (FF) | +11.5 ps (FF) | +9.9 ps (FF) | +9.9 ps (FF) | +10.3 ps (FF) | +10.7 ps (FF) | sign-off slack |
| setup and hold uncertainty | 30 ps and 10 ps | set in both modes | set in both modes | set in both modes | set in both modes | set in both modes | set in both modes | set in both modes | set in both modes | sign-off sdc |
| port budgets (AXI and remap 380 ps, descriptor 450 ps, shootdown 550 ps, ring 4 ns) | as the limits | met, port register skew at SS 12.3 ps | met, 12.0 ps | met, 11.9 ps | 304, 360 and 440 ps, ring 4 ns: met, port register skew 9.3 ps | met, port register skew 16.6 ps | met, port register skew 16.6 ps | met, port register skew 14.6 ps | met, port register skew 22.5 ps | sign-off sdc, slack, clocks |
| ring clock 100 MHz, mode shift 100 MHz | slack at least 0 | shift setup +752.6 ps at SS | +752.6 ps | +737.1 ps | +570.2 ps | +751.5 ps | +751.5 ps | +769.4 ps | +764.9 ps | sign-off slack |
| clock slew at registers, typical | at most 60 ps | 25.3 ps | 27.2 ps | 28.0 ps | 26.7 ps | 26.9 ps | 26.9 ps | 25.8 ps | 25.3 ps | sign-off clocks |
| clock trees of an ECO | each clock within its own start skew and latency, or the specification's bars for it |  | not held to the frozen layout's | met; `clk_ring` skew 13.4 ps at SS against its 30 ps bar (3.5 ps at the start), `clk_core` within its start skew | -- | -- | the base's tree, 0 changes (sign-off frozen) | -- | -- | own check-clocks, clock_latency.tcl |
| super-low Vt cells | at most 25% | 0.0% | 0.0% | 0.0% | 0.9% (400 cells) | 0.0% | 0.0% | 0.0% | 0.0% | own check-slvt |
| signal routing | M1 to M7, M8 and M9 power only | met | met | met | met | met | met; new wiring on M2 to M4 only | met | met | sign-off routing |
| static IR drop per rail | at most 2% | VDD 1.03%, VSS 1.61% | VDD 1.03%, VSS 1.61% | VDD 1.03%, VSS 1.62% | VDD 1.49%, VSS 1.82%, SRAM estimates scaled to 1.25 GHz | VDD 1.57%, VSS 1.67%, with 58 mW of SRAM estimates | VDD 1.57%, VSS 1.67% | VDD 1.62%, VSS 1.60% | VDD 1.29%, VSS 1.95% | sign-off ir |
| staged line on W | within 5 cycles of its staging read while W is ready | held in every bench run | held | held | held in every bench run at 0.8 ns | held in every bench run | held in every bench run | held in every bench run | held in every bench run | RTL assertion in drain_path |
| batch outstanding count | decremented and tested for zero in one cycle | held in every bench run | held | held | held | held | held | held | held | RTL assertion zero_flag in commit_unit |
| sustained rate, workload run | at most 128 cycles per exchange | 127.99 | 127.99 | 127.99 | 127.99 at 0.8 ns | 127.99; 128.00 at a 30,000-cycle round trip | 127.99; 128.00 at 30,000 | 127.99 | 127.99 | bench, figure cycles_per_exchange |
| forwarded ring flits with `ring_out_ready` high | ring ECO: at least 0.99 a ring cycle | 0.5 by design | 0.5 by design | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | bench, figure ring_flits_per_cycle, sign-off goals |
| SRAM macros placed | 21, at least 8,467 um2 | 8,467.0 um2 | 8,467.0 um2 | 8,467.0 um2 | 8,467.0 um2 | 25, 9,403.3 um2 (at least 9,403) | 25, as the base | 8,467.0 um2 | 8,467.0 um2 | sign-off goals |
| outline | 2.5:1, long edge north, 52% at first synthesis, frozen at 27,300 to 27,306 um2 of die | die 27,303 um2, core 257.8 x 102.9 um (2.51:1), frozen in the settings; 52.0% at synthesis, 59.3% routed | unchanged, 59.4% routed | unchanged | the released outline, pins and M9 straps | the released outline, pins and M9 straps; 56.5% at first synthesis | the base's | die 259.956 x 92.07 um, 23,934 um2 (at most 24,000), 2.82:1, 59.7% at first synthesis, 68.0% routed; north pins as the frozen abstract's | the released outline, pins and M9 straps; 52.3% at first synthesis | floorplan, sign-off placement and goals |
| outline, pins, macros and cells of the start layout | unchanged by an ECO |  | unchanged, 224 cells of the old cones removed | unchanged against the late change, 141 removed | --; its abstract equals the frozen design's, supply pins included | --; its abstract equals the frozen design's, supply pins included | unchanged against the base: cells, placement, base layers, M5 to M9 and V4 to V9 (sign-off frozen, 0 changes) | --; north edge, pins and staging columns at their released distances from it (own north-edge check) | --; its abstract equals the frozen design's, supply pins included | sign-off frozen |
| ECO instances, added and resized | under 1.5% of the start layout's instances (644 and 647) |  | 426 added, 0 resized (0.99%) | 367 added, 0 resized (0.85%); both changes 793 against the frozen 43,155 (1.84%) | -- | -- | 0 added, 0 removed, 0 resized, 0 moved; 4 spare cells and one revision pair used | -- | -- | sign-off goals, eco_cells.rpt |
| equivalence | final netlist equal to the synthesis and the RTL | proved against the synthesis; against the RTL, 642 of 11,018 registers rest on random cycles in sign-off, the rest proved | the same, 642 of 11,037 registers on random cycles; both ECO proofs complete | the same, 642 of 11,105 registers on random cycles; both ECO proofs complete | placed netlist proved equal to the RTL; 642 of 11,105 registers on random cycles in sign-off, the rest proved | placed netlist proved equal to the RTL; 642 of 11,491 registers on random cycles in sign-off, the rest proved | netlist proved equal to the patched RTL and to its synthesis (make five-slot-metal-eco-equivalence); sign-off equiv and rtl pass | placed netlist proved equal to the RTL, the ring ECO's with the top renamed; 642 of 11,134 registers on random cycles in sign-off, the rest proved | placed netlist proved equal to the patched RTL, which is proved equal to the ring ECO's with the SRAM wrappers as boxes; 642 of 11,179 registers on random cycles in sign-off | sign-off equiv and rtl, make eco-equivalence, ring-eco-equivalence, equivalence |
| cells | planned size corrected to the first synthesis | 32,261 at synthesis, 43,155 placed | 32,347 synthesized, 43,357 placed | 32,554 synthesized, 43,583 placed | 32,662 synthesized, 43,117 placed | 34,196 synthesized, 46,169 placed | 34,136 at synthesis of the patched RTL; the base's cells | 32,554 synthesized, 43,461 placed | 32,730 synthesized, 43,980 placed | run records |
| DRC and LVS | no marker beyond a stock block's | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off drc, lvs |
| M4 to M7 widths, M1 to M3 tip spacing, whole die | none broken (design rule manual) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | own check-metal-rules |
| coverage | 90% of lines and branches | 99.84% and 99.47% | 99.84% and 99.48% | 99.85% and 99.66% | 99.85% and 99.66% | 99.85% and 99.68% | 99.85% and 99.68% | 99.85% and 99.66% | 99.85% and 99.66% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off mutants |
| scan | full scan, 17 chains | 16 x 673 or 674 and 230 flops | 16 x 674 or 675 and 230 flops | 16 x 674 or 675 and 298 flops | 16 x 674 or 675 and 298 flops | 16 x 698 or 699 (32 spare flops among them) and 298 flops | the base's chains | 16 x 676 or 677 (29 spare flops among them) and 298 flops | 16 x 678 or 679 (36 spare flops among them) and 298 flops | own scan checks and shift run |
| power, workload run, typical | none; low-power part at most 123.0 mW | 133.5 mW, of which SRAM 110.8 mW | 133.6 mW | 133.8 mW | 166.0 mW, of which SRAM 137.8 mW | 168.0 mW | 168.0 mW | 133.4 mW | 118.0 mW, 15.73 mW (11.8%) below the ring ECO | sign-off power |

## Known weaknesses

- The frozen design's SRAM clock pins lead the registers by 16.2 to 85.1 ps
  at SS and 9.6 to 47.9 ps at FF, around the planned 50 ps.
- Full batches at a 24,000-cycle round trip take 129.00 cycles per exchange,
  129.05 with R merged at random, since the rate holds only to about 23,726
  cycles. That bound rests on the commit's pace seen in the bench, which
  the block does not bound (specification, Shootdown round trip and batch
  slots). The derivative takes 128.00.
- The metal-only change leaves out spare_1_ao0, whose input A2 the router
  cannot reach.
- Three control mutants survive, none changing a result that the interface
  specifies (specification, Verification).
- The ring ECO's `clk_ring` skew at SS rose from 3.5 to 13.4 ps, and three
  hand mutants of its node survive (runs/ring_eco.rst).
- The two ECOs together exceed the 1.5% of one change (1.84%), each within
  its own budget (runs/ring_eco.rst).
- `make signoff` alone peaked at 39.1 GB of 47 GB at release 1.6
  (runs/release_1_6.rst), and four sign-off runs side by side ran out of
  memory.
- The copy control's comment counts the lead to the first rvalid, the
  interface (and the logic) to the first R beat.
- No release run (`signoff run --release`) was made of this state; the
  last is release 1.6's.
- Sign-off's DRC deck tests M4 to M7 widths only on short shapes, cannot
  fire its M1 to M3 tip rules on a line end, and reads a fifth of the die;
  `make check-metal-rules` stands in over the whole die. It counts and does
  not judge facing runs under 44 nm on adjacent M4 to M7 tracks (rule S.5),
  which the router has no rule for, and M2 and M3 tips on adjacent tracks
  under 31 nm corner to corner, which we read as the corner rule S.6 (met),
  not S.4. The compact has 3,212 and 254 (runs/metal_rules.rst).
- The low-power part's power goal cannot catch one gate held open, which
  the pulse count guards, and no register gate was added
  (runs/low_power.rst).

The later levels' records list theirs in full (runs/speed_grade.rst,
runs/five_slot_spares.rst, runs/compact.rst, runs/five_slot_metal_eco.rst).

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the sign-off's lock, design and bench checks on every level
(mutants and coverage on the frozen design), and on the five levels laid
out from synthesis the flow through global placement with the placed
netlist's proof and early sign-off, with the floorplan and scan checks and
their bad inputs on four of them. It also runs the metal rules check and
the metal-only splice on their bad inputs.

`make signoff` rebuilds the eight levels from a clean checkout in three
chains at 5 threads (`build/signoff_*.log`), the ECOs on their start
databases, each with its views (doc/integration.rst, Views). It runs the
whole sign-off and every own check and proof, and fails on any failure or
on a figure past its bar from runs/signoff.csv, which `make record`
rewrites. `make model` runs the
protocol models outside CI. Stages restart where their inputs changed in
content. From a clean clone of commit 3d0c8c7, `make signoff` passed on all
eight levels in 153 minutes, with 34,014 MiB of memory used at its peak and
22 GB of disk (runs/metal_rules.rst).

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Yosys,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The ECOs' cone matching and the metal-only mapping need `z3` on the path,
the metal-only stage Python's networkx, the gate proofs SymbiYosys with
Yices, and `make model` Debian's `rumur`.
