include = "signoff/nce_slice.limits.toml"
design = "designs/nce_slice.json"

[files]
synth = "build/nce_slice/results/asap7/nce_slice/base/1_2_yosys.v"
odb = "build/nce_slice/results/asap7/nce_slice/base/6_final.odb"
gds = "build/nce_slice/results/asap7/nce_slice/base/6_final.gds"

# Power, and the drop from it, over the workload run's stretch at the full
# input rate, which the requirements call full load
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/nce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Every slice port is registered on both sides, and each side gets half the
# period less the uncertainty (specification, Slice port budgets)
[[timing.port]]
name = ["in_*", "size_*", "hdr_*", "pkt_*", "core_rst_n", "ctl_wake", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# every port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"
