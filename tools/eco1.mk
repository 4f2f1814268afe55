# Release 1.1 ECO rules

# ECO logic of each kit, synthesized with the release libraries and exclusions. ASAP7's scan flops offer only QN.
ECO1_FLOP_INVERTED_asap7 := 1
ECO1_FLOP_INVERTED_ihp := 0
ECO1_MAX_DELAY_asap7 := 250
ECO1_MAX_DELAY_ihp := 1.5

define eco1_logic
$(1)_ECO1 := build/$(1)_eco1/eco
$$($(1)_ECO1)/logic/pmcw_eco1_logic.v: eco/pmcw_eco1_logic.sv tools/eco1_logic.tcl
	@echo "eco: $(1) logic"
	rm -rf $$(@D)
	mkdir -p $$(@D)
	SYNTH_LIBERTY='$$($(1)_LIBERTY)' SYNTH_LEF='$$($(1)_LEF)' SYNTH_DONT_USE='$$($(1)_DONT_USE)' \
	  gatesyn tools/eco1_logic.tcl $$(@D) $$(ECO1_FLOP_INVERTED_$$($(1)_KIT)) $$(ECO1_MAX_DELAY_$$($(1)_KIT)) \
	  eco/pmcw_eco1_logic.sv 2>&1 | tee $$(@D)/synth.log
endef
$(foreach level,pmcw_asap7 pmcw_ihp,$(eval $(call eco1_logic,$(level))))

# ECO stage of each level, on the database that release 1.0.1 was signed off on
pmcw_asap7_RELEASE_DB := build/pmcw_asap7/eco/pmcw_top.odb
pmcw_ihp_RELEASE_DB := build/pmcw_ihp/final/pmcw_top.odb

define eco1_stage
$$($(1)_ECO1)/logic/cells.tcl: $$($(1)_ECO1)/logic/pmcw_eco1_logic.v scripts/eco_logic_cells.py
	python3 scripts/eco_logic_cells.py $$< $$@

# Logic, flops, scan stitch, placement and routes of the new cells
$$($(1)_ECO1)/1_insert.md5: $$($(1)_RELEASE_DB) $$($(1)_ECO1)/logic/cells.tcl build/$(1)/synth/pmcw_top.v \
  build/$(1)_eco1/synth/pmcw_top.v $$($(1)_SETUP) flow/$$($(1)_KIT)/eco1.tcl flow/common/eco1_insert.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO1)/1_insert.odb: $$($(1)_ECO1)/1_insert.md5
	@echo "eco: $(1) new logic and flops"
	@mkdir -p $$($(1)_ECO1)/reports
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_RELEASE_DB) FLOW_ECO_CELLS=$$($(1)_ECO1)/logic/cells.tcl \
	  FLOW_REGISTERS=build/$(1)/synth/registers.tsv FLOW_ECO_REGISTERS=build/$(1)_eco1/synth/registers.tsv \
	  FLOW_OUTPUT=$$($(1)_ECO1)/1_insert FLOW_REPORTS=$$($(1)_ECO1)/reports \
	  $(PNR_EXE) -exit flow/common/eco1_insert.tcl 2>&1 | tee $$($(1)_ECO1)/1_insert.log
	@test -f $$@
endef
$(foreach level,pmcw_asap7 pmcw_ihp,$(eval $(call eco1_stage,$(level))))

# Extraction of the new routes, repair of the new logic, and the final views
define eco1_finish
$$($(1)_ECO1)/parasitics/1_insert.md5: $$($(1)_ECO1)/1_insert.odb flow/common/extract.tcl flow/$$($(1)_KIT)/settings.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO1)/parasitics/1_insert.spef: $$($(1)_ECO1)/parasitics/1_insert.md5
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$$($(1)_KIT) FLOW_DEF=$$($(1)_ECO1)/1_insert.def FLOW_SPEF=$$@ \
	  $(EXTRACT_EXE) -no_init -exit flow/common/extract.tcl 2>&1 | tee $$(@D)/1_insert.log

$$($(1)_ECO1)/repair.md5: $$($(1)_ECO1)/1_insert.odb $$($(1)_ECO1)/parasitics/1_insert.spef $$($(1)_SETUP) $$($(1)_MODES) \
  flow/$$($(1)_KIT)/eco.tcl flow/$$($(1)_KIT)/eco1.tcl flow/common/eco1_repair.tcl flow/common/eco1_route.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO1)/pmcw_top.def $$($(1)_ECO1)/pmcw_top.v &: $$($(1)_ECO1)/repair.md5
	@echo "eco: $(1) repair of the new logic"
	$(call pnr_env,$(1)) FLOW_CORNERS=slow,fast FLOW_INPUT_DB=$$($(1)_ECO1)/1_insert.odb \
	  FLOW_SPEF=$$($(1)_ECO1)/parasitics/1_insert.spef FLOW_TOUCHED=$$($(1)_ECO1)/reports/touched_nets.txt \
	  FLOW_OUTPUT=$$($(1)_ECO1)/pmcw_top FLOW_REPORTS=$$($(1)_ECO1)/reports \
	  $(PNR_EXE) -exit flow/common/eco1_repair.tcl 2>&1 | tee $$($(1)_ECO1)/repair.log
	@test -f $$($(1)_ECO1)/pmcw_top.def

$$($(1)_ECO1)/parasitics/pmcw_top.md5: $$($(1)_ECO1)/pmcw_top.def flow/common/extract.tcl flow/$$($(1)_KIT)/settings.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO1)/parasitics/pmcw_top.spef: $$($(1)_ECO1)/parasitics/pmcw_top.md5
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$$($(1)_KIT) FLOW_DEF=$$($(1)_ECO1)/pmcw_top.def FLOW_SPEF=$$@ \
	  $(EXTRACT_EXE) -no_init -exit flow/common/extract.tcl 2>&1 | tee $$(@D)/pmcw_top.log

# Timing of the ECO layout at each corner, in a session of its own
$$($(1)_ECO1)/reports/timing.md5: $$($(1)_ECO1)/pmcw_top.def $$($(1)_ECO1)/parasitics/pmcw_top.spef $$($(1)_SETUP) \
  $$($(1)_MODES) flow/common/corner_report.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO1)/reports/timing.rpt: $$($(1)_ECO1)/reports/timing.md5
	for corner in slow fast; do \
	  $(call pnr_env,$(1)) FLOW_CORNER=$$$$corner FLOW_INPUT_DB=$$($(1)_ECO1)/pmcw_top.odb \
	    FLOW_SPEF=$$($(1)_ECO1)/parasitics/pmcw_top.spef FLOW_REPORTS=$$($(1)_ECO1)/reports \
	    $(PNR_EXE) -exit flow/common/corner_report.tcl 2>&1 | tee $$($(1)_ECO1)/reports/timing_$$$$corner.log; \
	done
	grep -h -A4 '^report: ' $$($(1)_ECO1)/reports/timing_slow.log $$($(1)_ECO1)/reports/timing_fast.log > $$@

$$($(1)_ECO1)/pmcw_top.gds: $$($(1)_ECO1)/pmcw_top.def scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$$($(1)_KIT) $(GDS_EXE) -zz -r scripts/merge_gds.py \
	  -rd in_def=$$($(1)_ECO1)/pmcw_top.def -rd out_gds=$$@ 2>&1 | tee $$($(1)_ECO1)/gds.log

.PHONY: eco1-$$($(1)_KIT)
eco1-$$($(1)_KIT): $$($(1)_ECO1)/pmcw_top.def $$($(1)_ECO1)/pmcw_top.v $$($(1)_ECO1)/pmcw_top.gds \
  $$($(1)_ECO1)/parasitics/pmcw_top.spef $$($(1)_ECO1)/reports/timing.rpt $$($(1)_ECO1)/scan/scan_chains.txt
endef
$(foreach level,pmcw_asap7 pmcw_ihp,$(eval $(call eco1_finish,$(level))))

# Equivalence of the ECO netlist, and of the patched synthesis, with the patched RTL
.PHONY: equivalence-asap7-eco1 equivalence-ihp-eco1
equivalence-asap7-eco1: $$(call equivalence_netlist,pmcw_asap7_eco1)
	$(call equivalence_recipe,pmcw_asap7_eco1)
equivalence-ihp-eco1: $$(call equivalence_netlist,pmcw_ihp_eco1)
	$(call equivalence_recipe,pmcw_ihp_eco1)

# Own checks of the ECO levels, as for the release levels
define eco1_checks
$(1)_eco1_CHECKS := $(CHECKS_ROOT)/$(1)_eco1/checks

# Chain files after the ECO's insertions
$$($(1)_ECO1)/scan/scan_chains.txt: $$($(1)_ECO1)/pmcw_top.def scripts/eco_scan_files.py
	python3 scripts/eco_scan_files.py --release build/$(1)/place --inserts $$($(1)_ECO1)/reports/chain_inserts.tsv \
	  --inverting $$(ECO1_FLOP_INVERTED_$$($(1)_KIT)) --output $$($(1)_ECO1)/scan

.PHONY: check-scan-$$($(1)_KIT)-eco1
check-scan-$$($(1)_KIT)-eco1: $$($(1)_ECO1)/scan/scan_chains.txt
	$$(call need_file,$$($(1)_ECO1)/pmcw_top.v,scan shift)
	rm -rf $$($(1)_eco1_CHECKS)/scan_shift
	@mkdir -p $$($(1)_eco1_CHECKS)
	tclsh scripts/scan_shift/scan_shift.tcl $$($(1)_KIT) $$($(1)_ECO1)/pmcw_top.v $$($(1)_ECO1)/scan \
	  $$($(1)_eco1_CHECKS)/scan_shift 2>&1 | tee $$($(1)_eco1_CHECKS)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $$($(1)_eco1_CHECKS)/scan_shift.log

.PHONY: check-reset-$$($(1)_KIT)-eco1
check-reset-$$($(1)_KIT)-eco1:
	$$(call need_file,$$($(1)_ECO1)/pmcw_top.v,reset xcheck)
	rm -rf $$($(1)_eco1_CHECKS)/reset_xcheck
	@echo "reset xcheck: $(1)_eco1 patched RTL"
	tclsh scripts/reset_xcheck/kit_models.tcl $$($(1)_KIT) $$($(1)_eco1_CHECKS)/reset_xcheck/rtl
	$(SIM_EXE) sim -f $$($(1)_eco1_CHECKS)/reset_xcheck/rtl/models.f $$(call design_files,$(1)_eco1) \
	  scripts/reset_xcheck/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1 --threads $(CHECK_THREADS) -nospecify \
	  +core_ns=$$(call design_period,$(1),core_clk) +hclk_ns=$$(call design_period,$(1),hclk) \
	  2>&1 | tee $$($(1)_eco1_CHECKS)/reset_xcheck/rtl/run.log
	grep -q '^RESET XCHECK PASS' $$($(1)_eco1_CHECKS)/reset_xcheck/rtl/run.log
	@echo "reset xcheck: $(1)_eco1 ECO netlist"
	tclsh scripts/reset_xcheck/kit_models.tcl $$($(1)_KIT) $$($(1)_eco1_CHECKS)/reset_xcheck/netlist $$($(1)_ECO1)/pmcw_top.v
	$(SIM_EXE) sim -f $$($(1)_eco1_CHECKS)/reset_xcheck/netlist/models.f $$($(1)_ECO1)/pmcw_top.v \
	  scripts/reset_xcheck/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1 --threads $(CHECK_THREADS) -nospecify \
	  +core_ns=$$(call design_period,$(1),core_clk) +hclk_ns=$$(call design_period,$(1),hclk) \
	  2>&1 | tee $$($(1)_eco1_CHECKS)/reset_xcheck/netlist/run.log
	grep -q '^RESET XCHECK PASS' $$($(1)_eco1_CHECKS)/reset_xcheck/netlist/run.log

.PHONY: check-utilization-$$($(1)_KIT)-eco1
check-utilization-$$($(1)_KIT)-eco1:
	$$(call need_file,$$($(1)_ECO1)/pmcw_top.def,check_utilization)
	@mkdir -p $$($(1)_eco1_CHECKS)
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$$($(1)_KIT) FLOW_INPUT_DEF=$$($(1)_ECO1)/pmcw_top.def \
	  $(PNR_EXE) -exit scripts/check_utilization.tcl 2>&1 | tee $$($(1)_eco1_CHECKS)/utilization.rpt
	grep -q '^check_utilization: PASS' $$($(1)_eco1_CHECKS)/utilization.rpt

.PHONY: check-slice-$$($(1)_KIT)-eco1
check-slice-$$($(1)_KIT)-eco1:
	$$(call need_file,$$($(1)_ECO1)/pmcw_top.odb,slice report)
	@mkdir -p $$($(1)_eco1_CHECKS)
	FLOW_INPUT_DB=$$($(1)_ECO1)/pmcw_top.odb $(PNR_EXE) -exit scripts/slice_report.tcl 2>&1 | tee $$($(1)_eco1_CHECKS)/slice.rpt
	grep -q '^slice report: PASS' $$($(1)_eco1_CHECKS)/slice.rpt
endef
$(foreach level,pmcw_asap7 pmcw_ihp,$(eval $(call eco1_checks,$(level))))

.PHONY: check-vt-share-asap7-eco1
check-vt-share-asap7-eco1:
	$(call need_file,$(pmcw_asap7_ECO1)/pmcw_top.def,check_vt_share)
	@mkdir -p $(pmcw_asap7_eco1_CHECKS)
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_INPUT_DEF=$(pmcw_asap7_ECO1)/pmcw_top.def \
	  $(PNR_EXE) -exit scripts/check_vt_share.tcl 2>&1 | tee $(pmcw_asap7_eco1_CHECKS)/vt_share.rpt
	grep -q '^check_vt_share: PASS' $(pmcw_asap7_eco1_CHECKS)/vt_share.rpt

ECO1_CHECKS = $(foreach kit,asap7 ihp,check-scan-$(kit)-eco1 check-reset-$(kit)-eco1 check-utilization-$(kit)-eco1 \
  check-slice-$(kit)-eco1) check-vt-share-asap7-eco1 check-topmetal2-ihp-eco1
