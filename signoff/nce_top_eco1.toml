# Release 1.1 of the top: the framing-error count (doc/specification.rst,
# Status), as a functional ECO on the routed top of release 1.0. The design
# and bench are the patched copy that `make eco-src` writes (the released RTL
# and bench with eco/eco1_framing_errors.patch), and the equivalence
# reference is that copy's top synthesized with the released settings.
include = ["signoff/nce_top.limits.toml", "signoff/nce_top_bumps.toml", "signoff/nce_top_common.toml"]
name = "nce_top-eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/nce_top/results/asap7/nce_top/eco1/1_2_yosys.v"
odb = "build/nce_top/results/asap7/nce_top/eco1/6_final.odb"
gds = "build/nce_top/results/asap7/nce_top/eco1/6_final.gds"

# The routed top of release 1.0 stays as it was, but for what the change
# needs: 24 registers added (8 count bits in the ingress on its status gate's
# clock, 8 snapshot bits in u_config on the snapshot gate's clock, 8 status
# copy bits in u_ring on its status gate's clock), which join their gates'
# leaf clock nets, and the ring's capture logic of shift_q[56] to
# shift_q[63], removed since the new status bits replace the zeros it shifted in.
# A bit's name is matched from its index on.
[frozen]
start = "build/nce_top/results/asap7/nce_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ingress/framing_errors*",
  "u_config/status_snapshot*56]*", "u_config/status_snapshot*57]*", "u_config/status_snapshot*58]*", "u_config/status_snapshot*59]*",
  "u_config/status_snapshot*60]*", "u_config/status_snapshot*61]*", "u_config/status_snapshot*62]*", "u_config/status_snapshot*63]*",
  "u_ring/status_q*56]*", "u_ring/status_q*57]*", "u_ring/status_q*58]*", "u_ring/status_q*59]*",
  "u_ring/status_q*60]*", "u_ring/status_q*61]*", "u_ring/status_q*62]*", "u_ring/status_q*63]*",
  "u_ring/_1308_", "u_ring/_1309_", "u_ring/_1310_", "u_ring/_1311_", "u_ring/_1312_",
  "u_ring/_1313_", "u_ring/_1314_", "u_ring/_1315_", "u_ring/_1316_", "u_ring/_1317_",
]
reason = "the 24 added registers are new sinks of the clock tree; the ten u_ring cells formed the constant capture of shift_q[56] to shift_q[63], dead once those bits capture the new status bits"

# The ECO's own targets, bounded before the run from the cone sizes of the
# plan (flow/eco1/cones.py): 101 logic cells in the cones of the 32 new and
# changed registers' inputs, plus the 24 registers
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 125

# The nets on the new cells' pins (125 outputs, 38 leaf nets, 8 rewired
# register inputs) and those of the up to two cells that abut each new
# cell, at most five signal nets a cell: 125 + 38 + 8 + 125 x 2 x 5 = 1,421
[[goal]]
figure = "nets_rerouted"
max = 1500

# Slice root clocks in the idle run's quiet stretch, counted inside the
# design, where the main bench may not look
[[extra_bench]]
top = "nce_idle_clock_tb"
files = ["build/eco1/src/tb/*.sv", "build/eco1/src/tests/idle_clock/*.sv"]
plusargs = ["+test=idle"]
