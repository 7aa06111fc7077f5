# Late change on the routed pair slice

ECO_PATCH := eco/late_change.patch
ECO_RTL := build/eco/rtl
ECO_SYNTH := build/eco/synth
ECO_LAYOUT := build/pair_slice_eco
ECO_BASE := build/pair_slice
ECO_BASE_RTL := $(sort $(wildcard rtl/*.sv rtl/models/*.sv))
ECO_SOURCES = $(sort $(shell find $(ECO_RTL) -maxdepth 1 -name '*.sv'))

# The base layout is an input here and is never remade by these targets, since the change
# must start from the frozen base database. Build it first with make gds-pair_slice.
ECO_BASE_FILES := $(ECO_BASE)/synth.v $(ECO_BASE)/synth.sdc $(ECO_BASE)/routed.odb

# Settings of both router sessions: the base level, its constraints, the change's own folder
eco_stage_settings = --setting THREADS=$(THREADS) --setting SEED=$(SEED) --setting PNR=$(PNR_VERSION)
eco_stage_environment = env LEVEL=pair_slice BUILD_DIR=$(ECO_LAYOUT) FLOW_SDC=$(ECO_BASE)/synth.sdc

.PHONY: eco eco-rtl eco-test synth-eco eco-cells eco-golden eco-route eco-equivalence eco-base

eco-base:
	@for file in $(ECO_BASE_FILES); do \
	  test -f $$file || { echo "eco: no $$file, run make gds-pair_slice first"; exit 1; }; \
	done

# Patched copy of the RTL
eco-rtl: $(ECO_RTL)/patched.stamp

$(ECO_RTL)/patched.stamp: $(ECO_PATCH) $(ECO_BASE_RTL)
	@echo "eco: applying $(ECO_PATCH) to a copy of rtl/"
	@rm -rf $(ECO_RTL)
	@mkdir -p $(dir $(ECO_RTL))
	@cp -r rtl $(ECO_RTL)
	@patch -p1 --forward --batch --no-backup-if-mismatch -d $(dir $(ECO_RTL)) < $(ECO_PATCH)
	@touch $@

# Testbench of the change on the patched copy
eco-test: eco-rtl
	@mkdir -p build/eco/test
	@verilator $(BENCH_VERILATOR_FLAGS) --top-module late_change_tb --Mdir build/eco/test/obj_dir \
	  -o late_change_tb $(patsubst rtl/%,$(ECO_RTL)/%,$(BENCH_RTL)) tb/ring_controller.sv eco/late_change_tb.sv \
	  > build/eco/test/build.log 2>&1 || { tail -n 20 build/eco/test/build.log; exit 1; }
	@build/eco/test/obj_dir/late_change_tb > build/eco/test/run.log 2>&1; \
	  last=$$(grep -v '^- ' build/eco/test/run.log | tail -n 1); \
	  failure=$$(grep -m 1 'BENCH FAIL' build/eco/test/run.log); \
	  echo "eco-test: $${failure:-$$last}, log in build/eco/test/run.log"; \
	  [ "$$last" = "BENCH PASS" ] && [ -z "$$failure" ]

# Synthesis of the patched slice with the recipe of the base
synth-eco: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/synth.v: $(ECO_RTL)/patched.stamp tools/synth.tcl constraints/pair_slice.sdc constraints/pair_slice.func.sdc
	@mkdir -p $(@D)
	@echo "synth: pair_slice from $(words $(ECO_SOURCES)) patched RTL files"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=pair_slice SYNTH_RESULTS=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_CELL_LIBS="$(strip $(SYNTH_CELL_LIBS))" \
	  SYNTH_MACRO_LIBS="$(strip $(SYNTH_MACRO_LIBS) $(SYNTH_EXTRA_LIBS_pair_slice))" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_pair_slice)" \
	  SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_SDC=constraints/pair_slice.func.sdc \
	  gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; echo "synth: patched pair_slice failed, see $(@D)/synth.log"; exit 1; }
	@grep -E '^(SYNTH|Note: \[FLOW-040\])' $(@D)/synth.log

# List of the cells that the change adds
eco-cells: eco-base synth-eco
	@python3 scripts/run_stage.py --name eco/cells --stamp build/eco/cells.stamp --log build/eco/logs/cells.log \
	  --input eco/new_cells.py --input $(ECO_BASE)/synth.v --input $(ECO_SYNTH)/synth.v \
	  --output build/eco/new_cells.txt \
	  -- python3 eco/new_cells.py --base $(ECO_BASE)/synth.v --patched $(ECO_SYNTH)/synth.v \
	  --output build/eco/new_cells.txt
	@tail -n 1 build/eco/logs/cells.log

# The same change on the base synthesized netlist: the revision's reference netlist, which
# keeps the base synthesis's structure where the RTL did not change
eco-golden: eco-cells
	@python3 scripts/run_stage.py --name eco/golden --stamp build/eco/golden/golden.stamp \
	  --log build/eco/golden/logs/golden.log \
	  $(foreach file,$(call shared_scripts,pair_slice) flow/pair_slice/clock.tcl eco/pair_slice_eco.tcl \
	    $(call constraint_files,pair_slice) $(ECO_BASE)/synth.v build/eco/new_cells.txt,--input $(file)) \
	  --output build/eco/golden/golden.v $(eco_stage_settings) \
	  -- env LEVEL=pair_slice BUILD_DIR=build/eco/golden FLOW_SDC=$(ECO_BASE)/synth.sdc \
	  ECO_NETLIST=$(ECO_BASE)/synth.v ECO_CELLS=build/eco/new_cells.txt $(PNR) eco/pair_slice_eco.tcl
	@grep -E '^eco: [0-9]+ cells added' build/eco/golden/logs/golden.log

# Change on the routed base database, as a stage of the flow
eco-route: eco-cells
	@python3 scripts/run_stage.py --name pair_slice_eco/eco --stamp $(ECO_LAYOUT)/eco.stamp \
	  --log $(ECO_LAYOUT)/logs/eco.log \
	  $(foreach file,$(call shared_scripts,pair_slice) flow/pair_slice/clock.tcl eco/pair_slice_eco.tcl \
	    $(call constraint_files,pair_slice) $(ECO_BASE)/routed.odb build/eco/new_cells.txt,--input $(file)) \
	  $(foreach file,routed.odb routed.def routed.v scan_chains.txt,--output $(ECO_LAYOUT)/$(file)) \
	  $(eco_stage_settings) \
	  -- $(eco_stage_environment) ECO_START=$(ECO_BASE)/routed.odb ECO_CELLS=build/eco/new_cells.txt \
	  $(PNR) eco/pair_slice_eco.tcl
	@grep -E '^eco: ([0-9]+ (cells created|new cells placed|nets routed)|chain |[a-z]+ update )' $(ECO_LAYOUT)/logs/eco.log

# Fill, final netlist, parasitics and the merged GDS of the revision
eco: eco-route
	@python3 scripts/run_stage.py --name pair_slice_eco/finish --stamp $(ECO_LAYOUT)/finish.stamp \
	  --log $(ECO_LAYOUT)/logs/finish.log \
	  $(foreach file,$(call flow_files,pair_slice,finish) $(call constraint_files,pair_slice) \
	    $(ECO_LAYOUT)/routed.odb,--input $(file)) \
	  $(foreach file,final.odb final.def final.v final.sdc,--output $(ECO_LAYOUT)/$(file)) \
	  $(eco_stage_settings) \
	  -- $(eco_stage_environment) $(PNR) flow/common/finish.tcl
	@python3 scripts/run_stage.py --name pair_slice_eco/gds --stamp $(ECO_LAYOUT)/gds.stamp \
	  --log $(ECO_LAYOUT)/logs/gds.log \
	  --input scripts/merge_gds.py --input $(ECO_LAYOUT)/final.def --output $(ECO_LAYOUT)/final.gds \
	  -- python3 scripts/merge_gds.py --def $(ECO_LAYOUT)/final.def --output $(ECO_LAYOUT)/final.gds

# Equivalence of the revision's final netlist with the patched RTL, with the stages of both
# the patched and the base synthesis as hints: the revision keeps the base synthesis's
# structure where the RTL did not change (its multipliers came out in another form in the
# patched synthesis, and with that synthesis's stages alone the check ended undecided), and
# the patched stages hold the change. The rule of eqcheck.mk takes its RTL and hints from the
# base level.
ECO_EQUIV_NETLIST ?= $(ECO_LAYOUT)/final.v
# Lines of an equivalence log that name the check or its verdict, for the summary of make signoff
ECO_EQUIVALENCE_SUMMARY = grep -h -E '^eqcheck|Verdict'
# The final netlist's check took 17 minutes beside the other runs of this machine, and ran out
# of 30 minutes beside the partitions' sign-off in the release run
ECO_EQCHECK_WALL_S ?= 3600
ECO_EQCHECK_DIR = $(realpath build)/pair_slice_eco/equivalence_$(basename $(notdir $(ECO_EQUIV_NETLIST)))
ECO_EQCHECK_CLOCKS = $(subst $(space),$(comma)$(space),$(foreach clock,$(EQCHECK_CLOCKS_pair_slice),'$(clock)'))
ECO_EQCHECK_CONTROL_RULE = $(if $(word 2,$(EQCHECK_CLOCKS_pair_slice)),off,on)

eco-equivalence: eco
	@echo "eqcheck: pair_slice, $(ECO_EQUIV_NETLIST) against the patched RTL"
	@rm -rf $(ECO_EQCHECK_DIR)
	@mkdir -p $(ECO_EQCHECK_DIR)/in
	@gatesyn ref --top pair_slice $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(ECO_EQCHECK_DIR)/in/ref.findings \
	  -o $(ECO_EQCHECK_DIR)/in/ref.v $(ECO_SOURCES) > $(ECO_EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(ECO_EQCHECK_DIR)/ref.log; exit 1; }
	@python3 tools/remove_ports.py $(ECO_EQUIV_NETLIST) $(ECO_EQCHECK_DIR)/in/net.v pair_slice scan_out
	@cp -r $(ECO_SYNTH)/stages $(ECO_EQCHECK_DIR)/in/stages
	@cp -r $(ECO_BASE)/stages $(ECO_EQCHECK_DIR)/in/base_stages
	@python3 tools/merge_hints.py $(ECO_EQCHECK_DIR)/in/stages/hints.lec $(ECO_EQCHECK_DIR)/in/base_stages/hints.lec base_
	@golden_x=free; \
	  if grep -qE '$(EQCHECK_X_FINDINGS)' $(ECO_EQCHECK_DIR)/in/ref.findings; then \
	    golden_x=dont_care; \
	    echo "eqcheck: the reference leaves values open, so its x may take any value:"; \
	    grep -E '$(EQCHECK_X_FINDINGS)' $(ECO_EQCHECK_DIR)/in/ref.findings | sed 's/^/  /'; \
	  fi; \
	  sed -e "s|@TOP@|pair_slice|" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@CLOCKS@|$(ECO_EQCHECK_CLOCKS)|" \
	  -e "s|@IGNORED@|$(EQCHECK_IGNORED_LIST)|" -e "s|@RESETS@|$(EQCHECK_RESETS_pair_slice)|" \
	  -e "s|@RESET_CYCLES@|$(EQCHECK_RESET_CYCLES)|" -e "s|@CONTROL_RULE@|$(ECO_EQCHECK_CONTROL_RULE)|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(ECO_EQCHECK_WALL_S)|" \
	  -e "s|^hints: \['in/stages'\]$$|hints: ['in/stages', 'in/base_stages']|" tools/eqcheck_job.yaml > $(ECO_EQCHECK_DIR)/job.yaml
	@grep -qx "hints: \['in/stages', 'in/base_stages'\]" $(ECO_EQCHECK_DIR)/job.yaml \
	  || { echo "eqcheck: the job file does not name both synthesis stages as hints"; exit 1; }
	@cd $(ECO_EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out; echo "eqcheck: exit $$status, log in $(ECO_EQCHECK_DIR)"; exit $$status

# Views of the revised slice, written from its final layout with the base slice's view
# constraints, one session a corner. The layout is an input here and is never remade: build it
# with make eco first.
ECO_VIEWS := $(ECO_LAYOUT)/views
ECO_ABSTRACT := $(ECO_VIEWS)/pair_slice.lef
ECO_BASE_ABSTRACT := $(ECO_BASE)/views/pair_slice.lef
ECO_VIEW_CORNERS := slow fast typical

# Run one view stage of the revision: stage, script, inputs, output, settings
define eco_view_stage
@python3 scripts/run_stage.py --name pair_slice_eco/$(1) --stamp $(ECO_LAYOUT)/$(1).stamp \
  --log $(ECO_LAYOUT)/logs/$(1).log \
  $(foreach file,$(call flow_files,pair_slice,$(2)) $(call constraint_files,pair_slice) $(3),--input $(file)) \
  --output $(4) $(eco_stage_settings) $(foreach item,VIEW_SOURCE=final $(5),--setting $(item)) \
  -- $(eco_stage_environment) VIEW_SOURCE=final $(5) $(PNR) flow/common/$(2).tcl

endef

.PHONY: eco-views eco-layout eco-abstract-check

eco-layout:
	@for file in $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.gds $(ECO_BASE)/views.sdc; do \
	  test -f $$file || { echo "eco: no $$file, run make eco first"; exit 1; }; \
	done

eco-views: eco-layout
	$(call eco_view_stage,abstract,abstract,$(ECO_LAYOUT)/final.odb,$(ECO_ABSTRACT))
	$(foreach corner,$(ECO_VIEW_CORNERS),$(call eco_view_stage,timing_view_$(corner),timing_view,\
	  $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.spef $(ECO_BASE)/views.sdc,$(ECO_VIEWS)/pair_slice_$(corner).lib,\
	  CORNER=$(corner) VIEW_SDC=$(ECO_BASE)/views.sdc))
	@$(MAKE) --no-print-directory eco-abstract-check

# The revision keeps the slice's outline and pins, so its abstract must equal the base's line
# for line. No line is left out of the comparison, not even the writer's header.
eco-abstract-check:
	@test -f $(ECO_ABSTRACT) || { echo "eco: no $(ECO_ABSTRACT), run make eco-views first"; exit 1; }
	@diff $(ECO_BASE_ABSTRACT) $(ECO_ABSTRACT) > $(ECO_LAYOUT)/logs/abstract_diff.txt; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "eco: abstract $(ECO_ABSTRACT) equals $(ECO_BASE_ABSTRACT)"; \
	  else echo "eco: abstract $(ECO_ABSTRACT) differs from $(ECO_BASE_ABSTRACT):"; \
	    head -n 20 $(ECO_LAYOUT)/logs/abstract_diff.txt; exit 1; fi

# Top of the revision: the base top's own layout with the revised slice in its four places.
# The base top is an input here and is never remade: build it with make gds-echo_canceller.
# The slices' outline and pins are frozen and the abstracts are equal, so the base top's
# database, DEF, netlist and parasitics already hold the revised slice, and are copied as they
# are. The GDS, which carries the slices' own layout, is merged again, and whole.v joins the
# top's netlist to the revised slice's and the far-echo partition's.
ECO_TOP := build/echo_canceller_eco
ECO_TOP_BASE := build/echo_canceller
ECO_TOP_FILES := synth.v final.odb final.def final.v final.sdc final.spef
ECO_TOP_NETLISTS := $(ECO_TOP_BASE)/final.v $(ECO_LAYOUT)/final.v build/far_echo/final.v
ECO_TOP_BLOCKS := $(ECO_LAYOUT)/final.gds $(ECO_ABSTRACT) build/far_echo/final.gds build/far_echo/views/far_echo.lef

# The merge finds a block's abstract by the name of its folder, so the revised slice is linked
# under its master's name
ECO_TOP_SLICE := $(ECO_TOP)/blocks/pair_slice

.PHONY: eco-top eco-top-base signoff-echo_canceller_eco

eco-top-base: eco-views
	@for file in $(addprefix $(ECO_TOP_BASE)/,$(ECO_TOP_FILES) routed.def) $(ECO_TOP_NETLISTS) $(ECO_TOP_BLOCKS); do \
	  test -f $$file || { echo "eco-top: no $$file, run make gds-echo_canceller and make eco first"; exit 1; }; \
	done

eco-top: eco-top-base
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP_SLICE)/views
	@python3 scripts/run_stage.py --name echo_canceller_eco/copy --stamp $(ECO_TOP)/copy.stamp \
	  --log $(ECO_TOP)/logs/copy.log \
	  $(foreach file,$(ECO_TOP_FILES),--input $(ECO_TOP_BASE)/$(file) --output $(ECO_TOP)/$(file)) \
	  -- cp -v $(addprefix $(ECO_TOP_BASE)/,$(ECO_TOP_FILES)) $(ECO_TOP)/
	@python3 scripts/run_stage.py --name echo_canceller_eco/netlist --stamp $(ECO_TOP)/netlist.stamp \
	  --log $(ECO_TOP)/logs/netlist.log \
	  $(foreach file,$(ECO_TOP_NETLISTS),--input $(file)) --output $(ECO_TOP)/whole.v \
	  -- sh -c 'cat $(ECO_TOP_NETLISTS) > $(ECO_TOP)/whole.v'
	@ln -sfn $(abspath $(ECO_LAYOUT)/final.gds) $(ECO_TOP_SLICE)/final.gds
	@ln -sfn $(abspath $(ECO_ABSTRACT)) $(ECO_TOP_SLICE)/views/pair_slice.lef
	@python3 scripts/run_stage.py --name echo_canceller_eco/gds --stamp $(ECO_TOP)/gds.stamp \
	  --log $(ECO_TOP)/logs/gds.log \
	  $(foreach file,scripts/merge_gds.py $(ECO_TOP)/final.def $(ECO_TOP_BLOCKS),--input $(file)) \
	  --output $(ECO_TOP)/final.gds \
	  -- python3 scripts/merge_gds.py --def $(ECO_TOP)/final.def --output $(ECO_TOP)/final.gds \
	  --block $(ECO_TOP_SLICE)/final.gds --block build/far_echo/final.gds
	@grep -E '^merge_gds.py: (reading|wrote)' $(ECO_TOP)/logs/gds.log | grep -v /platforms/

# Sign-off of the revision's top. Its levels check reads the revised slice's own run, so run
# make signoff-pair_slice_eco first whenever the slice's GDS or the patched RTL changes.
signoff-echo_canceller_eco: eco-top
	@echo "signoff: echo_canceller_eco"; mkdir -p $(BUILD)/logs
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/echo_canceller_eco.toml > $(BUILD)/logs/signoff-echo_canceller_eco.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/logs/signoff-echo_canceller_eco.log; exit $$status
