# nce_top, flow constraints for functional and scan shift timing at once (ps, fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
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

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core -max 410 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 365 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest}]
set_output_delay {*}$core -max 365 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 410 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# Configuration ring
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# Scan chains, chain 7 on ring_clk and the rest on core_clk. In functional
# mode and at capture they carry no at-speed data: scan_in reaches only the
# scan multiplexers, which scan_en holds off, and the tester strobes scan_out
# in shift. They keep 100 ps of outside delay so that they stay constrained,
# and the shift mode times them at 100 MHz.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain == 7} continue
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Scan enable is left free, so that repair sees the shift paths too. It only
# changes in scan shift, where sign-off gives it 6 ns of the 10 ns period, so
# the flow bounds its fan-out tree to 5 ns instead of the core period.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]

# Test mode is held at 0 as in the functional mode. It only bypasses the
# reset synchronizers and opens the clock gates, and sign-off times it in
# shift mode.
set_case_analysis 0 [get_ports test_mode]

# Bound both resets to one core period and drop their hold checks. They assert
# asynchronously and are released through two-stage synchronizers. Test mode
# bypasses the synchronizers, but the tester holds both resets high through
# scan shift, so no removal check is due there either.
set_max_delay -ignore_clock_latency 909 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bound every path between the clocks to one core period, with no hold check.
# The clocks are asynchronous, and each such path ends on a synchronizer or on
# a register that a synchronized handshake loads.
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
