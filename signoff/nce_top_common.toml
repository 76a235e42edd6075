# Sign-off settings of the top that every variant shares: the released top
# (nce_top.toml) and its functional ECOs. Each variant's file names its design,
# its files and what it keeps frozen.

[vars]
slice = "build/nce_slice/results/asap7/nce_slice/base"

# Power, and the drop from it, over the workload run's stretch at the full
# input rate, which the requirements call full load
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[timing]
# ring and core crossings, and the reset assertion paths, are bounded to one core period
max_delay_ns = 0.909

[[mode]]
name = "func"
sdc = ["constraints/nce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "nce_slice"
lef = "$slice/nce_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/nce_slice_slow.lib", typical = "$slice/nce_slice_typ.lib", fast = "$slice/nce_slice_fast.lib" }

# Scan ports in functional mode carry no at-speed data (the scan multiplexers
# are held off and the tester strobes scan_out in shift), so they keep only
# a 100 ps outside delay; chain 7 takes the ring's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# Ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring*settings_request", "u_config*settings_ack", "u_config*needs_settings", "u_config*status_request", "u_ring*status_ack"]
reason = "request, acknowledge and level bits of the settings and status handshakes, each into a two-stage nce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring*settings_transfer", "u_config*status_snapshot"]
reason = "held while their request is up; the core loads the transfer register on a rising synchronized request, and the ring copies the snapshot on a rising synchronized status request"

# Resets. Shift holds both at 1 by case analysis (the test protocol keeps
# them deasserted through shift), so only the functional mode has them.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizers u_core_reset_sync and u_ring_reset_sync"
