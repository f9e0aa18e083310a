include = "signoff/jarnsaxa_dma.limits.toml"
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
