# Encoder slice, the hardened partition placed four times in nce_top

NCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NCE_SCRIPTS = $(NCE_ROOT)/flow/scripts

export DESIGN_NAME = nce_slice
export DESIGN_NICKNAME = nce_slice
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(NCE_ROOT)/rtl/, \
  nce_coding_pkg.sv \
  nce_slice.sv \
  nce_scaler.sv \
  nce_sizer.sv \
  nce_staging.sv \
  nce_coder.sv \
  nce_packer.sv \
  nce_packet_buffer.sv \
  nce_regfile_128x64.sv \
  nce_regfile_64x64.sv \
  nce_clock_gate.sv)
export SDC_FILE ?= $(NCE_ROOT)/constraints/nce_slice_flow.sdc
export NCE_SDC_FILE = $(SDC_FILE)

# Register files
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical, only for the abstract's typical view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT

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
export MACRO_PLACEMENT_TCL = $(NCE_SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(NCE_SCRIPTS)/slice_pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(NCE_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(NCE_SCRIPTS)/connect_supplies.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NCE_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk 8
export PRE_IO_PLACEMENT_TCL = $(NCE_SCRIPTS)/slice_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.62

# Clock tree: a trunk from the root gate to the leaf gates, the tree builder
# below the leaf gates only, and the groups balanced before timing repair
export PRE_CTS_TCL = $(NCE_SCRIPTS)/slice_clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L
export NCE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export NCE_TRUNK_FANOUT = 8
export NCE_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export NCE_BALANCE_STEP_PS = 20
export NCE_BALANCE_EXTRA_PINS = */u_macro/wclk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NCE_SCRIPTS)/clock_balance.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export OR_SEED = 7

# Final report
export PRE_FINAL_REPORT_TCL = $(NCE_SCRIPTS)/final_names.tcl
