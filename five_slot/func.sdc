source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift is off, so the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_load 4 $axi_outputs

set remap_outputs [get_ports -filter "direction == output" remap_*]
set_load 4 $remap_outputs

set descriptor_outputs [get_ports -filter "direction == output" desc_*]
set_load 6 $descriptor_outputs

set shootdown_outputs [get_ports -filter "direction == output" inval_*]
set_load 10 $shootdown_outputs

set ring_outputs [get_ports -filter "direction == output" ring_*]
set_load 10 $ring_outputs

set scan_outputs [get_ports scan_out*]
set_load 10 $scan_outputs

# CORE CLOCK PORTS
set core_outside [at_mean_arrival clk_core]

# AXI manager and remap port, abutting the mesh stop
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core_outside -max 380 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 380 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

set remap_inputs [get_ports -filter "direction == input" remap_*]
set_input_delay {*}$core_outside -max 380 $remap_inputs
set_input_delay {*}$core_outside -min 0 $remap_inputs
set_output_delay {*}$core_outside -max 380 $remap_outputs
set_output_delay {*}$core_outside -min 0 $remap_outputs

# Descriptor port
set descriptor_inputs [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$core_outside -max 450 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 450 $descriptor_outputs
set_output_delay {*}$core_outside -min 0 $descriptor_outputs

# Shootdown port, the distributor is across the quadrant
set shootdown_inputs [get_ports -filter "direction == input" inval_*]
set_input_delay {*}$core_outside -max 550 $shootdown_inputs
set_input_delay {*}$core_outside -min 0 $shootdown_inputs
set_output_delay {*}$core_outside -max 550 $shootdown_outputs
set_output_delay {*}$core_outside -min 0 $shootdown_outputs

# Scan chains 0 to 15, which carry no data in this mode, held to the same
# 40% share of the core period that they have of the shift period
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# RING CLOCK PORTS
set ring_outside [at_mean_arrival clk_ring]

# Register ring, with the node number strap timed as a ring input
set ring_inputs [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chain 16
set ring_scan_inputs [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]
set_input_delay {*}$ring_outside -max 4000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# ASYNCHRONOUS INPUTS
# Both resets are asynchronous and enter two-stage synchronizers in both
# domains, so their paths are bounded to one core period and have no hold
# check. The input delay only gives the ports a clock for the timer.
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Every path between the two clocks ends in a synchronizer or in data held
# stable by the register handshake, so it is bounded to one core period
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
