# nce_top, scan shift at 100 MHz (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and bypasses the reset synchronizers during shift.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets deasserted through shift and pulses them only
# with the shift clock stopped (specification, test protocol). With the
# synchronizers bypassed, a reset edge during shift would have no removal
# margin against the port clock.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at 4 ns from the tester, on the clock of the logic behind it
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Core ports
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest}]
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain == 7} continue
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports and chain 7
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture scan_in[7]}]
set ring_outputs [get_ports {ring_out scan_out[7]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan enable and test mode, held above
set_input_delay {*}$core -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Bound every path between the clocks to one core period, with no hold check,
# as in functional mode. The clocks stay asynchronous in shift, and no chain
# crosses between them.
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
