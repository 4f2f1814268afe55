# PMCW block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
THREADS ?= 4

include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/view_timing.mk
include tools/view_abstract.mk
include tools/checks.mk
include tools/records.mk
include tools/eco2.mk

# Placed layouts for the early sign-off runs
PLACED_DEF_pmcw_asap7 ?= build/pmcw_asap7/place/pmcw_top.def
PLACED_DEF_pmcw_ihp ?= build/pmcw_ihp/place/pmcw_top.def

# Run coverage and the mutants with the bench, the mutants unless MUTANTS is set to no
MUTANTS ?= yes
bench_checks = lock,design,bench,coverage$(if $(filter yes,$(MUTANTS)),$(comma)mutants)

.PHONY: bench params early-asap7 early-ihp ci

# Bench on the RTL of several levels side by side, each printed when all are done
define bench_set
mkdir -p $(addprefix build/,$(1))
status=0; runs=(); \
for level in $(1); do \
  signoff run signoff/$$level.toml --only $(bench_checks) -j $(THREADS) --out build/$$level/signoff_bench \
    > build/$$level/signoff_bench.log 2>&1 & \
  runs+=($$!); \
done; \
for run in "$${runs[@]}"; do wait $$run || status=1; done; \
cat $(foreach level,$(1),build/$(level)/signoff_bench.log); \
exit $$status
endef

bench: fix-source
	$(call bench_set,pmcw_asap7 pmcw_ihp)

# Bench at other sizes
params: fix-source
	bash $(FIX_SOURCE)/tests/run_params.sh

# Constraints and taps on the placed layout
early-asap7:
	signoff run signoff/pmcw_asap7.toml --early $(PLACED_DEF_pmcw_asap7) -j $(THREADS) --out build/pmcw_asap7/signoff_early
early-ihp:
	signoff run signoff/pmcw_ihp.toml --early $(PLACED_DEF_pmcw_ihp) -j $(THREADS) --out build/pmcw_ihp/signoff_early

# Release 1.1 levels: bench, coverage and mutants on the patched copy, and the early run on its synthesized netlist
.PHONY: bench-eco1 early-asap7-eco1 early-ihp-eco1 params-eco1
bench-eco1: eco-source
	$(call bench_set,pmcw_asap7_eco1 pmcw_ihp_eco1)
early-asap7-eco1: synth-asap7-eco1
	signoff run signoff/pmcw_asap7_eco1.toml --early build/pmcw_asap7_eco1/synth/pmcw_top.v -j $(THREADS) \
	  --out build/pmcw_asap7_eco1/signoff_early
early-ihp-eco1: synth-ihp-eco1
	signoff run signoff/pmcw_ihp_eco1.toml --early build/pmcw_ihp_eco1/synth/pmcw_top.v -j $(THREADS) \
	  --out build/pmcw_ihp_eco1/signoff_early
params-eco1: eco-source
	bash $(ECO_SOURCE)/tests/run_params.sh

# 250 MHz grade: bench, coverage and mutants on the patched copy at the grade's clocks, alone or beside the release 1.1 levels,
# and the early run on its placed layout
PLACED_DEF_pmcw_ihp_250 ?= build/pmcw_ihp_250/place/pmcw_top.def
.PHONY: bench-250 bench-patched early-ihp-250
bench-250: eco-source
	$(call bench_set,pmcw_ihp_250)
bench-patched: eco-source eight-bin-source
	$(call bench_set,pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin)
early-ihp-250: $(PLACED_DEF_pmcw_ihp_250)
	signoff run signoff/pmcw_ihp_250.toml --early $(PLACED_DEF_pmcw_ihp_250) -j $(THREADS) --out build/pmcw_ihp_250/signoff_early

# Eight-bin derivative: bench, coverage and mutants on its copy with the eight-bin cases, and in CI its chain from synthesis
# to the early run on the placed layout as one step in the background
PLACED_DEF_pmcw_asap7_8bin ?= build/pmcw_asap7_8bin/place/pmcw_top.def
.PHONY: bench-8bin early-asap7-8bin chain-asap7-8bin
bench-8bin: eight-bin-source
	$(call bench_set,pmcw_asap7_8bin)
early-asap7-8bin: $(PLACED_DEF_pmcw_asap7_8bin)
	signoff run signoff/pmcw_asap7_8bin.toml --early $(PLACED_DEF_pmcw_asap7_8bin) -j $(THREADS) \
	  --out build/pmcw_asap7_8bin/signoff_early
chain-asap7-8bin:
	@failed=0; \
	for step in synth-asap7-8bin place-asap7-8bin check-floorplan-asap7-8bin equivalence-asap7-8bin early-asap7-8bin; do \
	  echo "chain: $$step at $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "chain: $$step failed"; }; \
	done; \
	test $$failed -eq 0

# ECO 2 level in CI: its bench, coverage and mutants on the patched copy, the synthesis of that copy and the early run
# on it, as one lane beside the other steps
.PHONY: early-asap7-8bin-eco2 lane-asap7-8bin-eco2
early-asap7-8bin-eco2: synth-asap7-8bin-eco2
	signoff run signoff/pmcw_asap7_8bin_eco2.toml --early build/pmcw_asap7_8bin_eco2/synth/pmcw_top.v -j $(THREADS) \
	  --out build/pmcw_asap7_8bin_eco2/signoff_early
lane-asap7-8bin-eco2:
	@failed=0; \
	for step in bench-eco2 synth-asap7-8bin-eco2 early-asap7-8bin-eco2; do \
	  echo "lane: $$step at $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "lane: $$step failed"; }; \
	done; \
	test $$failed -eq 0

# Every step of CI, run to the end, with a count of passes and failures. A step named start-X runs X in the background,
# with its log in build/ci, and wait-X counts it when it ends. The patched, eight-bin and ECO 2 copies are written
# first, so that no two steps write them at once. The ECO 2 lane then starts, and the derivative's chain starts once
# the release's ASAP7 placement has written the floorplan whose pin order it takes.
CI_STEPS = fix-source eco-source eight-bin-source eco2-source start-lane-asap7-8bin-eco2 bench synth-asap7 synth-ihp place-asap7 \
  start-chain-asap7-8bin place-ihp check-floorplan-asap7 check-floorplan-ihp equivalence-asap7 equivalence-ihp \
  early-asap7 early-ihp params bench-patched start-params-eco1 synth-asap7-eco1 synth-ihp-eco1 early-asap7-eco1 \
  early-ihp-eco1 place-asap7-eco1 check-floorplan-asap7-eco1 equivalence-asap7-eco1 place-ihp-eco1 check-floorplan-ihp-eco1 \
  equivalence-ihp-eco1 synth-ihp-250 place-ihp-250 check-floorplan-ihp-250 equivalence-ihp-250 early-ihp-250 \
  wait-chain-asap7-8bin wait-params-eco1 wait-lane-asap7-8bin-eco2
ci:
	@passed=0; failed=0; declare -A background; mkdir -p build/ci; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step at $$(date -u +%H:%M:%S)"; \
	  case $$step in \
	    start-*) \
	      $(MAKE) --no-print-directory $${step#start-} EQUIVALENCE_STAGE=place > build/ci/$${step#start-}.log 2>&1 & \
	      background[$${step#start-}]=$$!; \
	      continue;; \
	    wait-*) \
	      status=0; wait $${background[$${step#wait-}]} || status=1; \
	      cat build/ci/$${step#wait-}.log;; \
	    *) \
	      status=0; $(MAKE) --no-print-directory $$step EQUIVALENCE_STAGE=place || status=1;; \
	  esac; \
	  if [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: the levels rebuilt to GDS by kit side by side, the sign-off command on the levels in lanes side by side, then
# the project's own checks. Every step runs to the end. A sign-off run counts as passed only with the verdict SIGNOFF PASS, since an open or partial
# verdict does not sign the level off.
SIGNOFF_KITS = asap7 ihp
SIGNOFF_LEVELS = pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2
# Sign-off runs side by side in three lanes, each lane's levels in turn
SIGNOFF_LANES = pmcw_asap7,pmcw_asap7_eco1,pmcw_asap7_8bin pmcw_ihp,pmcw_ihp_eco1 pmcw_ihp_250,pmcw_asap7_8bin_eco2
SIGNOFF_ARGS ?=
# Own checks run four at a time, each with its log in build/own_checks
CHECK_LANES ?= 4

# Layout of each level, with the routing ECO on the final ASAP7 database. The release 1.1 levels are laid out from the
# patched copy in the release outline, after the release level whose floorplan gives them their pins.
.PHONY: layout-asap7 layout-ihp layout-asap7-eco1 layout-ihp-eco1
layout-asap7: final-asap7 eco-asap7 handoff-views-asap7
layout-ihp: final-ihp handoff-views-ihp
layout-asap7-eco1: eco-source synth-asap7-eco1 final-asap7-eco1 eco-asap7-eco1 handoff-views-asap7-eco1
layout-ihp-eco1: eco-source synth-ihp-eco1 final-ihp-eco1 handoff-views-ihp-eco1

# The 250 MHz grade, built after the IHP release, whose floorplan gives it its pins
.PHONY: layout-ihp-250
layout-ihp-250: eco-source synth-ihp-250 final-ihp-250 handoff-views-ihp-250

# The eight-bin derivative with its spare cells, built after the ASAP7 release, whose floorplan gives it its pin order,
# with the routing ECO. ECO 2 follows on its signed layout (layout-asap7-8bin-eco2).
.PHONY: layout-asap7-8bin
layout-asap7-8bin: eight-bin-source synth-asap7-8bin final-asap7-8bin eco-asap7-8bin handoff-views-asap7-8bin
.PHONY: signoff
signoff:
	@SIGNOFF_KITS="$(SIGNOFF_KITS)" SIGNOFF_LEVELS="$(SIGNOFF_LEVELS)" SIGNOFF_LANES="$(SIGNOFF_LANES)" \
	  SIGNOFF_ARGS="$(SIGNOFF_ARGS)" THREADS="$(THREADS)" CHECK_LANES="$(CHECK_LANES)" OWN_CHECKS="$(OWN_CHECKS)" \
	  MAKE="$(MAKE)" bash flow/signoff.sh

# TopMetal2 spacing of the IHP layout, the kit's TM2.bR
PYTHON_EXE ?= /opt/eda/bin/python3
OWN_CHECKS += check-topmetal2-ihp
.PHONY: check-topmetal2-ihp
check-topmetal2-ihp:
	$(PYTHON_EXE) scripts/check_topmetal2.py build/pmcw_ihp/final/pmcw_top.gds
.PHONY: check-topmetal2-ihp-eco1
check-topmetal2-ihp-eco1:
	$(PYTHON_EXE) scripts/check_topmetal2.py build/pmcw_ihp_eco1/final/pmcw_top.gds
.PHONY: check-topmetal2-ihp-250
check-topmetal2-ihp-250:
	$(PYTHON_EXE) scripts/check_topmetal2.py build/pmcw_ihp_250/final/pmcw_top.gds

# Own checks of the 250 MHz grade
OWN_CHECKS += check-scan-ihp-250 check-reset-ihp-250 check-utilization-ihp-250 check-slice-ihp-250 check-topmetal2-ihp-250

# Own checks of the eight-bin derivative
OWN_CHECKS += check-scan-asap7-8bin check-reset-asap7-8bin check-utilization-asap7-8bin check-slice-asap7-8bin \
  check-vt-share-asap7-8bin

# Own checks of the metal-only ECO of the derivative
OWN_CHECKS += check-scan-asap7-8bin-eco2 check-reset-asap7-8bin-eco2 check-utilization-asap7-8bin-eco2 \
  check-slice-asap7-8bin-eco2 check-vt-share-asap7-8bin-eco2

# Own checks of the release 1.1 levels
OWN_CHECKS += $(foreach level,asap7-eco1 ihp-eco1,check-scan-$(level) check-reset-$(level) check-utilization-$(level) \
  check-slice-$(level)) check-vt-share-asap7-eco1 check-topmetal2-ihp-eco1

# Hand-off of a level: the views of its signed-off database, then every check of the views, each run to the end
VIEW_CHECKS = view-parasitics view-timing view-abstract view-geometry view-openroad view-grid
define handoff_checks
.PHONY: handoff-$(1)
handoff-$(1): handoff-views-$(1)
	@failed=0; \
	for check in $(addsuffix -$(1),$(VIEW_CHECKS)); do \
	  echo "handoff: $$$$check"; \
	  $(MAKE) --no-print-directory $$$$check || { failed=$$$$((failed + 1)); echo "handoff: $$$$check failed"; }; \
	done; \
	echo "handoff: the views of $(1) pass $$$$(( $(words $(VIEW_CHECKS)) - failed )) of $(words $(VIEW_CHECKS)) checks"; \
	test $$$$failed -eq 0
endef
$(foreach kit,asap7 ihp asap7-eco1 ihp-eco1 ihp-250 asap7-8bin asap7-8bin-eco2,$(eval $(call handoff_checks,$(kit))))

.PHONY: handoff
handoff: handoff-asap7-eco1 handoff-ihp-eco1 handoff-ihp-250 handoff-asap7-8bin handoff-asap7-8bin-eco2

# The sign-off run builds the views with the layout and checks them with the project's own checks
OWN_CHECKS += $(foreach check,$(VIEW_CHECKS),$(check)-asap7 $(check)-ihp $(check)-asap7-eco1 $(check)-ihp-eco1 $(check)-ihp-250 \
  $(check)-asap7-8bin $(check)-asap7-8bin-eco2)
check-faults: fault-view-parasitics fault-view-timing fault-view-abstract fault-view-pins fault-view-geometry fault-view-grid \
  fault-release-views fault-lef-compare fault-case-slack fault-eco2-unpatched fault-eco2-commit-clears \
  fault-view-unconstrained fault-eco2-net-complement fault-feed-points

# Views of every level, which must equal the tables but for the dates in the GDS and SPEF
# The tables come from the clean-checkout run of the release (K19), and a clean checkout must build the same views.
RELEASED_LEVELS := pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2
RELEASE_CHANGED_asap7 :=
RELEASE_CHANGED_ihp :=
OWN_CHECKS += check-release-views
.PHONY: check-release-views
check-release-views:
	@failed=0; \
	$(foreach level,$(RELEASED_LEVELS),python3 scripts/view_compare.py --reference-table runs/release_views/$(level).tsv \
	  --views build/$(level)/handoff --changed $(RELEASE_CHANGED_$($(level)_KIT)) || failed=$$((failed + 1));) \
	test $$failed -eq 0

# Write the tables of the released levels' views from this build, for the check of a later release
# Name the run and release in RELEASE_VIEWS_FROM, for example RELEASE_VIEWS_FROM="from run K9, release 1.3"
.PHONY: release-view-tables
release-view-tables:
	@test -n "$(RELEASE_VIEWS_FROM)" || { echo "release-view-tables: set RELEASE_VIEWS_FROM"; exit 1; }
	$(foreach level,$(RELEASED_LEVELS),python3 scripts/view_compare.py --reference build/$(level)/handoff \
	  --views build/$(level)/handoff --write-table runs/release_views/$(level).tsv \
	  --title "Hand-off views of $(level) $(RELEASE_VIEWS_FROM)" &&) true

# Abstract of the derivative, which must equal release 1.3's (run K9) now that it carries spare cells, and that of
# the ECO 2 level, which must equal the derivative's
OWN_CHECKS += check-lef-asap7-8bin check-lef-asap7-8bin-eco2
.PHONY: check-lef-asap7-8bin check-lef-asap7-8bin-eco2
check-lef-asap7-8bin:
	rm -rf build/pmcw_asap7_8bin/lef_check
	mkdir -p build/pmcw_asap7_8bin/lef_check
	cp $(pmcw_asap7_8bin_HANDOFF)/pmcw_top.lef build/pmcw_asap7_8bin/lef_check/
	python3 scripts/view_compare.py --reference-table runs/release_views/pmcw_asap7_8bin_lef.tsv \
	  --views build/pmcw_asap7_8bin/lef_check
check-lef-asap7-8bin-eco2:
	python3 scripts/lef_compare.py --reference $(pmcw_asap7_8bin_HANDOFF)/pmcw_top.lef \
	  --lef $(pmcw_asap7_8bin_eco2_HANDOFF)/pmcw_top.lef

# Equivalence of the ECO 2 netlist with the ECO 2 RTL
OWN_CHECKS += equivalence-final-asap7-8bin-eco2
.PHONY: equivalence-final-asap7-8bin-eco2
equivalence-final-asap7-8bin-eco2:
	$(MAKE) --no-print-directory equivalence-asap7-8bin-eco2 EQUIVALENCE_STAGE=final

# Abstract of the grade, which must equal the release 1.1 IHP abstract but for its antenna figures
OWN_CHECKS += check-lef-ihp-250
.PHONY: check-lef-ihp-250
check-lef-ihp-250:
	python3 scripts/lef_compare.py --reference $(pmcw_ihp_eco1_HANDOFF)/pmcw_top.lef --lef $(pmcw_ihp_250_HANDOFF)/pmcw_top.lef

# A slot script changed by one line, and an abstract with one pin moved, on which the two comparisons must fail
.PHONY: fault-release-views fault-lef-compare
fault-release-views:
	rm -rf $(FAULTS_DIR)/release_views
	mkdir -p $(FAULTS_DIR)/release_views
	cp -r $(pmcw_ihp_HANDOFF) $(FAULTS_DIR)/release_views/handoff
	sed -i '5s/0.015000/0.016000/' $(FAULTS_DIR)/release_views/handoff/slots.tcl
	if python3 scripts/view_compare.py --reference-table runs/release_views/pmcw_ihp.tsv \
	  --views $(FAULTS_DIR)/release_views/handoff 2>&1 | tee $(FAULTS_DIR)/release_views/check.log; then \
	  echo "fault release_views_slot: missed"; exit 1; fi
	grep -q '^view compare: slots.tcl is changed, no change was expected' $(FAULTS_DIR)/release_views/check.log
	@echo "fault release_views_slot: caught"
fault-lef-compare:
	rm -rf $(FAULTS_DIR)/lef_compare
	mkdir -p $(FAULTS_DIR)/lef_compare
	cp $(pmcw_ihp_250_HANDOFF)/pmcw_top.lef $(FAULTS_DIR)/lef_compare/pmcw_top.lef
	python3 tests/faults/lef_pin_moved.py $(FAULTS_DIR)/lef_compare/pmcw_top.lef chip_data[0]
	if python3 scripts/lef_compare.py --reference $(pmcw_ihp_eco1_HANDOFF)/pmcw_top.lef \
	  --lef $(FAULTS_DIR)/lef_compare/pmcw_top.lef 2>&1 | tee $(FAULTS_DIR)/lef_compare/check.log; then \
	  echo "fault lef_pin_moved: missed"; exit 1; fi
	grep -q '^lef compare: line .* was .RECT' $(FAULTS_DIR)/lef_compare/check.log
	@echo "fault lef_pin_moved: caught"

# The IHP final stage rerun from its routed database on a sign-off configuration whose first VDD source is moved 1 um,
# which must stop with its own message and leave no final layout. The routed database is taken as it stands.
FEED_FAULT := $(FAULTS_DIR)/feed_points
.PHONY: fault-feed-points
fault-feed-points:
	$(call need_file,$(pmcw_ihp_ROUTE)/8_detail_route.odb,fault feed_point_moved)
	rm -rf $(FEED_FAULT)
	mkdir -p $(FEED_FAULT)
	cp signoff/pmcw_ihp.toml $(FEED_FAULT)/pmcw_ihp.toml
	python3 tests/faults/feed_point_moved.py $(FEED_FAULT)/pmcw_ihp.toml
	if $(MAKE) --no-print-directory $(FEED_FAULT)/final/pmcw_top.def -o $(pmcw_ihp_ROUTE)/8_detail_route.odb \
	  pmcw_ihp_FINAL=$(FEED_FAULT)/final pmcw_ihp_SIGNOFF=$(FEED_FAULT)/pmcw_ihp.toml 2>&1 | tee $(FEED_FAULT)/check.log; then \
	  echo "fault feed_point_moved: missed"; exit 1; fi
	grep -q '^final: FAIL the VDD sources of $(FEED_FAULT)/pmcw_ihp.toml differ from the strap ends' $(FEED_FAULT)/check.log
	grep -q '^final: VDD sources off the strap ends 1 of [0-9]*, strap ends without a source 1 of [0-9]*$$' $(FEED_FAULT)/check.log
	grep -q '^final: VDD source TopMetal1 [0-9.]* [0-9.]* is no strap end$$' $(FEED_FAULT)/check.log
	grep -q '^final: PASS the VSS sources of $(FEED_FAULT)/pmcw_ihp.toml are the strap ends$$' $(FEED_FAULT)/check.log
	grep -q '^final: FAIL no final layout is written' $(FEED_FAULT)/check.log
	@for file in $(addprefix $(FEED_FAULT)/final/pmcw_top.,odb def v); do \
	  if [ -e $$file ]; then echo "fault feed_point_moved: the failed stage left $$file"; exit 1; fi; \
	done
	@echo "fault feed_point_moved: caught"

# Parasitics of the hand-off views, read with the netlist and the stand-alone constraints in the timer that sign-off
# runs, each mode and corner in a session of its own. Every loaded net must have parasitics, and the worst slacks must
# equal the figures of the level's sign-off run (runs/signoff_timing.csv for release 1.0, runs/signoff_timing_eco1.csv
# for the release 1.1 levels, runs/signoff_timing_250.csv for the 250 MHz grade). The tolerance is 1 ps on both kits, where
# sign-off prints to 1 fs and the same reference registers give the same slacks. It is a thirtieth of the setup
# uncertainty of ASAP7 and far below any change of a port budget.
TIMER_EXE ?= sta
VIEW_PARASITICS_TOLERANCE_asap7 := 1.0
VIEW_PARASITICS_UNIT_asap7 := ps
VIEW_PARASITICS_TOLERANCE_ihp := 0.001
VIEW_PARASITICS_UNIT_ihp := ns
VIEW_CHECKS_ROOT ?= build/viewchecks
SIGNOFF_FIGURES ?= runs/signoff_timing.csv
SIGNOFF_FIGURES_ECO1 ?= runs/signoff_timing_eco1.csv
SIGNOFF_FIGURES_250 ?= runs/signoff_timing_250.csv
SIGNOFF_FIGURES_8BIN ?= runs/signoff_timing_8bin.csv
SIGNOFF_FIGURES_8BIN_ECO2 ?= runs/signoff_timing_8bin_eco2.csv

# Geometry of the abstract: every pin free of the obstruction of its layer by a clearance that no wire fits in, every
# wiring layer of the block closed elsewhere, and the chip's layers open
VIEW_WIRING_asap7 := M1 M2 M3 M4 M5 M6 M7 M8 M9
VIEW_WIRING_ihp := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
view_geometry = python3 scripts/check_abstract.py --tech $(call view_tech_lef,$(1)) --lef $(2) --wiring $(VIEW_WIRING_$(1)) \
  --free $(HANDOFF_FREE_$(1)) $(HANDOFF_STRAP_ENDS_$(1))

define view_geometry_level
.PHONY: view-geometry-$($(1)_NAME)
view-geometry-$($(1)_NAME):
	@test -f $$($(1)_HANDOFF)/pmcw_top.lef || { echo "abstract check: cannot read $$($(1)_HANDOFF)/pmcw_top.lef"; \
	  echo "abstract check: FAIL"; exit 1; }
	mkdir -p $(VIEW_CHECKS_ROOT)/$(1)/geometry
	$$(call view_geometry,$($(1)_KIT),$$($(1)_HANDOFF)/pmcw_top.lef) 2>&1 | tee $(VIEW_CHECKS_ROOT)/$(1)/geometry/check.log
endef
$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2,$(eval $(call view_geometry_level,$(level))))

# Damaged abstracts, on each of which the geometry check must fail with its own message
GEOMETRY_FAULTS = $(CHECKS_ROOT)/faults/geometry
define geometry_fault
mkdir -p $(GEOMETRY_FAULTS)
cp $($(2)_HANDOFF)/pmcw_top.lef $(GEOMETRY_FAULTS)/$(1).lef
python3 tests/faults/$(1).py $(GEOMETRY_FAULTS)/$(1).lef
if $(call view_geometry,$($(2)_KIT),$(GEOMETRY_FAULTS)/$(1).lef) 2>&1 | tee $(GEOMETRY_FAULTS)/$(1).log; then \
  echo "fault $(1): missed"; exit 1; fi
grep -q '^abstract check: $(3)' $(GEOMETRY_FAULTS)/$(1).log
grep -q '^abstract check: FAIL' $(GEOMETRY_FAULTS)/$(1).log
@echo "fault $(1): caught"
endef

.PHONY: fault-view-geometry
fault-view-geometry:
	$(call geometry_fault,abstract_pin_covered,pmcw_asap7,pin rx_data\[40\] on M4 is covered by the obstruction)
	$(call geometry_fault,abstract_wide_cutout,pmcw_ihp,a wire fits beside pin chip_data\[0\] on Metal2)
	$(call geometry_fault,abstract_strap_covered,pmcw_ihp,pin VDD on TopMetal1 is covered by the obstruction)

define view_parasitics_level
$(1)_VIEW_INPUT ?= $$($(1)_HANDOFF)
$(1)_VIEW_PARASITICS ?= $(VIEW_CHECKS_ROOT)/$(1)/parasitics

.PHONY: view-parasitics-$($(1)_NAME)
view-parasitics-$($(1)_NAME):
	@for file in pmcw_top.v $$(foreach corner,slow fast,pmcw_top_$$(corner).spef pmcw_top_func_$$(corner).sdc \
	  pmcw_top_shift_$$(corner).sdc); do \
	  test -f $$($(1)_VIEW_INPUT)/$$$$file || { echo "view parasitics: cannot read $$($(1)_VIEW_INPUT)/$$$$file"; \
	    echo "view parasitics: FAIL"; exit 1; }; \
	done
	rm -rf $$($(1)_VIEW_PARASITICS)
	mkdir -p $$($(1)_VIEW_PARASITICS)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "view parasitics: $(1) $$$$mode mode at the $$$$corner corner"; \
	    FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_VIEWS=$$($(1)_VIEW_INPUT) \
	      FLOW_ANNOTATION=$$($(1)_VIEW_PARASITICS)/annotation_$$$${mode}_$$$$corner.tsv \
	      FLOW_SLACKS=$$($(1)_VIEW_PARASITICS)/slacks_$$$${mode}_$$$$corner.tsv \
	      $(TIMER_EXE) -no_init -exit flow/common/view_parasitics.tcl 2>&1 | grep -v '^Warning 1212:' \
	      | tee $$($(1)_VIEW_PARASITICS)/$$$${mode}_$$$$corner.log; \
	    if grep -E '^(Error|Warning 0*(36[0-9]|47[1-3]):)' $$($(1)_VIEW_PARASITICS)/$$$${mode}_$$$$corner.log; then \
	      echo "view parasitics: the $$$$mode mode at the $$$$corner corner did not read cleanly"; \
	      echo "view parasitics: FAIL"; exit 1; fi; \
	  done; \
	done
	python3 scripts/view_parasitics.py --level $(1) --unit $(VIEW_PARASITICS_UNIT_$($(1)_KIT)) \
	  --tolerance $(VIEW_PARASITICS_TOLERANCE_$($(1)_KIT)) --figures $(if $(findstring _eco1,$(1)),$(SIGNOFF_FIGURES_ECO1),$(if $(findstring _250,$(1)),$(SIGNOFF_FIGURES_250),$(if $(findstring _eco2,$(1)),$(SIGNOFF_FIGURES_8BIN_ECO2),$(if $(findstring _8bin,$(1)),$(SIGNOFF_FIGURES_8BIN),$(SIGNOFF_FIGURES))))) \
	  $$(foreach mode,func shift,$$(foreach corner,slow fast,--run $$(mode) $$(corner) \
	    $$($(1)_VIEW_PARASITICS)/annotation_$$(mode)_$$(corner).tsv $$($(1)_VIEW_PARASITICS)/slacks_$$(mode)_$$(corner).tsv)) \
	  2>&1 | tee $$($(1)_VIEW_PARASITICS)/compare.txt
endef

$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2,$(eval $(call view_parasitics_level,$(level))))

# Views whose parasitics leave out one loaded net, which the check must fail on with its own message
.PHONY: fault-view-parasitics
fault-view-parasitics:
	rm -rf $(FAULTS_DIR)/view_parasitics
	mkdir -p $(FAULTS_DIR)/view_parasitics/handoff
	cp $(addprefix $(pmcw_ihp_HANDOFF)/,pmcw_top.v pmcw_top_slow.spef pmcw_top_fast.spef pmcw_top_func_slow.sdc \
	  pmcw_top_func_fast.sdc pmcw_top_shift_slow.sdc pmcw_top_shift_fast.sdc) $(FAULTS_DIR)/view_parasitics/handoff/
	python3 tests/faults/spef_drop_net.py $(FAULTS_DIR)/view_parasitics/handoff/pmcw_top_slow.spef \
	  $(FAULTS_DIR)/view_parasitics/handoff/pmcw_top_fast.spef
	if $(MAKE) --no-print-directory view-parasitics-ihp pmcw_ihp_VIEW_INPUT=$(FAULTS_DIR)/view_parasitics/handoff \
	  pmcw_ihp_VIEW_PARASITICS=$(FAULTS_DIR)/view_parasitics/check 2>&1 | tee $(FAULTS_DIR)/view_parasitics/check.log; then \
	  echo "fault spef_drop_net: missed"; exit 1; fi
	grep -q '^view parasitics: .* drives [0-9]* loads without parasitics FAIL$$' $(FAULTS_DIR)/view_parasitics/check.log
	grep -q '^view parasitics: FAIL$$' $(FAULTS_DIR)/view_parasitics/check.log
	@echo "fault spef_drop_net: caught"

# Shift views that hold scan_en at the port, on which the check must fail with its own message
.PHONY: fault-view-unconstrained
fault-view-unconstrained:
	rm -rf $(FAULTS_DIR)/view_unconstrained
	mkdir -p $(FAULTS_DIR)/view_unconstrained/handoff
	cp $(addprefix $(pmcw_asap7_HANDOFF)/,pmcw_top.v pmcw_top_slow.spef pmcw_top_fast.spef pmcw_top_func_slow.sdc \
	  pmcw_top_func_fast.sdc pmcw_top_shift_slow.sdc pmcw_top_shift_fast.sdc) $(FAULTS_DIR)/view_unconstrained/handoff/
	python3 tests/faults/view_case_at_port.py $(FAULTS_DIR)/view_unconstrained/handoff/pmcw_top_shift_slow.sdc \
	  $(FAULTS_DIR)/view_unconstrained/handoff/pmcw_top_shift_fast.sdc
	if $(MAKE) --no-print-directory view-parasitics-asap7 pmcw_asap7_VIEW_INPUT=$(FAULTS_DIR)/view_unconstrained/handoff \
	  pmcw_asap7_VIEW_PARASITICS=$(FAULTS_DIR)/view_unconstrained/check 2>&1 | tee $(FAULTS_DIR)/view_unconstrained/check.log; then \
	  echo "fault view_case_at_port: missed"; exit 1; fi
	grep -q '^view parasitics: shift slow: [1-9][0-9]* endpoints unconstrained, which sign-off constrains (must be 0) FAIL$$' \
	  $(FAULTS_DIR)/view_unconstrained/check.log
	grep -q '^view parasitics: FAIL$$' $(FAULTS_DIR)/view_unconstrained/check.log
	@echo "fault view_case_at_port: caught"

# Releases 1.5 to 1.5.2: the mended tap changes and reset order, patched into copies of the release RTL, bench and
# model, which stay as they are. Every level builds from these copies under build/fix, where the patched case generator
# writes the cases again. Their design descriptions point into the copy, so the copy takes them with the prefix removed.
FIX_SOURCE := build/fix
FIX_PATCHES := eco/fix_rtl.patch eco/fix_model.patch eco/fix_bench.patch

.PHONY: fix-source
fix-source: $(FIX_SOURCE)/source.md5
$(FIX_SOURCE)/source.md5: $(FIX_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.py tests/*.sh) designs/pmcw_asap7.json \
  designs/pmcw_ihp.json
	@echo "fix: patched copy in $(FIX_SOURCE)"
	rm -rf $(FIX_SOURCE)/rtl $(FIX_SOURCE)/tb $(FIX_SOURCE)/model $(FIX_SOURCE)/tests $(FIX_SOURCE)/designs
	mkdir -p $(FIX_SOURCE)/designs
	cp -r rtl tb model tests $(FIX_SOURCE)/
	for design in designs/pmcw_asap7.json designs/pmcw_ihp.json; do \
	  sed 's#$(FIX_SOURCE)/##g' $$design > $(FIX_SOURCE)/$$design; \
	done
	for patch in $(FIX_PATCHES); do \
	  echo "fix: apply $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(FIX_SOURCE) < $$patch; \
	done
	python3 $(FIX_SOURCE)/model/make_cases.py
	md5sum $^ > $@

# Release 1.1: the outer code length, patched into copies of the release 1.5 RTL, bench and model in build/fix. The
# release 1.1 levels, the grade and the derivative build from this copy in build/eco1, where the patched case generator
# writes the cases again.
ECO_SOURCE := build/eco1
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/source.md5
$(ECO_SOURCE)/source.md5: $(ECO_PATCHES) $(FIX_SOURCE)/source.md5
	@echo "eco: patched copy in $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(ECO_SOURCE)/designs
	mkdir -p $(ECO_SOURCE)
	cp -r $(FIX_SOURCE)/rtl $(FIX_SOURCE)/tb $(FIX_SOURCE)/model $(FIX_SOURCE)/tests $(FIX_SOURCE)/designs $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; \
	done
	python3 $(ECO_SOURCE)/model/make_cases.py
	md5sum $^ > $@

# Release 1.3: the eight-bin derivative, the patched copy of release 1.1 with the default of NUM_BINS in pmcw_top set to 8.
# The rule stops when the copy differs from the patched RTL in anything else.
EIGHT_BIN_SOURCE := build/8bin
define eight_bin_difference
diff -r $(ECO_SOURCE)/rtl/pmcw_top.sv $(EIGHT_BIN_SOURCE)/rtl/pmcw_top.sv
4c4
<   parameter int NUM_BINS = 6
---
>   parameter int NUM_BINS = 8
endef
export eight_bin_difference

.PHONY: eight-bin-source
eight-bin-source: $(EIGHT_BIN_SOURCE)/rtl.md5 $(EIGHT_BIN_SOURCE)/cases.md5
$(EIGHT_BIN_SOURCE)/rtl.md5: $(ECO_SOURCE)/source.md5
	@echo "8bin: derivative copy in $(EIGHT_BIN_SOURCE)/rtl"
	rm -rf $(EIGHT_BIN_SOURCE)/rtl
	mkdir -p $(EIGHT_BIN_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(EIGHT_BIN_SOURCE)/rtl
	sed -i 's/^  parameter int NUM_BINS = 6$$/  parameter int NUM_BINS = 8/' $(EIGHT_BIN_SOURCE)/rtl/pmcw_top.sv
	diff -r $(ECO_SOURCE)/rtl $(EIGHT_BIN_SOURCE)/rtl > $(EIGHT_BIN_SOURCE)/rtl.diff || true
	@if ! diff <(echo "$$eight_bin_difference") $(EIGHT_BIN_SOURCE)/rtl.diff; then \
	  echo "8bin: the copy differs from the patched RTL in more than the default of NUM_BINS"; exit 1; fi
	find $(EIGHT_BIN_SOURCE)/rtl -type f | sort | xargs md5sum > $@

# Cases of the derivative, at eight bins from the patched case generator
$(EIGHT_BIN_SOURCE)/cases.md5: $(ECO_SOURCE)/source.md5
	@echo "8bin: cases at eight bins in $(EIGHT_BIN_SOURCE)/tests/cases"
	rm -rf $(EIGHT_BIN_SOURCE)/tests
	python3 $(ECO_SOURCE)/model/make_cases.py --bins 8 --output $(EIGHT_BIN_SOURCE)/tests/cases
	find $(EIGHT_BIN_SOURCE)/tests -type f | sort | xargs md5sum > $@

# Release 1.4: ECO 2, the BUS_ERROR bit of STATUS, patched into a copy of the derivative's RTL and of the release 1.1
# bench. The derivative's eight-bin cases serve it unchanged.
ECO2_SOURCE := build/eco2
ECO2_RTL_PATCH := eco/eco2_rtl.patch
ECO2_BENCH_PATCH := eco/eco2_bench.patch

.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE)/source.md5
$(ECO2_SOURCE)/source.md5: $(EIGHT_BIN_SOURCE)/rtl.md5 $(ECO_SOURCE)/source.md5 $(ECO2_RTL_PATCH) $(wildcard $(ECO2_BENCH_PATCH))
	@echo "eco2: patched copy in $(ECO2_SOURCE)"
	rm -rf $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb
	mkdir -p $(ECO2_SOURCE)
	cp -r $(EIGHT_BIN_SOURCE)/rtl $(ECO2_SOURCE)/rtl
	cp -r $(ECO_SOURCE)/tb $(ECO2_SOURCE)/tb
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $(ECO2_RTL_PATCH)
	if [ -f $(ECO2_BENCH_PATCH) ]; then patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $(ECO2_BENCH_PATCH); fi
	find $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb -type f | sort | xargs md5sum > $@

# ECO 2 level: bench, coverage and mutants on its copy with the derivative's eight-bin cases
.PHONY: bench-eco2
bench-eco2: eco2-source eight-bin-source
	$(call bench_set,pmcw_asap7_8bin_eco2)

# Eight-bin cases without a tie of the two transmitters, on which the case generator must fail
.PHONY: fault-case-slack
fault-case-slack: eco-source
	rm -rf $(FAULTS_DIR)/case_slack
	mkdir -p $(FAULTS_DIR)/case_slack
	cp -r $(ECO_SOURCE)/model $(FAULTS_DIR)/case_slack/model
	python3 tests/faults/echo_taps_apart.py $(FAULTS_DIR)/case_slack/model/make_cases.py
	if python3 $(FAULTS_DIR)/case_slack/model/make_cases.py --bins 8 --output $(FAULTS_DIR)/case_slack/cases \
	  2>&1 | tee $(FAULTS_DIR)/case_slack/check.log; then echo "fault echo_taps_apart: missed"; exit 1; fi
	grep -q '^make_cases: the cases at eight bins have a smallest readout slack of [1-9]' $(FAULTS_DIR)/case_slack/check.log
	@echo "fault echo_taps_apart: caught"

# The ECO 2 bench against a faulty copy of the RTL in $(FAULTS_DIR)/NAME/rtl, built as the testbench runs are, in the
# runs that hold the BUS_ERROR tests. Every one of these runs must fail and print the fault's own message, and the ahb
# run must also fail with each message of the optional third argument, a list of quoted messages.
ECO2_FAULT_RUNS = ahb resets
define eco2_fault_bench
cp -r $(ECO2_SOURCE)/tb $(FAULTS_DIR)/$(1)/tb
@echo "fault $(1): build the bench"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pmcw_tb -Mdir $(FAULTS_DIR)/$(1)/bench -j $(THREADS) \
  tb/kit_cells.sv $(patsubst $(ECO2_SOURCE)/%,$(FAULTS_DIR)/$(1)/%,$(call design_files,pmcw_asap7_8bin_eco2)) \
  $(FAULTS_DIR)/$(1)/tb/pmcw_tb.sv > $(FAULTS_DIR)/$(1)/build.log 2>&1
missed=0; \
for run in $(ECO2_FAULT_RUNS); do \
  echo "fault $(1): run $$run"; \
  $(FAULTS_DIR)/$(1)/bench/Vpmcw_tb +test=$$run +hclk_ns=$(call design_period,pmcw_asap7_8bin_eco2,hclk) \
    +case_dir=$(EIGHT_BIN_SOURCE)/tests/cases +period_ns=$(call design_period,pmcw_asap7_8bin_eco2,core_clk) \
    > $(FAULTS_DIR)/$(1)/$$run.log 2>&1 || true; \
  grep -m 3 'BENCH FAIL' $(FAULTS_DIR)/$(1)/$$run.log || true; \
  if ! grep -q '^BENCH FAIL: ' $(FAULTS_DIR)/$(1)/$$run.log || ! grep -q '$(2)' $(FAULTS_DIR)/$(1)/$$run.log; then \
    echo "fault $(1): run $$run passed or failed without the expected message"; missed=1; \
  fi; \
done; \
for message in $(3); do \
  if grep -q "^BENCH FAIL at .*: $$message$$" $(FAULTS_DIR)/$(1)/ahb.log; then \
    echo "fault $(1): run ahb failed with $$message"; \
  else \
    echo "fault $(1): run ahb did not fail with $$message"; missed=1; \
  fi; \
done; \
if [ $$missed -ne 0 ]; then echo "fault $(1): missed"; exit 1; fi
@echo "fault $(1): caught"
endef

# ECO 2 bench on the derivative's RTL without the patch, where a write to STATUS still gets ERROR and bit 3 reads 0
.PHONY: fault-eco2-unpatched fault-eco2-commit-clears
fault-eco2-unpatched: eco2-source eight-bin-source
	rm -rf $(FAULTS_DIR)/eco2_unpatched
	mkdir -p $(FAULTS_DIR)/eco2_unpatched
	cp -r $(EIGHT_BIN_SOURCE)/rtl $(FAULTS_DIR)/eco2_unpatched/rtl
	$(call eco2_fault_bench,eco2_unpatched,^BENCH FAIL at .*: write 0x10 .*: got ERROR$(comma) expected OKAY)

# ECO 2 bench on a copy whose accepted commit clears BUS_ERROR, where each of the three cycle-order tests of the ahb run
# must fail on the read behind its commit. The bench prints only its first 20 failures, so more failures ahead of these
# tests would hide their messages and the fault would count as missed.
ECO2_ORDER_MESSAGES = \
  'BUS_ERROR is 0 behind an accepted COMMIT that follows an ERROR and a STATUS read, expected 1' \
  'BUS_ERROR is 0 behind an accepted COMMIT that follows an ERROR right behind a write of 1, expected 1' \
  'BUS_ERROR is 0 behind an accepted COMMIT right behind an ERROR, expected 1'

fault-eco2-commit-clears: eco2-source
	rm -rf $(FAULTS_DIR)/eco2_commit_clears
	mkdir -p $(FAULTS_DIR)/eco2_commit_clears
	cp -r $(ECO2_SOURCE)/rtl $(FAULTS_DIR)/eco2_commit_clears/rtl
	cd $(FAULTS_DIR)/eco2_commit_clears && patch -p1 < $(CURDIR)/tests/faults/eco2_commit_clears.patch
	$(call eco2_fault_bench,eco2_commit_clears,^BENCH FAIL at .*: BUS_ERROR is 0 after .*an accepted COMMIT$(comma) expected 1,$(ECO2_ORDER_MESSAGES))

# ECO 2 derivation whose record of each base net that the patch reads holds the complement of the net's function, on
# which the proof of those nets must fail
.PHONY: fault-eco2-net-complement
fault-eco2-net-complement: eco2-source eight-bin-source
	rm -rf $(FAULTS_DIR)/eco2_net_complement
	mkdir -p $(FAULTS_DIR)/eco2_net_complement
	cp scripts/eco2_derive.py $(FAULTS_DIR)/eco2_net_complement/eco2_derive.py
	python3 tests/faults/eco2_net_complement.py $(FAULTS_DIR)/eco2_net_complement/eco2_derive.py
	if python3 $(FAULTS_DIR)/eco2_net_complement/eco2_derive.py --base $(eco2_base_files) --eco $(eco2_files) \
	  --instance u_ahb_regs --registers build/$(ECO2_BASE)/synth/registers.tsv --netlist $(ECO2_BASE_NETLIST) \
	  --liberty $(pmcw_asap7_8bin_LIBERTY) --gates $(ECO2_GATES) --max-support $(ECO2_MAX_SUPPORT) \
	  --output $(FAULTS_DIR)/eco2_net_complement/logic 2>&1 | tee $(FAULTS_DIR)/eco2_net_complement/check.log; then \
	  echo "fault eco2_net_complement: missed"; exit 1; fi
	grep -q '^eco2 derive: FAIL the base net .* is not the function that .* read' $(FAULTS_DIR)/eco2_net_complement/check.log
	@echo "fault eco2_net_complement: caught"

# Pictures of the derivative's spare groups and of ECO 2, with the spares in use and the wires routed again marked
runs/pmcw_asap7_8bin_spares.png: build/pmcw_asap7_8bin/eco/pmcw_top.def scripts/eco_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_DEF=build/pmcw_asap7_8bin/eco/pmcw_top.def \
	  FLOW_ECO_CELLS='spare_*' FLOW_IMAGE=$(abspath $@) FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  $(IMAGE_EXE) -gui -no_init scripts/eco_image.tcl
	$(GDS_EXE) -zz -r scripts/index_image.py -rd picture=$@
runs/pmcw_asap7_8bin_eco2_cells.png: build/pmcw_asap7_8bin_eco2/eco/pmcw_top.def scripts/eco2_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_DEF=build/pmcw_asap7_8bin_eco2/eco/pmcw_top.def \
	  FLOW_SPARES=build/pmcw_asap7_8bin_eco2/eco/reports/eco2_spares.tsv \
	  FLOW_NETS=build/pmcw_asap7_8bin_eco2/eco/reports/eco2_nets.tsv FLOW_IMAGE=$(abspath $@) \
	  FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE_EXE) -gui -no_init scripts/eco2_image.tcl
	$(GDS_EXE) -zz -r scripts/index_image.py -rd picture=$@
