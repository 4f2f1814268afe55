# PMCW block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

include tools/synth.mk
include tools/pnr.mk

# Placed layouts for the early sign-off runs
PLACED_DEF_pmcw_asap7 ?= build/pmcw_asap7/place/pmcw_top.def
PLACED_DEF_pmcw_ihp ?= build/pmcw_ihp/place/pmcw_top.def

# Run the mutants with the bench, unless MUTANTS is set to no
MUTANTS ?= yes
bench_checks = lock,design,bench$(if $(filter yes,$(MUTANTS)),$(comma)mutants)

.PHONY: bench params early-asap7 early-ihp ci

# Bench on the RTL of both levels
bench:
	status=0; \
	signoff run signoff/pmcw_asap7.toml --only $(bench_checks) -j $(THREADS) --out build/pmcw_asap7/signoff_bench || status=1; \
	signoff run signoff/pmcw_ihp.toml --only $(bench_checks) -j $(THREADS) --out build/pmcw_ihp/signoff_bench || status=1; \
	exit $$status

# Bench at other sizes
params:
	bash tests/run_params.sh

# Constraints and taps on the placed layout
early-asap7:
	signoff run signoff/pmcw_asap7.toml --early $(PLACED_DEF_pmcw_asap7) -j $(THREADS) --out build/pmcw_asap7/signoff_early
early-ihp:
	signoff run signoff/pmcw_ihp.toml --early $(PLACED_DEF_pmcw_ihp) -j $(THREADS) --out build/pmcw_ihp/signoff_early

# Every step of CI, run to the end, with a count of passes and failures
CI_STEPS = bench synth-asap7 synth-ihp place-asap7 place-ihp check-floorplan-asap7 check-floorplan-ihp \
  eqcheck-asap7 eqcheck-ihp early-asap7 early-ihp params
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step EQCHECK_STAGE=place; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
