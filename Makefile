# PMCW block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/checks.mk
include tools/records.mk

# Placed layouts for the early sign-off runs
PLACED_DEF_pmcw_asap7 ?= build/pmcw_asap7/place/pmcw_top.def
PLACED_DEF_pmcw_ihp ?= build/pmcw_ihp/place/pmcw_top.def

# Run coverage and the mutants with the bench, the mutants unless MUTANTS is set to no
MUTANTS ?= yes
bench_checks = lock,design,bench,coverage$(if $(filter yes,$(MUTANTS)),$(comma)mutants)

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
  equivalence-asap7 equivalence-ihp early-asap7 early-ihp params
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step EQUIVALENCE_STAGE=place; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: both levels rebuilt to GDS side by side, the sign-off command on each level in turn, then the project's own
# checks. Every step runs to the end. A sign-off run counts as passed only with the verdict SIGNOFF PASS, since an open or partial
# verdict does not sign the level off.
SIGNOFF_KITS = asap7 ihp
SIGNOFF_ARGS ?=

# Layout of each level, with the DRC ECO on the routed ASAP7 database
.PHONY: layout-asap7 layout-ihp
layout-asap7: final-asap7 eco-asap7 handoff-asap7
layout-ihp: final-ihp handoff-ihp
.PHONY: signoff
signoff:
	@passed=0; failed=0; summary=(); \
	record() { \
	  if [ "$$2" = 0 ]; then passed=$$((passed + 1)); summary+=("PASS  $$1"); \
	  else failed=$$((failed + 1)); summary+=("FAIL  $$1"); fi; \
	}; \
	builds=(); \
	for kit in $(SIGNOFF_KITS); do \
	  echo "signoff: build pmcw_$$kit to GDS, log in build/pmcw_$$kit/layout.log"; \
	  mkdir -p build/pmcw_$$kit; \
	  $(MAKE) --no-print-directory layout-$$kit > build/pmcw_$$kit/layout.log 2>&1 & \
	  builds+=($$!); \
	done; \
	index=0; \
	for kit in $(SIGNOFF_KITS); do \
	  status=0; wait $${builds[$$index]} || status=1; index=$$((index + 1)); \
	  if [ $$status -ne 0 ]; then tail -20 build/pmcw_$$kit/layout.log; fi; \
	  record "build pmcw_$$kit to GDS" $$status; \
	done; \
	for kit in $(SIGNOFF_KITS); do \
	  echo "signoff: sign-off run of pmcw_$$kit"; \
	  status=0; mkdir -p build/pmcw_$$kit; \
	  signoff run signoff/pmcw_$$kit.toml $(SIGNOFF_ARGS) -j $(THREADS) --out build/pmcw_$$kit/signoff 2>&1 | tee build/pmcw_$$kit/signoff.log || status=1; \
	  verdict=$$(grep -E '^SIGNOFF ' build/pmcw_$$kit/signoff.log | tail -1 || true); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	  record "sign-off run of pmcw_$$kit: $${verdict:-no verdict}" $$status; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  status=0; $(MAKE) --no-print-directory $$check || status=1; \
	  record "$$check" $$status; \
	done; \
	echo "signoff: summary"; \
	printf '  %s\n' "$${summary[@]}"; \
	echo "  N/A   flat timing across a hierarchy: both levels are flat blocks with no partitions"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# TopMetal2 spacing of the IHP layout, the kit's TM2.bR
PYTHON_EXE ?= /opt/eda/bin/python3
OWN_CHECKS += check-topmetal2-ihp
.PHONY: check-topmetal2-ihp
check-topmetal2-ihp:
	$(PYTHON_EXE) scripts/check_topmetal2.py build/pmcw_ihp/final/pmcw_top.gds
