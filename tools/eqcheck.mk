# Equivalence check with eqcheck

LEVEL ?= pair_slice
NETLIST ?= build/$(LEVEL)/synth.v
EQCHECK_WALL_S ?= 1800

# Real folder, since eqcheck refuses paths through the build link
EQCHECK_DIR = $(realpath build)/$(LEVEL)/eqcheck_$(basename $(notdir $(NETLIST)))

EQCHECK_CLOCKS_pair_slice := core_clk
EQCHECK_CLOCKS_far_echo := core_clk
EQCHECK_CLOCKS_echo_canceller := core_clk ring_clk

# Resets held low for the first cycles, so that both designs start from the reset state
EQCHECK_RESETS_pair_slice := core_rst_n: 0
EQCHECK_RESETS_far_echo := core_rst_n: 0
EQCHECK_RESETS_echo_canceller := core_rst_n: 0, ring_rst_n: 0
EQCHECK_RESET_CYCLES ?= 4

# The glitch guard needs a single clock; with two, crossings are left to the crossing check
EQCHECK_CONTROL_RULE = $(if $(word 2,$(EQCHECK_CLOCKS_$(LEVEL))),off,on)

# Physical cells without logic, which have no Liberty view
EQCHECK_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_R

# Where the reference holds x (a read past the end of an array), the netlist may take any value
EQCHECK_X_FINDINGS := ^(x|undriven|full_case|parallel_case)[[:space:]]

empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)'))
EQCHECK_IGNORED_LIST = $(subst $(space),$(comma)$(space),$(foreach cell,$(EQCHECK_IGNORED_CELLS),'$(cell)'))
EQCHECK_CLOCK_LIST = $(subst $(space),$(comma)$(space),$(foreach clock,$(EQCHECK_CLOCKS_$(LEVEL)),'$(clock)'))

.PHONY: eqcheck
eqcheck: build/$(LEVEL)/synth.v
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@echo "eqcheck: $(LEVEL), $(NETLIST) against the RTL"
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@gatesyn ref --top $(LEVEL) $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	  $(foreach module,$(SYNTH_BLACKBOXES_$(LEVEL)),--blackbox $(module)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings \
	  -o $(EQCHECK_DIR)/in/ref.v $(RTL_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@python3 tools/remove_ports.py $(NETLIST) $(EQCHECK_DIR)/in/net.v $(LEVEL) scan_out
	@cp -r build/$(LEVEL)/stages $(EQCHECK_DIR)/in/stages
	@golden_x=free; \
	  if grep -qE '$(EQCHECK_X_FINDINGS)' $(EQCHECK_DIR)/in/ref.findings; then \
	    golden_x=dont_care; \
	    echo "eqcheck: the reference leaves values open, so its x may take any value:"; \
	    grep -E '$(EQCHECK_X_FINDINGS)' $(EQCHECK_DIR)/in/ref.findings | sed 's/^/  /'; \
	  fi; \
	  sed -e "s|@TOP@|$(LEVEL)|" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@CLOCKS@|$(EQCHECK_CLOCK_LIST)|" \
	  -e "s|@IGNORED@|$(EQCHECK_IGNORED_LIST)|" -e "s|@RESETS@|$(EQCHECK_RESETS_$(LEVEL))|" \
	  -e "s|@RESET_CYCLES@|$(EQCHECK_RESET_CYCLES)|" -e "s|@CONTROL_RULE@|$(EQCHECK_CONTROL_RULE)|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml
	@cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out; echo "eqcheck: exit $$status, log in $(EQCHECK_DIR)"; exit $$status
