# Continuous integration and sign-off, included by the top-level Makefile

SIGNOFF_CONFIG := signoff/nzara_dil.toml
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS := 8
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS :=

.PHONY: ci bench early equivalence equivalence-bad check-route check-route-bad queue-model signoff

# Testbench, coverage and mutants on the RTL
BENCH_CHECKS := lock,design,bench,coverage,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/bench

# Constraints of both modes on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/$(TOP).def --out $(SIGNOFF_DIR)/early

# Router markers, open nets, antennas and slack of the routed layout
check-route: layout
	python3 scripts/check_route.py --flow $(FLOW)

# The check must fail on a copy of the reports with a negative hold slack,
# and on one with a slew over its limit
check-route-bad: check-route
	@scratch=$$(mktemp -d); \
	mkdir -p $$scratch/route $$scratch/eco $$scratch/final; \
	cp $(FLOW)/route/checks.rpt $$scratch/route/; \
	cp -p $(FLOW)/eco/drc_*.rpt $$scratch/eco/; \
	cp $(FLOW)/final/timing_shift.rpt $(FLOW)/final/limits_func.rpt $(FLOW)/final/limits_shift.rpt $$scratch/final/; \
	sed -E 's/^(all +fast +[-0-9.]+ +)[-0-9.]+/\1-0.010/' $(FLOW)/final/timing_func.rpt > $$scratch/final/timing_func.rpt; \
	if python3 scripts/check_route.py --flow $$scratch > $$scratch/check.log 2>&1; then \
	  cat $$scratch/check.log; echo "check-route-bad: the check passed a negative hold slack"; rm -rf $$scratch; exit 1; \
	else \
	  grep 'NOT listed' $$scratch/check.log; echo "check-route-bad: the check failed on the negative hold slack"; \
	fi; \
	cp $(FLOW)/final/timing_func.rpt $$scratch/final/; \
	printf 'max slew\n\nPin  Limit  Slew  Slack\nu_fault/A  2.51  2.71  -0.20 (VIOLATED)\n' >> $$scratch/final/limits_func.rpt; \
	if python3 scripts/check_route.py --flow $$scratch > $$scratch/check.log 2>&1; then \
	  cat $$scratch/check.log; echo "check-route-bad: the check passed a slew over its limit"; rm -rf $$scratch; exit 1; \
	else \
	  grep 'final_limits' $$scratch/check.log; echo "check-route-bad: the check failed on the slew over its limit"; rm -rf $$scratch; \
	fi

# The flow's last netlist against the RTL, scan outputs left out
equivalence: layout
	$(EQUIVALENCE) $(FLOW)/final/$(TOP).v $(FLOW)/synth/stages $(BUILD)/equivalence

# The check must fail on a copy of the netlist with an output inverted; it
# ran once by hand (runs/ has the record) and takes minutes, so CI leaves it out
equivalence-bad: equivalence
	@scratch=$(BUILD)/equivalence_bad; mkdir -p $$scratch; \
	python3 scripts/mutate_netlist.py $(FLOW)/final/$(TOP).v -o $$scratch/netlist.v; \
	if $(EQUIVALENCE) $$scratch/netlist.v $(FLOW)/synth/stages $$scratch/run; then \
	  echo "equivalence-bad: the check passed a changed netlist"; exit 1; \
	else \
	  echo "equivalence-bad: the check failed on the changed netlist"; \
	fi

queue-model:
	python3 model/queue_model.py --quick --spots 16

# Own simulation checks on the routed netlist
CI_TESTS := $(MAKE) tests TEST_CHECKPOINT=$(FLOW)/final/final.odb

ci: bench
	$(MAKE) layout check-route check-route-bad check-floorplan check-floorplan-bad check-floorplan-final \
	  check-floorplan-spares-bad check-pins check-pins-final check-pins-bad clear-arcs clear-arcs-bad early \
	  equivalence queue-model
	$(MAKE) bench-bad reset-garbage reset-garbage-bad
	$(CI_TESTS)

# Everything from a clean checkout to GDS, the sign-off command and the
# project's own checks of the final layout. Runs outside CI (about an hour).
# A failing own check does not stop the others or the sign-off; the run
# lists every failed step at the end and fails.
signoff: layout
	@failed=""; \
	$(MAKE) -k clock-report utilization check-gds check-route check-floorplan check-floorplan-final \
	  check-pins check-pins-final check-pins-bad clear-arcs clear-arcs-bad path-groups equivalence handoff \
	  || failed="$$failed own-checks"; \
	$(MAKE) -k bench-bad reset-garbage reset-garbage-bad || failed="$$failed faulty-inputs"; \
	$(CI_TESTS) || failed="$$failed tests"; \
	mkdir -p $(SIGNOFF_DIR); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full \
	  || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
