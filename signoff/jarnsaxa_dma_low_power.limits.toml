# Jarnsaxa-DMA at lower power, the released function dropped in on the released outline: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signal routing M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64 = 2.0      # staging macro, estimate
macro_mw.fakeram_256x128 = 4.0      # descriptor macro, estimate
macro_mw.fakeregfile_128x64 = 3.0   # scoreboard macro, estimate

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs: one core period

# Functional mode: core clock 1.0 GHz, ring clock 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "remap_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "inval_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports in shift mode: 40% of the 10 ns shift period outside the block
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate: one page exchange per 128 core cycles in the workload run
[[goal]]
figure = "bench_cycles_per_exchange"
max = 128.0

# Ring node: one forwarded flit per ring cycle with ring_out_ready high
[[goal]]
figure = "bench_ring_flits_per_cycle"
min = 0.99

# All 21 SRAM macros placed: 18 x 361.152 + 1404.48 + 2 x 280.896 um2
[[goal]]
figure = "macro_area_um2"
min = 8467.0

# Released outline: die 259.956 x 105.030 um, so that the part drops in
[[goal]]
figure = "die_area_um2"
min = 27300.0
max = 27306.0

# Workload power at the typical corner, SRAM estimates included: 7.8% below
# the ring ECO's 133.45 mW
[[goal]]
figure = "power_mw"
max = 123.0
