# ==============================================================================
# Makefile : build, check and hand-off targets of the regenerator
# ==============================================================================

SHELL        := /bin/bash
PYTHON       ?= /usr/bin/python3
SIGNOFF      ?= signoff
CONFIG       := signoff/regen.toml
BUILD        := build
THREADS      ?= 6

.PHONY: all help cases cases-check bench bench-sweep mutants ci

all: help

help:
	@echo "targets: cases cases-check bench bench-sweep mutants ci synth floorplan place cts route finish eco"
	@echo "         signoff own-checks self-tests handoff check-placed check-floorplan check-chains"
	@echo "         check-clocks check-utilization check-topmetal2 occ-sim-rtl occ-sim-netlist"
	@echo "         fourstate-rtl fourstate-netlist shift-sim picture handoff-self-test"

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/regen_model.py --write tests/cases

cases-check:
	rm -rf $(BUILD)/cases-check
	mkdir -p $(BUILD)/cases-check
	$(PYTHON) model/regen_model.py --self-test
	$(PYTHON) model/regen_model.py --write $(BUILD)/cases-check
	diff -r -q tests/cases $(BUILD)/cases-check

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# Every bench run at each seed of SWEEP_SEEDS and at two clk_core periods,
# since the outcome of a reset or a restart depends on the phase of clk_smp
# against clk_core, which the seed sets. The sign-off's bench check takes
# one seed a run.
SWEEP_SEEDS  ?= 1-32
SWEEP_JOBS   ?= 8

bench-sweep:
	$(PYTHON) scripts/bench_sweep/bench_sweep.py --work $(BUILD)/sweep --seeds $(SWEEP_SEEDS) --jobs $(SWEEP_JOBS)

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

-include flow/flow.mk

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

-include scripts/checks.mk

# ------------------------------------------------------------------------------
# Functional ECO of a released database
# ------------------------------------------------------------------------------

-include scripts/change.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash .ci/checks.sh
