# nce_slice, flow constraints for functional and scan shift timing at once (ps, fF)

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Budgets count from the mean core clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Groups from the dealer
set group_inputs [get_ports {in_valid in_first in_data* in_format* in_gain* in_vmask* in_block*}]
set_input_delay {*}$core -max 300 $group_inputs
set_input_delay {*}$core -min 0 $group_inputs
set_output_delay {*}$core -max 300 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Size report to the rate loop
set_output_delay {*}$core -max 300 [get_ports size_*]
set_output_delay {*}$core -min 0 [get_ports size_*]

# Header queue
set_input_delay {*}$core -max 300 [get_ports hdr_ready]
set_input_delay {*}$core -min 0 [get_ports hdr_ready]
set_output_delay {*}$core -max 300 [get_ports {hdr_valid hdr_block* hdr_format* hdr_version* hdr_gain* hdr_bits*}]
set_output_delay {*}$core -min 0 [get_ports {hdr_valid hdr_block* hdr_format* hdr_version* hdr_gain* hdr_bits*}]

# Packet words
set_input_delay {*}$core -max 300 [get_ports pkt_ready]
set_input_delay {*}$core -min 0 [get_ports pkt_ready]
set_output_delay {*}$core -max 300 [get_ports {pkt_valid pkt_data* pkt_last}]
set_output_delay {*}$core -min 0 [get_ports {pkt_valid pkt_data* pkt_last}]

# Reset pipeline and wake
set_input_delay {*}$core -max 300 [get_ports {core_rst_n ctl_wake}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n ctl_wake}]

# Scan chains
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable and test mode are left free, so that repair sees the shift paths
# too. They are timed as core inputs, which is tighter than shift needs. Scan
# enable only changes in scan shift, where sign-off gives it 6 ns of the 10 ns
# period, so the flow bounds its fan-out tree to 5 ns instead.
set_input_delay {*}$core -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_max_delay 5000 -from [get_ports scan_en]
