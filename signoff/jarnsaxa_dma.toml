include = ["signoff/jarnsaxa_dma.limits.toml", "signoff/jarnsaxa_dma.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock",
         "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_wstrb"]
reason = "every burst is 16 beats of 64 bytes, incrementing and unlocked, with all write strobes set"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
reason = "both resets are asynchronous inputs, synchronized in two stages in each clock domain"

# PORTS WITHOUT A BUDGET OF THE SPECIFICATION
# Clocks and resets get the same driver as the other ports. In functional
# mode the scan ports are held to 40% of the core period, and in shift mode
# the functional ports to the tightest functional budget, so that every
# port is timed in both modes.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
