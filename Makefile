# Jacamar-EC build

.DEFAULT_GOAL := help

include tools/*.mk
include handoff.mk

PARTITIONS := pair_slice far_echo
TOP_LEVEL := echo_canceller
ALL_LEVELS := $(PARTITIONS) $(TOP_LEVEL)

# Run settings
BUILD ?= build
THREADS ?= 4
SEED ?= 1
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS SEED PLATFORM_DIR
$(foreach partition,$(PARTITIONS),$(eval export VIEWS_DIR_$(partition) := $(CURDIR)/$(BUILD)/$(partition)/views))

# Scripts that each stage reads, beside the shared ones
shared_scripts = flow/common/setup.tcl flow/common/procs.tcl flow/common/constraints.tcl \
  flow/common/summary.tcl flow/$(1)/setup.tcl $(wildcard tools/pnr*)
stage_scripts_floorplan = scan_swap.tcl power.tcl
stage_scripts_place = scan_stitch.tcl spares.tcl checks.tcl
stage_scripts_cts = clock.tcl
stage_scripts_route = clock.tcl
stage_scripts_finish = macro_pads.tcl
flow_files = $(sort $(call shared_scripts,$(1)) flow/common/$(2).tcl \
  $(wildcard $(foreach script,$(stage_scripts_$(2)),flow/common/$(script) flow/$(1)/$(script))) \
  $(if $(filter floorplan,$(2)),flow/$(1)/floorplan.tcl))
constraint_files = $(BUILD)/$(1)/synth.sdc $(wildcard constraints/$(1).sdc constraints/$(1).func.sdc) /opt/signoff/sdc.tcl
partition_views = $(foreach partition,$(PARTITIONS),$(addprefix $(BUILD)/$(partition)/views/$(partition),.lef _slow.lib _fast.lib _typical.lib))
level_views = $(if $(filter $(1),$(TOP_LEVEL)),$(partition_views))
view_targets = $(if $(filter $(1),$(TOP_LEVEL)),$(PARTITIONS:%=views-%))
block_gds = $(if $(filter $(1),$(TOP_LEVEL)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds))

# Run a stage unless its inputs are unchanged: level, stage, script, inputs, outputs, extra environment
define stage
@python3 scripts/run_stage.py --name $(1)/$(2) --stamp $(BUILD)/$(1)/$(2).stamp \
  --log $(BUILD)/$(1)/logs/$(2).log \
  $(foreach file,$(call flow_files,$(1),$(3)) $(call constraint_files,$(1)) $(call level_views,$(1)) $(4),--input $(file)) \
  $(foreach file,$(5),--output $(file)) \
  --setting THREADS=$(THREADS) --setting SEED=$(SEED) --setting PNR=$(PNR_VERSION) $(foreach item,$(6),--setting $(item)) \
  -- env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v FLOW_SDC=$(BUILD)/$(1)/synth.sdc $(6) \
  $(PNR) flow/common/$(3).tcl
endef

.SECONDEXPANSION:

# Floorplan: outline, macros, pins, taps, grid and scan flops. The partitions' views come
# first, since the top's synthesis reads them.
$(ALL_LEVELS:%=floorplan-%): floorplan-%: $$(call view_targets,$$*) synth-%
	$(call stage,$*,floorplan,floorplan,$(BUILD)/$*/synth.v,$(BUILD)/$*/floorplan.odb $(BUILD)/$*/floorplan.def)

# Placement with scan chains, the stage that CI runs
$(ALL_LEVELS:%=place-%): place-%: floorplan-% $(POWER_TRACE)
	$(call stage,$*,place,place,$(BUILD)/$*/floorplan.odb $(POWER_TRACE),$(BUILD)/$*/placed.odb $(BUILD)/$*/placed.def $(BUILD)/$*/placed.v,POWER_TRACE=$(POWER_TRACE))
	@python3 scripts/check_floorplan.py --level $* --build $(BUILD)/$* --def $(BUILD)/$*/placed.def \
	  $(foreach file,$(filter %.lef,$(call level_views,$*)),--lef $(file))

# Clock tree and timing repair at both corners
$(ALL_LEVELS:%=cts-%): cts-%: place-%
	$(call stage,$*,cts,cts,$(BUILD)/$*/placed.odb $(POWER_TRACE),$(BUILD)/$*/cts.odb,POWER_TRACE=$(POWER_TRACE))

# Global and detailed routing
$(ALL_LEVELS:%=route-%): route-%: cts-%
	$(call stage,$*,route,route,$(BUILD)/$*/cts.odb $(POWER_TRACE),$(BUILD)/$*/routed.odb $(BUILD)/$*/routed.def,POWER_TRACE=$(POWER_TRACE))

# Fill, final netlist, parasitics and constraints, and the merged GDS
$(ALL_LEVELS:%=gds-%): gds-%: route-%
	$(call stage,$*,finish,finish,$(BUILD)/$*/routed.odb,$(BUILD)/$*/final.odb $(BUILD)/$*/final.def $(BUILD)/$*/final.v $(BUILD)/$*/final.sdc)
	@python3 scripts/run_stage.py --name $*/gds --stamp $(BUILD)/$*/gds.stamp --log $(BUILD)/$*/logs/gds.log \
	  $(foreach file,scripts/merge_gds.py $(BUILD)/$*/final.def $(call block_gds,$*),--input $(file)) \
	  --output $(BUILD)/$*/final.gds \
	  -- python3 scripts/merge_gds.py --def $(BUILD)/$*/final.def --output $(BUILD)/$*/final.gds \
	  $(foreach file,$(call block_gds,$*),--block $(file))

# Abstract and timing views of a partition, one session for each corner. VIEW_SOURCE=placed
# gives early views of the placed partition, so that the top can be tried before it is routed.
VIEW_SOURCE ?= final
view_stage_final = gds
view_stage_placed = place
$(PARTITIONS:%=views-%): views-%: $$(view_stage_$$(VIEW_SOURCE))-$$*
	$(call stage,$*,abstract,abstract,$(BUILD)/$*/$(VIEW_SOURCE).odb,$(BUILD)/$*/views/$*.lef,VIEW_SOURCE=$(VIEW_SOURCE))
	$(call stage,$*,timing_view_slow,timing_view,$(BUILD)/$*/$(VIEW_SOURCE).odb $(BUILD)/$*/views.sdc,$(BUILD)/$*/views/$*_slow.lib,CORNER=slow VIEW_SDC=$(BUILD)/$*/views.sdc VIEW_SOURCE=$(VIEW_SOURCE))
	$(call stage,$*,timing_view_fast,timing_view,$(BUILD)/$*/$(VIEW_SOURCE).odb $(BUILD)/$*/views.sdc,$(BUILD)/$*/views/$*_fast.lib,CORNER=fast VIEW_SDC=$(BUILD)/$*/views.sdc VIEW_SOURCE=$(VIEW_SOURCE))
	$(call stage,$*,timing_view_typical,timing_view,$(BUILD)/$*/$(VIEW_SOURCE).odb $(BUILD)/$*/views.sdc,$(BUILD)/$*/views/$*_typical.lib,CORNER=typical VIEW_SDC=$(BUILD)/$*/views.sdc VIEW_SOURCE=$(VIEW_SOURCE))

# Layout picture of the latest stage
$(ALL_LEVELS:%=picture-%): picture-%:
	@python3 scripts/layout_picture.py $(lastword $(wildcard $(BUILD)/$*/floorplan.def $(BUILD)/$*/placed.def $(BUILD)/$*/final.def)) \
	  $(BUILD)/$*/layout.png --hide Nets/Power --hide Nets/Ground \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach master,fakeregfile_64x64 fakeram7_256x32,--lef $(PLATFORM_DIR)/lef/$(master).lef) \
	  $(if $(filter $*,$(TOP_LEVEL)),$(foreach partition,$(PARTITIONS),--lef $(BUILD)/$(partition)/views/$(partition).lef))

.PHONY: help layout signoff $(foreach stage,floorplan place cts route gds picture signoff,$(ALL_LEVELS:%=$(stage)-%)) signoff-pair_slice_eco \
  $(PARTITIONS:%=views-%)
layout: $(ALL_LEVELS:%=gds-%)

# Sign-off of one level on its built layout. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)
$(ALL_LEVELS:%=signoff-%): signoff-%:
	@echo "signoff: $*"; mkdir -p $(BUILD)/logs
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$*.toml > $(BUILD)/logs/signoff-$*.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/logs/signoff-$*.log; exit $$status

# The late-change revision of the slice has a configuration of its own
signoff-pair_slice_eco:
	@echo "signoff: pair_slice_eco"; mkdir -p $(BUILD)/logs
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/pair_slice_eco.toml > $(BUILD)/logs/signoff-pair_slice_eco.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/logs/signoff-pair_slice_eco.log; exit $$status

# Every level of both revisions from synthesis to GDS: the partitions and their views ahead of
# the top, whose synthesis reads those views, then the late-change slice and its top. Sign-off
# runs the three partitions side by side, then the two tops, whose levels check reads the
# partitions' runs, each phase sharing the machine's cores between its runs. The late change's
# two equivalence checks run beside the partitions' sign-off, and the own checks that read no
# sign-off run beside the tops'. Every run goes ahead when another fails, and the target fails
# at the end.
SIGNOFF_CORES ?= $(shell nproc)
SIGNOFF_PARTITIONS := $(PARTITIONS) pair_slice_eco
SIGNOFF_TOPS := $(TOP_LEVEL) echo_canceller_eco
ECO_EQUIVALENCE_LOGS := $(BUILD)/logs/eco-equivalence-final.log $(BUILD)/logs/eco-equivalence-golden.log
signoff:
	$(MAKE) --no-print-directory -j2 $(PARTITIONS:%=views-%)
	$(MAKE) --no-print-directory gds-$(TOP_LEVEL)
	@mkdir -p $(BUILD)/logs; status=0; \
	$(MAKE) --no-print-directory eco-golden eco eco-top || status=1; \
	$(MAKE) --no-print-directory eco-equivalence > $(word 1,$(ECO_EQUIVALENCE_LOGS)) 2>&1 & final=$$!; \
	$(MAKE) --no-print-directory eco-equivalence ECO_EQUIV_NETLIST=build/eco/golden/golden.v \
	  > $(word 2,$(ECO_EQUIVALENCE_LOGS)) 2>&1 & golden=$$!; \
	$(MAKE) --no-print-directory -k -j 3 $(SIGNOFF_PARTITIONS:%=signoff-%) \
	  SIGNOFF_THREADS=$$(( $(SIGNOFF_CORES) / 3 )) || status=1; \
	wait $$final || status=1; wait $$golden || status=1; \
	$(ECO_EQUIVALENCE_SUMMARY) $(ECO_EQUIVALENCE_LOGS); \
	$(MAKE) --no-print-directory own-checks-layout > $(BUILD)/logs/own-checks-layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_TOPS:%=signoff-%) \
	  SIGNOFF_THREADS=$$(( $(SIGNOFF_CORES) / 2 )) || status=1; \
	wait $$layout || status=1; tail -n 1 $(BUILD)/logs/own-checks-layout.log; \
	$(MAKE) --no-print-directory own-checks-signoff || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and own check passed"; \
	else echo "signoff: a level or an own check failed"; fi; exit $$status

help:
	@echo "make synth-LEVEL floorplan-LEVEL place-LEVEL cts-LEVEL route-LEVEL gds-LEVEL views-LEVEL picture-LEVEL signoff-LEVEL layout signoff"
	@echo "levels: $(ALL_LEVELS)"
