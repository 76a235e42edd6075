# Scheelite-NCE build: reference model, test cases and the implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
PYTHON ?= python3

# The platform sets its own DONT_USE_CELLS, so ours goes on the command line.
# Flops then map to DFFHQNx*, which the flow swaps for SDFHx*.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BUILD := $(CURDIR)/build
SLICE_RESULTS := $(BUILD)/nce_slice/results/asap7/nce_slice/base
SLICE_STAT := $(BUILD)/nce_slice/reports/asap7/nce_slice/base/synth_stat.txt
TOP_RESULTS := $(BUILD)/nce_top/results/asap7/nce_top/base

# Stage of the slice that the top's abstract is written from
SLICE_ABSTRACT_SOURCE ?= 6_final

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: FORCE all ci pictures four-state scan-shift vt-share gated-flops model-test cases floorplan place slice-global-place \
  slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-abstract \
  top-synth top-floorplan top-place top-cts top-grt top-route stamps top-final release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 port-transitions port-cells cell-count \
  signoff flat-timing power-ratio regfile-enables top-abstract handoff bump-sources slice-routed-picture top-routed-picture clean-slice clean-top

all: place

# Checks of every landing, the test command of the README
ci:
	bash checks/ci.sh

# Four-state simulation of the reset in Icarus
four-state:
	bash tests/four_state/run.sh

# Scan shift through every chain of both levels, the top with its slices'
# netlists
SCAN_SHIFT_STAGE ?= 3_place

scan-shift:
	bash checks/scan_shift.sh nce_slice $(SLICE_RESULTS)/$(SCAN_SHIFT_STAGE).odb
	bash checks/scan_shift.sh nce_top $(TOP_RESULTS)/$(SCAN_SHIFT_STAGE).odb $(SLICE_RESULTS)/$(SCAN_SHIFT_STAGE).odb

# SLVT share of both levels, at placement unless a stage is given
CHECK_STAGE ?= 3_place

vt-share:
	openroad -python -exit -no_splash checks/vt_share.py $(SLICE_RESULTS)/$(CHECK_STAGE).odb $(TOP_RESULTS)/$(CHECK_STAGE).odb

# Flops behind leaf clock gates at both levels, both run before the verdict
gated-flops:
	status=0; \
	openroad -python -exit -no_splash checks/gated_flops.py nce_slice $(SLICE_RESULTS)/$(CHECK_STAGE).odb || status=1; \
	openroad -python -exit -no_splash checks/gated_flops.py nce_top $(TOP_RESULTS)/$(CHECK_STAGE).odb || status=1; \
	exit $$status

# Flat timing, insertion and skew over both routed levels
flat-timing:
	bash checks/flat_timing.sh

# Standard-cell power at idle and quarter load against full load, and the
# register-file enables, from netlist runs of the bench on both routed levels
power-ratio:
	bash checks/power_ratio.sh

regfile-enables:
	python3 checks/regfile_enables.py

# Every level from a clean checkout to GDS, then signoff on both and the
# project's own target scripts
signoff:
	bash checks/signoff.sh

# Top abstract, written as the slice's: one corner a session, from a copy of
# its SDC without the driving cells of the two clock ports
TOP_VIEWS := $(TOP_RESULTS)/nce_top.lef $(TOP_RESULTS)/nce_top_slow.lib \
  $(TOP_RESULTS)/nce_top_typ.lib $(TOP_RESULTS)/nce_top_fast.lib $(TOP_RESULTS)/6_views.sdc
top_clock_drive := ^set_driving_cell .*\[get_ports {\(core_clk\|ring_clk\)}\]$$

$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.odb
	test $$(grep -c '$(top_clock_drive)' $(TOP_RESULTS)/6_final.sdc) -eq 2
	grep -v '$(top_clock_drive)' $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_views.sdc
	ln -sf 6_final.odb $(TOP_RESULTS)/6_views.odb
	ln -sf 6_final.spef $(TOP_RESULTS)/6_views.spef
	$(call orfs,nce_top) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_views
	$(call orfs,nce_top) do-generate_abstract CORNERS=typ ABSTRACT_SOURCE=6_views
	$(call orfs,nce_top) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=6_views

top-abstract: $(TOP_VIEWS)

# Hand-off views of both levels for chip integration, from the routed
# databases, their abstracts and the sign-off runs' parasitics. The folder
# appears only when every view is written and read back. The supply pins go
# on the slice's M6 straps and on the top's M8 and M9 meshes under the bumps.
# HANDOFF moves the folder, and HANDOFF_CONSTRAINTS and HANDOFF_SIGNOFF take
# the SDCs and the sign-off runs from elsewhere, for a trial.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CONSTRAINTS ?= $(CURDIR)/constraints

handoff: HANDOFF ?= $(BUILD)/handoff
handoff: HANDOFF_RELEASE = 1.4

handoff_level = HANDOFF_RUN=$(HANDOFF_SIGNOFF)/$(4) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
  HANDOFF_INPUTS="results/asap7/nce_slice/base/=$(SLICE_RESULTS) \
  results/asap7/nce_top/base/=$(TOP_RESULTS) \
  constraints/=$(HANDOFF_CONSTRAINTS)" FLOW_HOME=$(FLOW_HOME) \
  bash flow/handoff/level.sh $(1) $(2) $(HANDOFF).partial $(3)

handoff:
	rm -rf $(HANDOFF).partial
	$(call handoff_level,nce_slice,$(SLICE_RESULTS),M6,nce_slice)
	$(call handoff_level,nce_top,$(TOP_RESULTS),M8 M9,nce_top)
	$(PYTHON) flow/handoff/notes.py $(HANDOFF).partial "$(HANDOFF_RELEASE)" \
	  $(HANDOFF_SIGNOFF)/nce_slice $(HANDOFF_SIGNOFF)/nce_top
	$(PYTHON) flow/handoff/ir_report.py $(HANDOFF).partial signoff/nce_slice.toml $(HANDOFF_SIGNOFF)/nce_slice \
	  signoff/nce_top.toml $(HANDOFF_SIGNOFF)/nce_top
	rm -rf $(HANDOFF)
	mv $(HANDOFF).partial $(HANDOFF)

# Stage reuse by content: unchanged committed files get back the dates that
# the last build saw, and a changed file removes the results of the stage
# that reads it and of every later one
stamps:
	$(PYTHON) flow/stamps.py $(BUILD)

# Reference model and test cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/generate_cases.py

# Outlines: the slice from its synthesis, the top from the slice abstract.
# The flow does not track the numbers, so a new outline removes the old
# floorplan to have it redone.
$(BUILD)/nce_slice/floorplan.tcl: $(SLICE_STAT) flow/floorplan.py
	$(PYTHON) flow/floorplan.py slice $(SLICE_STAT) $@
	rm -f $(SLICE_RESULTS)/2_1_floorplan.odb

# The spine's cut estimate gave 46.44 um, whose first global route (r14)
# overflowed between the register-file columns, so the spine is widened as the
# floorplan plan allows.
SPINE_WIDTH ?= 60

# The outline is written afresh each time and replaces the old one only when
# its numbers change, so that a new Makefile or slice view alone does not
# restart the top from its floorplan.
$(BUILD)/nce_top/floorplan.tcl: FORCE
	mkdir -p $(dir $@)
	$(PYTHON) flow/floorplan.py top $(SLICE_RESULTS)/nce_slice.lef $@.new $(if $(SPINE_WIDTH),--spine-width $(SPINE_WIDTH))
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(TOP_RESULTS)/2_1_floorplan.odb; fi

FORCE:

floorplan: $(BUILD)/nce_slice/floorplan.tcl

$(SLICE_STAT):
	$(call orfs,nce_slice) synth

# Slice
slice-synth:
	$(call orfs,nce_slice) synth

slice-floorplan: slice-synth $(BUILD)/nce_slice/floorplan.tcl
	$(call orfs,nce_slice) floorplan

slice-global-place: slice-floorplan
	$(call orfs,nce_slice) 3_3_place_gp

slice-place: slice-floorplan
	$(call orfs,nce_slice) place

slice-cts: slice-place
	$(call orfs,nce_slice) cts

slice-route: slice-cts
	$(call orfs,nce_slice) route

slice-final: slice-route
	$(call orfs,nce_slice) finish

$(SLICE_RESULTS)/3_place.odb:
	$(MAKE) slice-place

$(SLICE_RESULTS)/4_cts.odb:
	$(MAKE) slice-cts

$(SLICE_RESULTS)/5_route.odb:
	$(MAKE) slice-route

$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) slice-final

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) top-final

# Slice abstract: one corner a session, since with both loaded the fast view
# gets the slow clock-to-output. The routed slice's views come from a copy of
# its SDC without the clock port's driving cell, which would otherwise add
# its delay to every arc that the top reads. Each view's input pins get the
# kit's 320 ps transition limit, which the top's repair and sign-off then
# hold on the wires into the slices.
SLICE_VIEWS := $(SLICE_RESULTS)/nce_slice.lef $(SLICE_RESULTS)/nce_slice_slow.lib \
  $(SLICE_RESULTS)/nce_slice_typ.lib $(SLICE_RESULTS)/nce_slice_fast.lib
VIEW_STEM := $(if $(filter 6_final,$(SLICE_ABSTRACT_SOURCE)),6_views,$(SLICE_ABSTRACT_SOURCE))
clock_drive := ^set_driving_cell .*\[get_ports {core_clk}\]$$
SLICE_INPUT_SLEW_PS := 320

$(SLICE_VIEWS) &: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).odb flow/view_limits.py
ifeq ($(VIEW_STEM),6_views)
	test $$(grep -c '$(clock_drive)' $(SLICE_RESULTS)/6_final.sdc) -eq 1
	grep -v '$(clock_drive)' $(SLICE_RESULTS)/6_final.sdc > $(SLICE_RESULTS)/6_views.sdc
	ln -sf 6_final.odb $(SLICE_RESULTS)/6_views.odb
	ln -sf 6_final.spef $(SLICE_RESULTS)/6_views.spef
endif
	$(call orfs,nce_slice) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=$(VIEW_STEM)
	$(call orfs,nce_slice) do-generate_abstract CORNERS=typ ABSTRACT_SOURCE=$(VIEW_STEM)
	$(call orfs,nce_slice) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=$(VIEW_STEM)
	$(PYTHON) flow/view_limits.py $(SLICE_INPUT_SLEW_PS) $(SLICE_RESULTS)/nce_slice_slow.lib \
	  $(SLICE_RESULTS)/nce_slice_typ.lib $(SLICE_RESULTS)/nce_slice_fast.lib

slice-abstract: $(SLICE_VIEWS)

# Top, with the slice as a hardened block
top-synth: $(SLICE_VIEWS)
	$(call orfs,nce_top) synth

top-floorplan: top-synth $(BUILD)/nce_top/floorplan.tcl
	$(call orfs,nce_top) floorplan

top-place: top-floorplan
	$(call orfs,nce_top) place

top-cts: top-place
	$(call orfs,nce_top) cts

top-grt: top-cts
	$(call orfs,nce_top) grt

top-route: top-grt
	$(call orfs,nce_top) route

top-final: top-route
	$(call orfs,nce_top) finish

# Output transitions of the top at SS under 10 fF, in its hand-off view and
# at the ports of the routed top with their wires, both run before the verdict
port-transitions:
	status=0; \
	$(PYTHON) checks/port_transitions.py $(BUILD)/handoff/nce_top/nce_top_SS.lib || status=1; \
	PORT_DATABASE=$(TOP_RESULTS)/6_final.odb PORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PORT_SDC=constraints/nce_top_func.sdc PORT_SLICE_LIB=$(SLICE_RESULTS)/nce_slice_slow.lib FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit checks/port_transitions.tcl || status=1; \
	exit $$status

# Port buffers next to their pins on the routed top
port-cells:
	openroad -python -exit -no_splash checks/port_cells.py $(TOP_RESULTS)/6_final.odb

# Standard cells of the top by unit, at synthesis and after route
cell-count:
	openroad -python -exit -no_splash flow/cell_count.py $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/6_final.odb

# Earlier releases, each rebuilt from its own commit in a clone under
# build/: its make signoff, then its make handoff
RELEASE_COMMIT_1.0 := 82f4aaa
RELEASE_COMMIT_1.1 := 86de4b9
RELEASE_COMMIT_1.2 := 9610586
RELEASE_COMMIT_1.3 := 1fdf45c
RELEASE_COMMIT_1.4 := 94cabf4

release-1.0 release-1.1 release-1.2 release-1.3 release-1.4: release-%:
	rm -rf $(BUILD)/release-$*
	git clone -q --no-checkout $(CURDIR) $(BUILD)/release-$*
	git -C $(BUILD)/release-$* checkout -q $(RELEASE_COMMIT_$*)
	$(MAKE) -C $(BUILD)/release-$* signoff
	$(MAKE) -C $(BUILD)/release-$* handoff

# Supply feed points under the top's bumps, for signoff's drop analysis
bump-sources: top-floorplan
	openroad -python -exit -no_splash flow/bump_sources.py $(TOP_RESULTS)/2_floorplan.odb signoff/nce_top_bumps.toml

# Both levels through placement, the top on an abstract of the placed slice
place: slice-place
	$(MAKE) top-place SLICE_ABSTRACT_SOURCE=3_place

clean-slice:
	rm -rf $(BUILD)/nce_slice

clean-top:
	rm -rf $(BUILD)/nce_top

# Layout pictures of the placed levels, committed with the run records
PICTURES := runs/img
picture = \
  PICTURE_ODB=$(1) PICTURE_DEF=$(BUILD)/picture/$(2).def openroad -no_splash -exit flow/scripts/write_def.tcl && \
  klayout -zz -rd source=$(BUILD)/picture/$(2).def -rd picture=$(PICTURES)/$(2).png -rd size=$(3) -rd lefs="$(4)" -r flow/layout_picture.py

pictures:
	mkdir -p $(BUILD)/picture $(PICTURES)
	$(call picture,$(SLICE_RESULTS)/3_place.odb,nce_slice_place,700,)
	$(call picture,$(TOP_RESULTS)/3_place.odb,nce_top_place,700,$(SLICE_RESULTS)/nce_slice.lef)

slice-routed-picture:
	mkdir -p $(BUILD)/picture $(PICTURES)
	$(call picture,$(SLICE_RESULTS)/6_final.odb,nce_slice_routed,700,)

top-routed-picture:
	mkdir -p $(BUILD)/picture $(PICTURES)
	$(call picture,$(TOP_RESULTS)/6_final.odb,nce_top_routed,700,$(SLICE_RESULTS)/nce_slice.lef)
