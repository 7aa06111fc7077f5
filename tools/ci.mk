# Continuous integration

CI_LEVELS := pair_slice far_echo echo_canceller
CI_PLACED := pair_slice

# Sign-off groups on the sources; the top's mutants run last, alone
CI_CHECKS := lock,design,bench
CI_MUTANTS := echo_canceller

# Steps side by side, each sign-off run and flow stage on its own four cores
CI_JOBS := 3
CI_CORES := 4

# Run every step, so that one failure does not hide the others, and fail at the end
.PHONY: ci ci-steps
ci:
	@for tool in gatesyn laypnr eqcheck poppy verilator; do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done
	@echo "ci: sources, placement of $(CI_PLACED), equivalence, early sign-off, floorplan, handshake timing, slice bench, then mutants"
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps; status=$$?; \
	  $(MAKE) --no-print-directory ci-mutants || status=1; \
	  if [ $$status -eq 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; fi; exit $$status

ci-steps: $(CI_LEVELS:%=ci-signoff-%) ci-eqcheck $(CI_LEVELS:%=ci-early-%) ci-floorplan ci-floorplan-top \
  ci-handshake ci-slice

# The slice alone at its ports, both revisions, in Poppy
.PHONY: ci-slice
ci-slice:
	@$(MAKE) --no-print-directory slice-check

# Capture timing of the top's two handshakes under reset pulses, in Verilator
.PHONY: ci-handshake
ci-handshake:
	@$(MAKE) --no-print-directory handshake-check CHECK_THREADS=$(CI_CORES)

# Sources and bench at each level
.PHONY: $(CI_LEVELS:%=ci-signoff-%)
$(CI_LEVELS:%=ci-signoff-%): ci-signoff-%:
	@echo "ci: signoff $* --only $(CI_CHECKS)"
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_CORES) --out build/signoff/$*.ci

# Mutants on an otherwise idle machine. signoff 1.6d once failed to start its first bench with
# "Text file busy" (ETXTBSY, a script run while another of its threads still held it open for
# writing); that start-up error alone gets one more run, and the log says so. Any other
# failure, or the same error twice, fails.
.PHONY: ci-mutants
ci-mutants:
	@echo "ci: signoff $(CI_MUTANTS) --only mutants"
	@log=build/signoff/$(CI_MUTANTS).mutants.log; mkdir -p build/signoff; \
	  { signoff run signoff/$(CI_MUTANTS).toml --only mutants -j $(CI_CORES) --out build/signoff/$(CI_MUTANTS).mutants; \
	    echo $$? > $$log.status; } 2>&1 | tee $$log; status=$$(cat $$log.status); \
	  if [ $$status -ne 0 ] && grep -q "Text file busy" $$log; then \
	    echo "ci: the mutants run did not start its bench (Text file busy); running it once more"; \
	    signoff run signoff/$(CI_MUTANTS).toml --only mutants -j $(CI_CORES) --out build/signoff/$(CI_MUTANTS).mutants; \
	    status=$$?; \
	  fi; exit $$status

# Placed netlist of the main partition against its RTL
.PHONY: ci-eqcheck
ci-eqcheck: place-$(CI_PLACED)
	@$(MAKE) --no-print-directory eqcheck LEVEL=$(CI_PLACED) NETLIST=build/$(CI_PLACED)/placed.v

# Constraints of each level against its limits: the placed layout, or else the synthesized netlist
.PHONY: $(CI_LEVELS:%=ci-early-%)
ci-early-$(CI_PLACED): place-$(CI_PLACED)
	@echo "ci: early signoff $(CI_PLACED) on build/$(CI_PLACED)/placed.def"
	signoff run signoff/$(CI_PLACED).toml --early build/$(CI_PLACED)/placed.def

ci-early-far_echo: synth-far_echo
	@echo "ci: early signoff far_echo on build/far_echo/synth.v"
	signoff run signoff/far_echo.toml --early build/far_echo/synth.v

# The top's early run reads the partitions' views, here written from their placed layouts
.PHONY: ci-views
ci-views: place-pair_slice place-far_echo
	@$(MAKE) --no-print-directory views-pair_slice views-far_echo VIEW_SOURCE=placed

ci-early-echo_canceller: ci-views
	@$(MAKE) --no-print-directory synth-echo_canceller
	@echo "ci: early signoff echo_canceller on build/echo_canceller/synth.v"
	signoff run signoff/echo_canceller.toml --early build/echo_canceller/synth.v

# The top placed over the partitions' early views, which runs the floorplan check on its pin
# order. It follows the top's early run, which synthesizes the top.
.PHONY: ci-floorplan-top
ci-floorplan-top: ci-early-echo_canceller
	@$(MAKE) --no-print-directory place-echo_canceller VIEW_SOURCE=placed

# Floorplan and scan targets on the placed layout
.PHONY: ci-floorplan
ci-floorplan: place-$(CI_PLACED)
	python3 scripts/check_floorplan.py --level $(CI_PLACED) --build build/$(CI_PLACED) --def build/$(CI_PLACED)/placed.def
