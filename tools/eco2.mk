# Release 1.4 ECO rules: ECO 2 in metal on the derivative's spare cells

ECO2_LEVEL := pmcw_asap7_8bin_eco2
ECO2_BASE := pmcw_asap7_8bin
ECO2_DIR := build/$(ECO2_LEVEL)/eco
ECO2_LOGIC := build/$(ECO2_LEVEL)/logic
ECO2_BASE_DB := $(pmcw_asap7_8bin_SIGNED)/pmcw_top.odb
ECO2_BASE_NETLIST := $(pmcw_asap7_8bin_SIGNED)/pmcw_top.v
ECO2_MAX_SUPPORT ?= 20
ECO2_GATES ?= NAND,NOR,AOI3,OAI3,AOI4,OAI4,XOR

# Files of the base and the ECO copy, as their design JSONs list them
eco2_base_files = $(call design_files,$(ECO2_BASE))
eco2_files = $(call design_files,$(ECO2_LEVEL))

# Patch logic: the endpoints that ECO 2 changes, their differences and the new register, mapped to the spare functions
$(ECO2_LOGIC)/patch_cells.tsv $(ECO2_LOGIC)/points.tsv &: build/8bin/rtl.md5 build/eco2/source.md5 \
  build/$(ECO2_BASE)/synth/registers.tsv $(ECO2_BASE_NETLIST) scripts/eco2_derive.py
	@echo "eco2: patch logic of u_ahb_regs"
	rm -rf $(ECO2_LOGIC)
	python3 scripts/eco2_derive.py --base $(eco2_base_files) --eco $(eco2_files) --instance u_ahb_regs \
	  --registers build/$(ECO2_BASE)/synth/registers.tsv --netlist $(ECO2_BASE_NETLIST) --liberty $(pmcw_asap7_8bin_LIBERTY) \
	  --gates $(ECO2_GATES) --max-support $(ECO2_MAX_SUPPORT) --output $(ECO2_LOGIC) 2>&1 | tee build/$(ECO2_LEVEL)/logic.log

# Spares joined to the patch, and the changed nets routed, on the derivative's signed database
$(ECO2_DIR)/eco.md5: $(ECO2_BASE_DB) $(ECO2_LOGIC)/patch_cells.tsv $(ECO2_LOGIC)/points.tsv $($(ECO2_BASE)_SETUP) \
  flow/common/eco2_spares.tcl flow/common/eco2_settings.tcl FORCE
	$(content_stamp)
$(ECO2_DIR)/pmcw_top.def $(ECO2_DIR)/pmcw_top.v &: $(ECO2_DIR)/eco.md5
	@echo "eco2: spares of $(ECO2_BASE) joined to the patch"
	@mkdir -p $(ECO2_DIR)/reports
	$(call pnr_env,$(ECO2_LEVEL)) FLOW_INPUT_DB=$(ECO2_BASE_DB) FLOW_ECO_POINTS=$(ECO2_LOGIC)/points.tsv \
	  FLOW_ECO_GATES=$(ECO2_LOGIC)/patch_cells.tsv FLOW_REGISTERS=build/$(ECO2_BASE)/synth/registers.tsv \
	  FLOW_OUTPUT=$(ECO2_DIR)/pmcw_top FLOW_REPORTS=$(ECO2_DIR)/reports \
	  $(PNR_EXE) -exit flow/common/eco2_spares.tcl 2>&1 | tee $(ECO2_DIR)/eco.log
	@grep -q '^eco2: PASS' $(ECO2_DIR)/eco.log || { rm -f $(ECO2_DIR)/pmcw_top.def; exit 1; }

# Parasitics and timing of the ECO layout at each corner, in a session of its own
$(ECO2_DIR)/parasitics/pmcw_top.md5: $(ECO2_DIR)/pmcw_top.def flow/common/extract.tcl flow/asap7/settings.tcl FORCE
	$(content_stamp)
$(ECO2_DIR)/parasitics/pmcw_top.spef: $(ECO2_DIR)/parasitics/pmcw_top.md5
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_DEF=$(ECO2_DIR)/pmcw_top.def FLOW_SPEF=$@ \
	  $(EXTRACT_EXE) -no_init -exit flow/common/extract.tcl 2>&1 | tee $(@D)/pmcw_top.log

$(ECO2_DIR)/reports/timing.md5: $(ECO2_DIR)/pmcw_top.def $(ECO2_DIR)/parasitics/pmcw_top.spef $($(ECO2_BASE)_SETUP) \
  $($(ECO2_BASE)_MODES) flow/common/corner_report.tcl flow/common/eco2_paths.tcl FORCE
	$(content_stamp)
$(ECO2_DIR)/reports/timing.rpt: $(ECO2_DIR)/reports/timing.md5
	for corner in slow fast; do \
	  $(call pnr_env,$(ECO2_LEVEL)) FLOW_CORNER=$$corner FLOW_INPUT_DB=$(ECO2_DIR)/pmcw_top.odb \
	    FLOW_SPEF=$(ECO2_DIR)/parasitics/pmcw_top.spef FLOW_REPORTS=$(ECO2_DIR)/reports \
	    $(PNR_EXE) -exit flow/common/corner_report.tcl 2>&1 | tee $(ECO2_DIR)/reports/timing_$$corner.log; \
	  $(call pnr_env,$(ECO2_LEVEL)) FLOW_CORNER=$$corner FLOW_INPUT_DB=$(ECO2_DIR)/pmcw_top.odb \
	    FLOW_SPEF=$(ECO2_DIR)/parasitics/pmcw_top.spef FLOW_SPARES=$(ECO2_DIR)/reports/eco2_spares.tsv \
	    FLOW_REPORTS=$(ECO2_DIR)/reports $(PNR_EXE) -exit flow/common/eco2_paths.tcl 2>&1 \
	    | tee $(ECO2_DIR)/reports/paths_$$corner.log; \
	done
	grep -h -A4 '^report: ' $(ECO2_DIR)/reports/timing_slow.log $(ECO2_DIR)/reports/timing_fast.log > $@
	! grep -h '^eco2 paths: FAIL' $(ECO2_DIR)/reports/paths_slow.log $(ECO2_DIR)/reports/paths_fast.log

$(ECO2_DIR)/pmcw_top.gds: $(ECO2_DIR)/pmcw_top.def scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 $(GDS_EXE) -zz -r scripts/merge_gds.py \
	  -rd in_def=$(ECO2_DIR)/pmcw_top.def -rd out_gds=$@ 2>&1 | tee $(ECO2_DIR)/gds.log

# Report of the ECO: the derived logic, the spares with their distances, the nets routed again and the new paths' timing
$(ECO2_DIR)/eco2_report.txt: $(ECO2_DIR)/reports/timing.rpt $(ECO2_LOGIC)/patch_cells.tsv
	{ echo "ECO 2 on the spare cells of $(ECO2_BASE), written by make from the stage's reports"; echo; \
	  echo "Logic derived"; cat $(ECO2_LOGIC)/derivation.txt | grep -v '^#'; echo; \
	  echo "Spares used"; grep -v '^#' $(ECO2_DIR)/reports/eco2_spares.tsv; echo; \
	  echo "Nets routed again"; grep -v '^#' $(ECO2_DIR)/reports/eco2_nets.tsv; \
	  grep -h '^eco2: .* nets routed again' $(ECO2_DIR)/eco.log; echo; \
	  echo "Timing of the new paths"; grep -h '^eco2 paths: ' $(ECO2_DIR)/reports/paths_slow.log \
	    $(ECO2_DIR)/reports/paths_fast.log; } > $@
	cat $@

.PHONY: eco2-asap7-8bin layout-asap7-8bin-eco2
eco2-asap7-8bin: $(ECO2_DIR)/pmcw_top.def $(ECO2_DIR)/pmcw_top.v $(ECO2_DIR)/pmcw_top.gds \
  $(ECO2_DIR)/parasitics/pmcw_top.spef $(ECO2_DIR)/reports/timing.rpt $(ECO2_DIR)/eco2_report.txt
layout-asap7-8bin-eco2: eco2-source synth-asap7-8bin-eco2 eco2-asap7-8bin handoff-views-asap7-8bin-eco2
