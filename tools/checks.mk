# Layout and simulation check rules

CHECKS_ROOT ?= build
CHECK_THREADS ?= $(THREADS)
SIM_EXE ?= poppy

# Clock period of a level from its design JSON
design_period = $(shell python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == sys.argv[2]))' designs/$(1).json $(2))

# Stop a check whose input is missing, so that it fails instead of passing on nothing
define need_file
@test -f $(1) || { echo "$(2): cannot read $(1)"; echo "$(2): FAIL"; exit 1; }
endef

define own_checks
$(1)_CHECKS := $(CHECKS_ROOT)/$(1)/checks
$(1)_FINAL_DIR := $($(1)_SIGNED)

# Shift every chain of the signed-off netlist
.PHONY: check-scan-$($(1)_NAME)
check-scan-$($(1)_NAME):
	$$(call need_file,$$($(1)_FINAL_DIR)/pmcw_top.v,scan shift)
	rm -rf $$($(1)_CHECKS)/scan_shift
	@mkdir -p $$($(1)_CHECKS)
	tclsh scripts/scan_shift/scan_shift.tcl $($(1)_KIT) $$($(1)_FINAL_DIR)/pmcw_top.v $(or $($(1)_SCAN_DIR),build/$(1)/place) \
	  $$($(1)_CHECKS)/scan_shift 2>&1 | tee $$($(1)_CHECKS)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $$($(1)_CHECKS)/scan_shift.log

# Reset the RTL and the signed-off netlist from all X, with both resets at their minimum length
.PHONY: check-reset-$($(1)_NAME)
check-reset-$($(1)_NAME):
	$$(call need_file,$$($(1)_FINAL_DIR)/pmcw_top.v,reset xcheck)
	rm -rf $$($(1)_CHECKS)/reset_xcheck
	@echo "reset xcheck: $(1) RTL"
	tclsh scripts/reset_xcheck/kit_models.tcl $($(1)_KIT) $$($(1)_CHECKS)/reset_xcheck/rtl
	$(SIM_EXE) sim -f $$($(1)_CHECKS)/reset_xcheck/rtl/models.f $$(call design_files,$(1)) scripts/reset_xcheck/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb --seed 1 --threads $(CHECK_THREADS) -nospecify \
	  +core_ns=$$(call design_period,$(1),core_clk) +hclk_ns=$$(call design_period,$(1),hclk) \
	  2>&1 | tee $$($(1)_CHECKS)/reset_xcheck/rtl/run.log
	grep -q '^RESET XCHECK PASS' $$($(1)_CHECKS)/reset_xcheck/rtl/run.log
	@echo "reset xcheck: $(1) final netlist"
	tclsh scripts/reset_xcheck/kit_models.tcl $($(1)_KIT) $$($(1)_CHECKS)/reset_xcheck/netlist $$($(1)_FINAL_DIR)/pmcw_top.v
	$(SIM_EXE) sim -f $$($(1)_CHECKS)/reset_xcheck/netlist/models.f $$($(1)_FINAL_DIR)/pmcw_top.v scripts/reset_xcheck/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb --seed 1 --threads $(CHECK_THREADS) -nospecify \
	  +core_ns=$$(call design_period,$(1),core_clk) +hclk_ns=$$(call design_period,$(1),hclk) \
	  2>&1 | tee $$($(1)_CHECKS)/reset_xcheck/netlist/run.log
	grep -q '^RESET XCHECK PASS' $$($(1)_CHECKS)/reset_xcheck/netlist/run.log

# Utilization of the signed-off layout
.PHONY: check-utilization-$($(1)_NAME)
check-utilization-$($(1)_NAME):
	$$(call need_file,$$($(1)_FINAL_DIR)/pmcw_top.def,check_utilization)
	@mkdir -p $$($(1)_CHECKS)
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_INPUT_DEF=$$($(1)_FINAL_DIR)/pmcw_top.def \
	  $(PNR_EXE) -exit scripts/check_utilization.tcl 2>&1 | tee $$($(1)_CHECKS)/utilization.rpt
	grep -q '^check_utilization: PASS' $$($(1)_CHECKS)/utilization.rpt

# Slice report on the signed-off placement
.PHONY: check-slice-$($(1)_NAME)
check-slice-$($(1)_NAME):
	$$(call need_file,$$($(1)_FINAL_DIR)/pmcw_top.odb,slice report)
	@mkdir -p $$($(1)_CHECKS)
	FLOW_INPUT_DB=$$($(1)_FINAL_DIR)/pmcw_top.odb $(PNR_EXE) -exit scripts/slice_report.tcl 2>&1 | tee $$($(1)_CHECKS)/slice.rpt
	grep -q '^slice report: PASS' $$($(1)_CHECKS)/slice.rpt
endef

# The metal-only ECO changes no scan connection, so its chains are the derivative's
pmcw_asap7_8bin_eco2_SCAN_DIR := build/pmcw_asap7_8bin/place
$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2,$(eval $(call own_checks,$(level))))

# SLVT share of a signed-off ASAP7 layout
define vt_share_check
.PHONY: check-vt-share-$($(1)_NAME)
check-vt-share-$($(1)_NAME):
	$$(call need_file,$$($(1)_SIGNED)/pmcw_top.def,check_vt_share)
	@mkdir -p $$($(1)_CHECKS)
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_INPUT_DEF=$$($(1)_SIGNED)/pmcw_top.def \
	  $(PNR_EXE) -exit scripts/check_vt_share.tcl 2>&1 | tee $$($(1)_CHECKS)/vt_share.rpt
	grep -q '^check_vt_share: PASS' $$($(1)_CHECKS)/vt_share.rpt
endef
$(foreach level,pmcw_asap7 pmcw_asap7_eco1 pmcw_asap7_8bin pmcw_asap7_8bin_eco2,$(eval $(call vt_share_check,$(level))))

OWN_CHECKS = check-scan-asap7 check-scan-ihp check-reset-asap7 check-reset-ihp check-utilization-asap7 check-utilization-ihp \
  check-vt-share-asap7 check-slice-asap7 check-slice-ihp

# Deliberate bad inputs, each of which one check must fail on with its own message
FAULTS_DIR = $(CHECKS_ROOT)/faults

.PHONY: check-faults fault-scan fault-reset fault-utilization fault-vt-share fault-scan-mux
check-faults: fault-scan fault-reset fault-utilization fault-vt-share fault-scan-mux

fault-scan:
	rm -rf $(FAULTS_DIR)/scan
	mkdir -p $(FAULTS_DIR)/scan
	tclsh tests/faults/scan_cut_chain.tcl asap7 $(pmcw_asap7_SIGNED)/pmcw_top.v build/pmcw_asap7/place $(FAULTS_DIR)/scan/pmcw_top.v
	if tclsh scripts/scan_shift/scan_shift.tcl asap7 $(FAULTS_DIR)/scan/pmcw_top.v build/pmcw_asap7/place \
	  $(FAULTS_DIR)/scan/run 2>&1 | tee $(FAULTS_DIR)/scan/check.log; then echo "fault scan_cut_chain: missed"; exit 1; fi
	grep -q '^scan shift: chain 5 .*FAIL$$' $(FAULTS_DIR)/scan/check.log
	@echo "fault scan_cut_chain: caught"

fault-scan-mux:
	rm -rf $(FAULTS_DIR)/scan_mux
	mkdir -p $(FAULTS_DIR)/scan_mux
	FLOW_INPUT_DB=build/pmcw_asap7/place/5_detail_place.odb FLOW_OUTPUT_DB=$(FAULTS_DIR)/scan_mux/5_detail_place.odb \
	  $(PNR_EXE) -exit tests/faults/scan_mux_removed.tcl
	if $(call pnr_env,pmcw_asap7) FLOW_INPUT_DB=$(FAULTS_DIR)/scan_mux/5_detail_place.odb FLOW_LIMITS=signoff/pmcw_asap7.limits.toml \
	  $(PNR_EXE) -exit scripts/check_floorplan.tcl 2>&1 | tee $(FAULTS_DIR)/scan_mux/check.log; then \
	  echo "fault scan_mux_removed: missed"; exit 1; fi
	grep -q '^check_floorplan: FAIL scan_flops: [0-9]* of [0-9]* registers are scan flops, 1 take a scan mux, plain: .*core_ready' $(FAULTS_DIR)/scan_mux/check.log
	grep -q '^check_floorplan: FAIL core_reset_flops' $(FAULTS_DIR)/scan_mux/check.log
	@echo "fault scan_mux_removed: caught"

fault-reset:
	rm -rf $(FAULTS_DIR)/reset
	mkdir -p $(FAULTS_DIR)/reset
	mkdir -p $(FAULTS_DIR)/reset/$(FIX_SOURCE)
	cp -r $(FIX_SOURCE)/rtl $(FAULTS_DIR)/reset/$(FIX_SOURCE)/rtl
	cd $(FAULTS_DIR)/reset/$(FIX_SOURCE) && patch -p1 < $(CURDIR)/tests/faults/active_gate_reset.patch
	tclsh scripts/reset_xcheck/kit_models.tcl asap7 $(FAULTS_DIR)/reset
	if $(SIM_EXE) sim -f $(FAULTS_DIR)/reset/models.f $(addprefix $(FAULTS_DIR)/reset/,$(call design_files,pmcw_asap7)) \
	  scripts/reset_xcheck/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1 --threads $(CHECK_THREADS) -nospecify \
	  +core_ns=$(call design_period,pmcw_asap7,core_clk) +hclk_ns=$(call design_period,pmcw_asap7,hclk) \
	  2>&1 | tee $(FAULTS_DIR)/reset/check.log; then echo "fault active_gate_reset: missed"; exit 1; fi
	grep -q '^reset xcheck: chip_data is .*x' $(FAULTS_DIR)/reset/check.log
	grep -q '^RESET XCHECK FAIL' $(FAULTS_DIR)/reset/check.log
	@echo "fault active_gate_reset: caught"

fault-utilization:
	rm -rf $(FAULTS_DIR)/utilization
	mkdir -p $(FAULTS_DIR)/utilization
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=ihp FLOW_INPUT_DEF=$(pmcw_ihp_SIGNED)/pmcw_top.def FLOW_OUTPUT_DEF=$(FAULTS_DIR)/utilization/pmcw_top.def \
	  $(PNR_EXE) -exit tests/faults/utilization_half_core.tcl
	if FLOW_HOME=$(FLOW_HOME) FLOW_KIT=ihp FLOW_INPUT_DEF=$(FAULTS_DIR)/utilization/pmcw_top.def \
	  $(PNR_EXE) -exit scripts/check_utilization.tcl 2>&1 | tee $(FAULTS_DIR)/utilization/check.log; then \
	  echo "fault utilization_half_core: missed"; exit 1; fi
	grep -q '^check_utilization: utilization' $(FAULTS_DIR)/utilization/check.log
	grep -q '^check_utilization: FAIL' $(FAULTS_DIR)/utilization/check.log
	@echo "fault utilization_half_core: caught"

fault-vt-share:
	rm -rf $(FAULTS_DIR)/vt_share
	mkdir -p $(FAULTS_DIR)/vt_share
	FLOW_HOME=$(FLOW_HOME) FLOW_INPUT_DEF=$(pmcw_asap7_SIGNED)/pmcw_top.def FLOW_OUTPUT_DEF=$(FAULTS_DIR)/vt_share/pmcw_top.def \
	  $(PNR_EXE) -exit tests/faults/vt_share_slvt.tcl
	if FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_INPUT_DEF=$(FAULTS_DIR)/vt_share/pmcw_top.def \
	  $(PNR_EXE) -exit scripts/check_vt_share.tcl 2>&1 | tee $(FAULTS_DIR)/vt_share/check.log; then \
	  echo "fault vt_share_slvt: missed"; exit 1; fi
	grep -q '^check_vt_share: SLVT share' $(FAULTS_DIR)/vt_share/check.log
	grep -q '^check_vt_share: FAIL' $(FAULTS_DIR)/vt_share/check.log
	@echo "fault vt_share_slvt: caught"
