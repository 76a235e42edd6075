# Top: spine logic and input buffer, with four nce_slice partitions

NCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NCE_SCRIPTS = $(NCE_ROOT)/flow/scripts
SLICE_RESULTS = $(NCE_ROOT)/build/nce_slice/results/asap7/nce_slice/base

export DESIGN_NAME = nce_top
export DESIGN_NICKNAME = nce_top
export PLATFORM = asap7

# nce_slice comes from its Liberty view alone, as a black box. Its RTL stays
# out, because the frontend would otherwise elaborate the slice's submodules.
export VERILOG_FILES = $(addprefix $(NCE_ROOT)/rtl/, \
  nce_top.sv \
  nce_ring.sv \
  nce_config.sv \
  nce_ingress.sv \
  nce_input_buffer.sv \
  nce_dealer.sv \
  nce_rate_loop.sv \
  nce_egress.sv \
  nce_sync.sv \
  nce_reset_sync.sv \
  nce_regfile_128x64.sv \
  nce_clock_gate.sv)
export SDC_FILE ?= $(NCE_ROOT)/constraints/nce_top_flow.sdc
export NCE_SDC_FILE = $(SDC_FILE)

# Register files and the slice abstract
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SLICE_RESULTS)/nce_slice.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_RESULTS)/nce_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_RESULTS)/nce_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_RESULTS)/nce_slice_fast.lib
export ASAP7_USE_VT = RVT LVT
# Typical, only for the abstract's typical view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_RESULTS)/nce_slice_typ.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export FLOORPLAN_NUMBERS ?= $(WORK_HOME)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(NCE_SCRIPTS)/outline.tcl
# The platform sets MAKE_TRACKS after this file, so ours needs override.
override export MAKE_TRACKS = $(NCE_SCRIPTS)/tracks.tcl
export POST_FLOORPLAN_TCL = $(NCE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NCE_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(NCE_SCRIPTS)/top_pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(NCE_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(NCE_SCRIPTS)/connect_supplies.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NCE_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk 7 ring_clk 1
export PRE_IO_PLACEMENT_TCL = $(NCE_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
# Port buffers go next to their pins before global placement
# (port_cells.tcl) and stay there until resizing
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(NCE_SCRIPTS)/port_cells.tcl
export PRE_RESIZE_TCL = $(NCE_SCRIPTS)/port_cells_release.tcl
export NCE_RING_CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_L
# Repair keeps 30% of the slew limit in hand. Routed wires of the dealer,
# egress and south-edge input nets read up to 1.4 times their global-route
# estimate, and 65 pins broke the 0.32 ns limit at SS (r24).
export SLEW_MARGIN = 30

# Clock tree: our trunk from the port to the slice pins and the spine's
# leaf groups, the tree builder below the leaf gates and on ring_clk, and
# the spine's groups balanced against the slices' pins plus the slices' own
# mean insertion before timing repair
export PRE_CTS_TCL = $(NCE_SCRIPTS)/top_clock_trunk.tcl
# Buffer trees on control ports that repair leaves alone (test_mode)
export NCE_CONTROL_FANOUT = 16
export NCE_CONTROL_LEAF_BUFFER = BUFx4_ASAP7_75t_R
export NCE_CONTROL_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export NCE_CONTROL_REACH_UM = 50
export NCE_CONTROL_SPAN_UM = 40
# Leaf clusters of at most 12 sinks within 20 um, since the stock 50 um
# leaves under the rate loop's gates reached 97 ps of slew at typical (run r17)
# No dummy loads: r26's worst clock pin at TT (103 ps) sat on a leaf that the
# tree builder had loaded with a dummy INVx8, and the top held 262 of them
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -dont_use_dummy_load
export NCE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# Trunk groups of four leaf gates: groups of eight spread over 75 um of the
# spine, whose far heads saw 77 ps more wire delay when routed than the
# balancing step's estimate (r27); with four the routed port registers lie
# within 34.2 ps of their mean at SS against 45.5 (r28 trial)
export NCE_TRUNK_FANOUT = 4
export NCE_TOP_DELAY_BUFFERS ?= 4
export NCE_TOP_DELAY_CELL = BUFx2_ASAP7_75t_L
export NCE_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export NCE_BALANCE_STEP_PS = 20
export NCE_BALANCE_EXTRA_PINS = */u_macro/wclk
export NCE_BALANCE_BLOCK_PINS = u_slice*/core_clk
# Mean insertion of the routed slice from its clock pin, midway between the
# early and late arrivals at SS: the released slice's sinks lie 270 to 312 ps
# after a 30 ps edge at the pin (run r36)
export NCE_SLICE_INSERTION_PS = 291
# The balancing step's placement estimate reads the top's sinks early: with
# a target of the pins plus 291 ps (504.6 ps over pins at 213.7 ps), global
# route read the top's sinks at 556.5 ps on average over pins at 224.7 ps,
# 41 ps later than aimed and so 41 ps past the middle of the slices' sinks
# (run r36, first top)
export NCE_BALANCE_ESTIMATE_GAP_PS = 41
# The balancing step aims at the slice pins plus this, in its own estimate.
# It is expanded once: as a recursive variable, exported with a $(shell)
# in it, it made the flow's make crash (SIGSEGV) on the top's synthesis
# when called from this project's make
export NCE_BALANCE_BLOCK_INSERTION_PS := $(shell expr $(NCE_SLICE_INSERTION_PS) - $(NCE_BALANCE_ESTIMATE_GAP_PS))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NCE_SCRIPTS)/clock_balance.tcl
export NCE_LEAF_BUFFERS_TO_SINKS = 1
export NCE_LEAF_SPLIT_UM = 30
# Extraction read hold up to 26 ps worse than the global-route estimate
# where leaf clock nets had wandered (r17), so repair keeps 15 ps
export HOLD_SLACK_MARGIN = 15
# Setup repair aims 30 ps above zero (after the tree and at global route,
# and in the floorplan step's sizing).
# Sign-off of r34 read the s_axis_tvalid paths into the ingress beat clock
# gates 15 to 23 ps worse than the global-route estimate after repair (beat
# gate 7: +2.1 ps estimated, -12.6 ps signed off), and the other ingress
# endpoints within 30 ps of zero at sign-off up to 27 ps worse; repair with
# no margin had stopped at +2.1 ps. Repair at global route with this margin
# on r34's database reached +29.4 ps with 6 buffers and 13 resized cells
export SETUP_SLACK_MARGIN = 30

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(NCE_SCRIPTS)/clock_layers.tcl
export OR_SEED = 7

# Hold of the last register inputs after global route, by buffers at the pin,
# with more margin than repair since extraction reads worse than the estimate
export POST_GLOBAL_ROUTE_TCL = $(NCE_SCRIPTS)/hold_fix.tcl
export NCE_HOLD_PIN_MARGIN_PS = 25
export NCE_HOLD_PIN_BLOCK_MARGIN_PS = 35
export NCE_HOLD_STEP_PS = 10
export NCE_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# Route ECOs after the fill step (route_eco.tcl): hold on extracted
# parasitics (hold_eco.tcl), whose buffers and steps are those of hold_fix.tcl.
# The flow's extraction read hold within 0.2 ps of sign-off's (r20), so a
# small margin serves; any input under it costs a full detailed route.
export NCE_ECO_HOLD_MARGIN_PS = 3
# Slice inputs keep 8 ps: flat timing read scan_in[16] into u_slice1's first
# chain flop at -2 ps where the top's view of the slice passed it (r24)
export NCE_ECO_HOLD_BLOCK_MARGIN_PS = 8
# Setup by threshold-flavour swaps, after the hold ECO (setup_swap.tcl),
# with the same small margin; the final report applies them
export NCE_ECO_SETUP_MARGIN_PS = 3
# Hold at input ports by RVT swaps in the same session, on budgets counted
# again from the register nearest the mean on extracted parasitics; sign-off
# read the worst such input 9.2 ps worse than that (r29)
export NCE_ECO_PORT_HOLD_MARGIN_PS = 12
# Slew on extracted parasitics in the same session: detailed route took some
# long spine nets on M3 at 2.7 times their length (r26), so every pin within
# 20 ps of the library's 320 ps limit gets a buffer halfway to its driver
export NCE_SLEW_LIMIT_PS = 320
# Blocks whose views carry the same input limit, so that their pins are
# repaired like a cell's; the register files keep their own
export NCE_SLEW_BLOCKS = nce_slice
export NCE_ECO_SLEW_MARGIN_PS = 20
export NCE_ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R
# Register clock pins over 62 ps at SS (the sign-off limit is 60 ps at TT,
# which reads about 4% under SS on these leaves) get a buffer halfway to
# their leaf driver; the routed trial of r28 left three dealer pins at 86 to
# 105 ps at TT on leaf nets that detailed route took round the spine
export NCE_ECO_CLOCK_SLEW_PS = 62
export NCE_ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# Flat core_clk skew in the same session (clock_skew_eco.tcl): the top's
# sinks go into the window between the slices' latest sink less the 100 ps
# limit, with 15 ps kept, and that latest sink. The slices' sinks lie 272 to
# 315 ps after their clock pin at SS (flat timing of r29 on the slice of
# r28). Early leaf drivers get delay buffers; late groups lose balancing
# buffers ahead of their clock gate, measured one by one on the design.
export NCE_FLAT_SKEW_LIMIT_PS = 100
export NCE_ECO_SKEW_MARGIN_PS = 15
# Hold kept, beyond the loss that the step reckons, at the sinks that it
# delays and at the outside ends of paths that moved registers launch. With
# 8 ps, r37's first ECO reckoned at least 8 ps after one buffer at
# u_egress/gen_pair[1].head_q[135]/SI, which the skid gate's move had cut
# by 21.9 ps at FF, and sign-off read 4.4 ps there
export NCE_ECO_SKEW_HOLD_MARGIN_PS = 15
export NCE_ECO_SLICE_SINK_MIN_PS = 272
export NCE_ECO_SLICE_SINK_MAX_PS = 315
# Sign-off's port skew: the registers on the func mode's port paths within
# 5% of the 909 ps period (45.45 ps) of their mean arrival at every corner.
# On r36's routed top the flow's extraction read each port register's
# distance from the mean within 2.6 ps earlier and 3.7 ps later than
# sign-off did, so the step keeps 8 ps. Scan and test ports are constant in
# the func mode and clocks are no port paths.
export NCE_PORT_SKEW_LIMIT_PS = 45
export NCE_ECO_PORT_SKEW_MARGIN_PS = 8
export NCE_ECO_PORT_SKEW_SKIP = core_clk ring_clk scan_in* scan_out* scan_en test_mode
# A gate that loses its balancing buffer takes the slower edge of the net
# above on its clock pin, which raises its setup time, and its enable is
# routed again: run r37's first ECO took the ingress beat 0 gate's buffer
# out and its enable's setup fell by 46.4 ps for a 35.8 ps earlier clock
# (setup time +4.9 ps, arrival +5.7 ps), to -6.2 ps. Kept beyond the gain:
export NCE_ECO_GATE_SETUP_ALLOWANCE_PS = 12
# Port cells further than this from their pins go back beside them in the
# route ECO (port_cells_eco.tcl): the limit is 10 um, and legalization
# beside a pin on the die edge lands within a few sites of it
export NCE_ECO_PORT_CELL_UM = 8
export POST_DENSITY_FILL_TCL = $(NCE_SCRIPTS)/route_eco.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(NCE_SCRIPTS)/top_final_report.tcl
# Slew swaps after the setup swaps (slew_swap.tcl): every pin within 10 ps
# of the slew limit at SS has its driver swapped to LVT (r31: an output
# port's buffer at 361 ps after the route ECO, 294 ps as LVT)
export NCE_FINAL_SLEW_MARGIN_PS = 10
