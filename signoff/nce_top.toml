include = ["signoff/nce_top.limits.toml", "signoff/nce_top_bumps.toml", "signoff/nce_top_common.toml"]
design = "design.json"

[files]
synth = "build/nce_top/results/asap7/nce_top/base/1_2_yosys.v"
odb = "build/nce_top/results/asap7/nce_top/base/6_final.odb"
gds = "build/nce_top/results/asap7/nce_top/base/6_final.gds"


# Slice root clocks in the idle run's quiet stretch, counted inside the
# design, where the main bench may not look
[[extra_bench]]
top = "nce_idle_clock_tb"
files = ["tb/*.sv", "tests/idle_clock/*.sv"]
plusargs = ["+test=idle"]
