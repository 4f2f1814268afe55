# Worst paths and exception reach on the signed-off layouts

RECORD_CONSTRAINTS ?= constraints
RECORD_TOLERANCE_NS ?= 0.001

# Corners of the sign-off runs, by the names of their parasitics
pmcw_asap7_RECORD_SLOW := SS
pmcw_asap7_RECORD_FAST := FF
pmcw_asap7_RECORD_DIGITS := 1
pmcw_ihp_RECORD_SLOW := slow_1p08V_125C
pmcw_ihp_RECORD_FAST := fast_1p32V_m40C
pmcw_ihp_RECORD_DIGITS := 3

# One timing session of a level: mode, library corner, sign-off corner, output folder, constraints folder
record_session = $(call pnr_env,$(1)) FLOW_CORNER=$(3) FLOW_INPUT_DB=$($(1)_SIGNED)/pmcw_top.odb \
  RECORD_SPEF=$($(1)_RECORD_RUN)/parasitics/$(4).spef RECORD_SDC=$(6)/$(1)_$(2).sdc RECORD_MODE=$(2) \
  RECORD_OUTPUT=$(5) RECORD_DIGITS=$($(1)_RECORD_DIGITS) $(PNR_EXE) -exit flow/common/record_paths.tcl

define record_level
$(1)_RECORD_RUN = $$(or $$(RECORD_RUN),build/$(1)/signoff)
$(1)_RECORDS := build/$(1)/records

# Time the slow corner in the functional mode and the fast corner in both modes, one session at a time
# The parasitics of the sign-off run fit only the layout that it extracted, so its DEF must equal the signed-off one.
.PHONY: record-paths-$($(1)_KIT)
record-paths-$($(1)_KIT):
	$$(call need_file,$($(1)_SIGNED)/pmcw_top.odb,record paths)
	$$(call need_file,$$($(1)_RECORD_RUN)/parasitics/$($(1)_RECORD_SLOW).spef,record paths)
	$$(call need_file,$$($(1)_RECORD_RUN)/parasitics/$($(1)_RECORD_FAST).spef,record paths)
	$$(call need_file,$$($(1)_RECORD_RUN)/layout/final.def,record paths)
	@cmp -s $($(1)_SIGNED)/pmcw_top.def $$($(1)_RECORD_RUN)/layout/final.def || \
	  { echo "record paths: $($(1)_SIGNED)/pmcw_top.def is not the layout of $$($(1)_RECORD_RUN)"; echo "record paths: FAIL"; exit 1; }
	@mkdir -p $$($(1)_RECORDS)
	$$(call record_session,$(1),func,slow,$($(1)_RECORD_SLOW),$$($(1)_RECORDS)/func_$($(1)_RECORD_SLOW),$(RECORD_CONSTRAINTS)) \
	  2>&1 | tee $$($(1)_RECORDS)/func_$($(1)_RECORD_SLOW).log
	$$(call record_session,$(1),func,fast,$($(1)_RECORD_FAST),$$($(1)_RECORDS)/func_$($(1)_RECORD_FAST),$(RECORD_CONSTRAINTS)) \
	  2>&1 | tee $$($(1)_RECORDS)/func_$($(1)_RECORD_FAST).log
	$$(call record_session,$(1),shift,fast,$($(1)_RECORD_FAST),$$($(1)_RECORDS)/shift_$($(1)_RECORD_FAST),$(RECORD_CONSTRAINTS)) \
	  2>&1 | tee $$($(1)_RECORDS)/shift_$($(1)_RECORD_FAST).log
	python3 scripts/record_paths.py --level $(1) --records $$($(1)_RECORDS) --run $$($(1)_RECORD_RUN) \
	  --slow $($(1)_RECORD_SLOW) --fast $($(1)_RECORD_FAST) --tolerance $(RECORD_TOLERANCE_NS) \
	  2>&1 | tee $$($(1)_RECORDS)/summary.log

# Widen the reset exception to every input in a copy of the constraints, and pass only if the reach check refuses it
.PHONY: record-wide-$($(1)_KIT)
record-wide-$($(1)_KIT):
	$$(call need_file,$($(1)_SIGNED)/pmcw_top.odb,record wide)
	rm -rf $$($(1)_RECORDS)/wide
	@mkdir -p $$($(1)_RECORDS)/wide/constraints
	cp constraints/$(1)_func.sdc $$($(1)_RECORDS)/wide/constraints/
	sed 's/^set_max_delay -ignore_clock_latency -from \[get_ports core_rst_n\]/set_max_delay -ignore_clock_latency -from [all_inputs]/' \
	  constraints/pmcw_block.sdc > $$($(1)_RECORDS)/wide/constraints/pmcw_block.sdc
	grep -q 'from \[all_inputs\]' $$($(1)_RECORDS)/wide/constraints/pmcw_block.sdc
	if $$(call record_session,$(1),func,slow,$($(1)_RECORD_SLOW),$$($(1)_RECORDS)/wide/func_$($(1)_RECORD_SLOW),$$($(1)_RECORDS)/wide/constraints) \
	  > $$($(1)_RECORDS)/wide/func.log 2>&1; then \
	  echo "record wide: FAIL the widened exception passed"; exit 1; fi
	@grep -q 'names no crossing of the specification' $$($(1)_RECORDS)/wide/func.log || \
	  { echo "record wide: FAIL the session stopped for another reason"; exit 1; }
	grep -E 'names no crossing|^record: FAIL [0-9]+ exception reaches' $$($(1)_RECORDS)/wide/func.log
	@echo "record wide: PASS the widened exception was refused"
endef

$(foreach level,pmcw_asap7 pmcw_ihp,$(eval $(call record_level,$(level))))
