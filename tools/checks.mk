# Project checks beside sign-off

CHECKS_DIR ?= $(BUILD)/own_checks
CHECK_THREADS ?= 2
CHECK_VERILATOR ?= verilator
CHECK_YOSYS ?= yosys
CHECK_STA ?= sta
CHECK_MODELS := rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_256x32.sv

.PHONY: own-checks own-checks-layout own-checks-signoff scan-shift scan-shift-eco xcheck capture-check handshake-check slice-check \
  flat-timing flat-timing-eco check-targets check-targets-eco grid-frozen-eco power-sources

# Run every check, so that one failure does not hide the others, and fail at the end. The
# checks of the layouts read no sign-off run; the targets checks read the sign-off runs.
OWN_CHECKS_LAYOUT := scan-shift scan-shift-eco xcheck capture-check handshake-check slice-check flat-timing flat-timing-eco \
  grid-frozen-eco power-sources
OWN_CHECKS_SIGNOFF := check-targets check-targets-eco
own-checks own-checks-layout own-checks-signoff:
	@status=0; \
	for check in $(if $(filter own-checks-signoff,$@),,$(OWN_CHECKS_LAYOUT)) \
	  $(if $(filter own-checks-layout,$@),,$(OWN_CHECKS_SIGNOFF)); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status

# Scan shift through every chain of the final netlists, in Verilator with cells read from Liberty
scan-shift:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/scan_shift.py --build $(BUILD) --out $(CHECKS_DIR)/scan_shift --threads $(CHECK_THREADS) \
	  --simulator $(CHECK_VERILATOR) --liberty-reader $(CHECK_YOSYS) $(addprefix --model ,$(CHECK_MODELS))

# Scan shift through every chain of the late-change revision: the revised slice, far_echo and
# the revision's top with the revised slice's chains in its four places
scan-shift-eco:
	@mkdir -p $(CHECKS_DIR)/eco
	python3 scripts/scan_shift.py --build $(BUILD) --out $(CHECKS_DIR)/eco/scan_shift --threads $(CHECK_THREADS) \
	  --netlist pair_slice=$(BUILD)/pair_slice_eco/final.v --chains pair_slice=$(BUILD)/pair_slice_eco/scan_chains.txt \
	  --netlist echo_canceller=$(BUILD)/echo_canceller_eco/final.v \
	  --simulator $(CHECK_VERILATOR) --liberty-reader $(CHECK_YOSYS) $(addprefix --model ,$(CHECK_MODELS))

# Four-state reset check of the RTL top in Poppy, which starts every register unknown
xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf '%s\n' $(BENCH_RTL) tests/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/files.f
	@echo "xcheck: simulating tests/xcheck_tb.sv"
	@poppy sim -f $(CHECKS_DIR)/xcheck/files.f --top xcheck_tb --seed $(SEED) $(XCHECK_ARGS) \
	  > $(CHECKS_DIR)/xcheck/xcheck.log 2>&1; \
	python3 scripts/xcheck.py $(CHECKS_DIR)/xcheck/xcheck.log --status $$? --report $(CHECKS_DIR)/xcheck.txt

# Scan capture and shift through the far-echo partition's clock gates, in Poppy. The run's
# status goes through a file because the output is also shown as it runs.
CAPTURE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/far_echo.json"))["files"]))') \
  $(wildcard rtl/models/*.sv)
capture-check:
	@mkdir -p $(CHECKS_DIR)/capture
	@printf '%s\n' $(CAPTURE_RTL) tests/capture_tb.sv > $(CHECKS_DIR)/capture/files.f
	@echo "capture-check: simulating tests/capture_tb.sv"
	@rm -f $(CHECKS_DIR)/capture/status
	@{ poppy sim -f $(CHECKS_DIR)/capture/files.f --top capture_tb --seed $(SEED) 2>&1; \
	  echo $$? > $(CHECKS_DIR)/capture/status; } | tee $(CHECKS_DIR)/capture/capture.log
	@status=$$(cat $(CHECKS_DIR)/capture/status 2>/dev/null || echo missing); \
	if [ "$$status" != 0 ]; then echo "capture-check: FAIL, the simulator exited with status $$status"; exit 1; fi; \
	if grep -q 'capture-check: FAIL' $(CHECKS_DIR)/capture/capture.log \
	  || ! grep -q '^capture-check: PASS' $(CHECKS_DIR)/capture/capture.log; then \
	  echo "capture-check: FAIL, the run did not end in its PASS line"; exit 1; fi

# The slice alone at its ports (tests/slice_tb.sv): both runs on the base slice and on the
# late-change slice (the patched copy of the RTL), in Poppy, which starts every register
# unknown, with FINE_TAPS as built and with FINE_TAPS = 40, and in Verilator, which starts
# every register at zero as sign-off's bench does, with FINE_TAPS as built. Each run must exit
# 0 and end in BENCH PASS.
slice_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))') \
  $(wildcard rtl/models/*.sv)
SLICE_REVISIONS := pair_slice pair_slice_eco
SLICE_RUNS := commands command_reset
SLICE_SIZES := as-built 40
slice-check: eco-rtl
	@mkdir -p $(CHECKS_DIR)/slice
	@$(foreach revision,$(SLICE_REVISIONS),printf '%s\n' $(call slice_rtl,$(revision)) tests/slice_tb.sv \
	  > $(CHECKS_DIR)/slice/$(revision).f;)
	@echo "slice-check: simulating tests/slice_tb.sv"
	@status=0; \
	for revision in $(SLICE_REVISIONS); do \
	  for size in $(SLICE_SIZES); do \
	    define=$$( [ $$size = as-built ] || echo "-D SLICE_FINE_TAPS=$$size" ); \
	    for run in $(SLICE_RUNS); do \
	      log=$(CHECKS_DIR)/slice/$$revision.$$run.$$size.log; \
	      poppy sim -f $(CHECKS_DIR)/slice/$$revision.f --top slice_tb --seed $(SEED) $$define +test=$$run \
	        > $$log 2>&1; code=$$?; \
	      last=$$(tail -n 1 $$log); \
	      if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        status=1; \
	        echo "slice-check: FAIL $$revision $$run, Poppy, FINE_TAPS $$size: exit $$code, $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
	      else echo "slice-check: $$revision $$run, Poppy, FINE_TAPS $$size: BENCH PASS"; fi; \
	    done; \
	  done; \
	  if ! $(CHECK_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
	    --top-module slice_tb --Mdir $(CHECKS_DIR)/slice/$$revision.obj_dir -o slice_tb \
	    -f $(CHECKS_DIR)/slice/$$revision.f > $(CHECKS_DIR)/slice/$$revision.build.log 2>&1; then \
	    status=1; echo "slice-check: FAIL $$revision: the bench did not build in Verilator"; continue; \
	  fi; \
	  for run in $(SLICE_RUNS); do \
	    log=$(CHECKS_DIR)/slice/$$revision.$$run.verilator.log; \
	    $(CHECKS_DIR)/slice/$$revision.obj_dir/slice_tb +test=$$run > $$log 2>&1; code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	      status=1; \
	      echo "slice-check: FAIL $$revision $$run, Verilator: exit $$code, $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
	    else echo "slice-check: $$revision $$run, Verilator: BENCH PASS"; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "slice-check: PASS"; else echo "slice-check: FAIL"; exit 1; fi

# Capture timing of the top's two clock-domain handshakes around reset pulses, in Verilator.
# The bench's own watchdog stops a run that loses simulated time, the time limit one that hangs.
HANDSHAKE_DIR = $(CHECKS_DIR)/handshake
HANDSHAKE_SECONDS ?= 300
$(HANDSHAKE_DIR)/obj_dir/handshake_tb: $(BENCH_RTL) tests/handshake_tb.sv
	@mkdir -p $(HANDSHAKE_DIR)
	@echo "handshake-check: building tests/handshake_tb.sv"
	@$(CHECK_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) -MAKEFLAGS OPT_FAST=-O3 \
	  --top-module handshake_tb --Mdir $(HANDSHAKE_DIR)/obj_dir -o handshake_tb $(BENCH_RTL) tests/handshake_tb.sv \
	  > $(HANDSHAKE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(HANDSHAKE_DIR)/build.log; echo "handshake-check: FAIL, the bench did not build"; exit 1; }

handshake-check: $(HANDSHAKE_DIR)/obj_dir/handshake_tb
	@rm -f $(HANDSHAKE_DIR)/status
	@{ timeout $(HANDSHAKE_SECONDS) $(HANDSHAKE_DIR)/obj_dir/handshake_tb $(HANDSHAKE_ARGS) 2>&1; \
	  echo $$? > $(HANDSHAKE_DIR)/status; } | tee $(HANDSHAKE_DIR)/handshake.log
	@status=$$(cat $(HANDSHAKE_DIR)/status 2>/dev/null || echo missing); \
	if [ "$$status" = 124 ]; then echo "handshake-check: FAIL, stopped after $(HANDSHAKE_SECONDS) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "handshake-check: FAIL, the simulator exited with status $$status"; exit 1; fi; \
	if grep -q 'handshake-check: FAIL' $(HANDSHAKE_DIR)/handshake.log \
	  || ! grep -qx 'handshake-check: PASS' $(HANDSHAKE_DIR)/handshake.log; then \
	  echo "handshake-check: FAIL, the run did not end in its PASS line"; exit 1; fi

# Flat timing of the top over the partitions' netlists and parasitics, one session a corner and mode
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	STA=$(CHECK_STA) SESSIONS=$(CHECK_THREADS) BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) tclsh scripts/flat_timing.tcl

# Flat timing of the late-change revision: its top with the revised slice in the four places
flat-timing-eco:
	@mkdir -p $(CHECKS_DIR)/eco
	REVISION=eco STA=$(CHECK_STA) SESSIONS=$(CHECK_THREADS) BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	  tclsh scripts/flat_timing.tcl

# Targets that sign-off does not measure
check-targets:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_targets.py --build $(BUILD) --signoff $(BUILD)/signoff --platform $(PLATFORM_DIR) \
	  --report $(CHECKS_DIR)/targets.txt

# Targets of the late-change revision, with the IR drop of its own sign-off runs. far_echo is
# the same in both revisions and keeps its folder and run.
check-targets-eco:
	@mkdir -p $(CHECKS_DIR)/eco
	python3 scripts/check_targets.py --build $(BUILD) --signoff $(BUILD)/signoff --platform $(PLATFORM_DIR) \
	  --folder pair_slice=$(BUILD)/pair_slice_eco --folder echo_canceller=$(BUILD)/echo_canceller_eco \
	  --run pair_slice=pair_slice-eco --run echo_canceller=echo_canceller-eco \
	  --report $(CHECKS_DIR)/eco/targets.txt

# Supply grid of the late-change revision against the base. Both final layouts went through
# the same finishing, which widens the supply via pads on the macros' bars, so the base's
# routed layout would differ from the revision in those vias alone.
grid-frozen-eco:
	@mkdir -p $(CHECKS_DIR)/eco
	python3 scripts/check_grid_frozen.py --base $(BUILD)/pair_slice/final.def \
	  --revision $(BUILD)/pair_slice_eco/final.def --report $(CHECKS_DIR)/eco/grid_frozen.txt

# The top's feed points for the static drop analysis, written again from the built floorplan,
# must equal the committed file that the sign-off configuration includes
POWER_SOURCES := signoff/echo_canceller.sources.toml
power-sources:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/power_sources.py --def $(BUILD)/echo_canceller/floorplan.def \
	  --output $(CHECKS_DIR)/echo_canceller.sources.toml
	@if diff -u $(POWER_SOURCES) $(CHECKS_DIR)/echo_canceller.sources.toml > $(CHECKS_DIR)/power_sources.diff; then \
	  echo "power-sources: PASS, $(POWER_SOURCES) equals the points on the built floorplan's straps"; \
	else echo "power-sources: FAIL, $(POWER_SOURCES) differs from the built floorplan's straps:"; \
	  head -n 20 $(CHECKS_DIR)/power_sources.diff; exit 1; fi
