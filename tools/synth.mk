# Synthesis with gatesyn

LEVELS := pair_slice far_echo echo_canceller
LEVEL ?= pair_slice

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# Standard cells at the slow corner, RVT first for its units and its flops
SYNTH_VTS := RVT LVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Memories, then the partitions' timing views, which the physical flow writes. The top's
# synthesis needs them: the floorplan of the top makes the views ahead of it.
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
PARTITION_LIBS ?= build/pair_slice/views/pair_slice_slow.lib build/far_echo/views/far_echo_slow.lib

# Cells barred: the platform's own, scan and latch cells, flops without a scan twin, inferred clock gates
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ*

SYNTH_THREADS := 4
RTL_SOURCES = $(sort $(wildcard rtl/*.sv))

SYNTH_BLACKBOXES_pair_slice :=
SYNTH_BLACKBOXES_far_echo :=
SYNTH_BLACKBOXES_echo_canceller := pair_slice far_echo
SYNTH_EXTRA_LIBS_echo_canceller = $(PARTITION_LIBS)

# Netlist, stages for the equivalence check, and reports
$(LEVELS:%=build/%/synth.v): build/%/synth.v: tools/synth.tcl constraints/%.sdc constraints/%.func.sdc $(RTL_SOURCES)
	@mkdir -p $(@D)
	@echo "synth: $* from $(words $(RTL_SOURCES)) RTL files"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$* SYNTH_RESULTS=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_CELL_LIBS="$(strip $(SYNTH_CELL_LIBS))" \
	  SYNTH_MACRO_LIBS="$(strip $(SYNTH_MACRO_LIBS) $(SYNTH_EXTRA_LIBS_$*))" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	  SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=constraints/$*.func.sdc \
	  gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; echo "synth: $* failed, see $(@D)/synth.log"; exit 1; }
	@grep -E '^(SYNTH|Note: \[FLOW-040\])' $(@D)/synth.log

build/echo_canceller/synth.v: $(PARTITION_LIBS)

# A missing view stops the top's synthesis, which would otherwise take the partitions as boxes
# without timing
$(PARTITION_LIBS):
	@echo "synth: no $@, run make views-$(notdir $(patsubst %/views/,%,$(dir $@))) first"; exit 1

# Constraints handed to the physical flow with the netlist: functional, test enables left free
$(LEVELS:%=build/%/synth.sdc): build/%/synth.sdc: constraints/%.func.sdc constraints/%.sdc
	@mkdir -p $(@D)
	@printf '%s\n' '# Flow constraints' 'set free_test_enables 1' \
	  'source $(CURDIR)/constraints/$*.func.sdc' > $@

# Constraints for writing a partition's timing views, without the driving cells
$(LEVELS:%=build/%/views.sdc): build/%/views.sdc: constraints/%.func.sdc constraints/%.sdc
	@mkdir -p $(@D)
	@printf '%s\n' '# Timing view constraints' 'set no_driving_cell 1' \
	  'source $(CURDIR)/constraints/$*.func.sdc' > $@

.PHONY: synth synth-all $(LEVELS:%=synth-%)
synth: synth-$(LEVEL)
synth-all: $(LEVELS:%=synth-%)
$(LEVELS:%=synth-%): synth-%: build/%/synth.v build/%/synth.sdc build/%/views.sdc
