# Testbench runs: Verilator, and Poppy in four states

BENCH_DIR ?= $(BUILD)/bench
BENCH_RUNS := workload converge core_reset ring_reset cadence fullscale far_window meter adapt_control \
  registers coefficients adc_gaps settings_reset coarse_delay reset_command reset_settings reset_operands
BENCH_PERIOD ?= 0.937
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  $(wildcard rtl/models/*.sv)
BENCH_TB = $(shell grep -v '^\#' tb/bench.f)
BENCH_VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)

# Build the bench once, then run every run from the project root and keep a log of each
.PHONY: bench bench-build bench-4state
bench-build:
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --top-module echo_canceller_tb --Mdir $(BENCH_DIR)/obj_dir \
	  -o echo_canceller_tb $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj_dir/echo_canceller_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-14s %6.2f s  %s\n' $$run $$seconds "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then status=1; fi; \
	done; \
	exit $$status

# The same runs in Poppy, which compiles on each call
bench-4state:
	@mkdir -p $(BENCH_DIR)/4state
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/4state/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/4state/files.f --top echo_canceller_tb +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/4state/$$run.log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(tail -1 $(BENCH_DIR)/4state/$$run.log); \
	  if [ $$code -ne 0 ]; then status=1; last="$$last, but poppy exited with $$code"; fi; \
	  printf '%-14s %6.2f s  %s\n' $$run $$seconds "$$last"; \
	  if ! grep -qx 'BENCH PASS' $(BENCH_DIR)/4state/$$run.log || grep -q 'BENCH FAIL' $(BENCH_DIR)/4state/$$run.log; then \
	    status=1; fi; \
	done; \
	exit $$status

# Port trace of the workload, from which placement and repair price power: the ports and own
# signals of the top and of one slice and the far-echo partition
BUILD ?= build
POWER_TRACE := $(BUILD)/power/ports.vcd
POWER_TRACE_SCOPES := port_trace.bench.dut port_trace.bench.dut.u_slice_a port_trace.bench.dut.u_far_echo
$(POWER_TRACE): scripts/port_trace.sv scripts/trim_vcd.py $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	@echo "power trace: building the bench with a trace"
	@verilator $(BENCH_VERILATOR_FLAGS) --trace --top-module port_trace --Mdir $(@D)/obj_dir -o port_trace \
	  $(BENCH_RTL) $(BENCH_TB) scripts/port_trace.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }
	@$(@D)/obj_dir/port_trace +test=workload +period_ns=$(BENCH_PERIOD) +trace=$(@D)/workload.vcd > $(@D)/workload.log 2>&1; \
	  last=$$(grep -v '^- ' $(@D)/workload.log | tail -1); \
	  test "$$last" = "BENCH PASS" || { tail -5 $(@D)/workload.log; echo "power trace: the workload failed"; exit 1; }
	@python3 scripts/trim_vcd.py $(@D)/workload.vcd $@ $(POWER_TRACE_SCOPES:%=--scope %)
	@rm -f $(@D)/workload.vcd
