# Continuous integration and sign-off, included by the top-level Makefile

SIGNOFF_CONFIG := signoff/nzara_dil.toml
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: ci bench early equivalence equivalence-bad queue-model signoff

# Testbench, coverage and mutants on the RTL
BENCH_CHECKS := lock,design,bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/bench

# Constraints of both modes on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/$(TOP).def --out $(SIGNOFF_DIR)/early

# The flow's last netlist against the RTL, scan outputs left out
EQUIVALENCE_CHECKPOINT := $(FLOW)/place/place.odb
equivalence: synth
	$(MAKE) netlist TEST_CHECKPOINT=$(EQUIVALENCE_CHECKPOINT)
	$(EQUIVALENCE) $(TEST_NETLIST) $(FLOW)/synth/stages $(BUILD)/equivalence

# The check must fail on a copy of the netlist with one gate changed
equivalence-bad: equivalence
	@scratch=$(BUILD)/equivalence_bad; mkdir -p $$scratch; \
	python3 scripts/mutate_netlist.py $(TEST_NETLIST) -o $$scratch/netlist.v; \
	if $(EQUIVALENCE) $$scratch/netlist.v $(FLOW)/synth/stages $$scratch/run; then \
	  echo "equivalence-bad: the check passed a changed netlist"; exit 1; \
	else \
	  echo "equivalence-bad: the check failed on the changed netlist"; \
	fi

queue-model:
	python3 model/queue_model.py --quick

ci: bench flow check-floorplan check-floorplan-bad early equivalence queue-model tests
