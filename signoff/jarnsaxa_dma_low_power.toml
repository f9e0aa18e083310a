include = ["signoff/jarnsaxa_dma_low_power.limits.toml", "signoff/jarnsaxa_dma.sources.toml"]
name = "jarnsaxa_dma_low_power"
design = "low_power/design.json"

[files]
synth = "build/low_power/results/synth.v"
def = "build/low_power/results/final.def"
gds = "build/low_power/results/final.gds"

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

[[allow]]
what = "unread_input"
names = ["desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]",
         "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]",
         "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]",
         "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]",
         "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]",
         "desc_data[127]"]
reason = "descriptor bits 97 to 127 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rid[1]", "m_axi_rid[2]", "m_axi_rid[3]", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]"]
reason = "reads are issued with IDs 0 and 1 and writes with IDs 2 and 3, so bit 0 alone tells which page a response belongs to"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_register_interface.u_ring_node.crossing_request",
        "u_register_interface.u_control_registers.crossing_acknowledge"]
reason = "the register request and its acknowledgment are the two levels of a four-phase handshake, each brought across by a two-stage bit synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_interface.u_ring_node.crossing_write",
        "u_register_interface.u_ring_node.crossing_address",
        "u_register_interface.u_ring_node.crossing_write_data"]
reason = "the ring node loads the access before it raises the request and changes it only after the request has fallen, and the core side captures it only in its idle state when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_interface.u_control_registers.crossing_read_data",
        "u_register_interface.u_control_registers.crossing_error"]
reason = "the core side sets the result in the cycle that it raises the acknowledgment and holds it until the next request, and the ring node takes it only when its synchronized acknowledgment is seen"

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

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/jarnsaxa_dma_low_power/jarnsaxa_dma_low_power.lef"
built = "build/low_power/views/jarnsaxa_dma_low_power.lef"

[[rebuilt]]
committed = "views/jarnsaxa_dma_low_power/jarnsaxa_dma_low_power_*.lib"
built = "build/low_power/views/jarnsaxa_dma_low_power_*.lib"
