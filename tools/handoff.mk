# Hand-off rules

define handoff_level
# Hand-off views: the abstract and the parasitics, then a timing model of each corner in a session of its own
$$($(1)_FINAL)/handoff.md5: $$($(1)_FINAL)/pmcw_top.def $$($(1)_SETUP) $$($(1)_MODES) flow/common/handoff.tcl \
  flow/common/timing_model.tcl FORCE
	$$(content_stamp)
$$($(1)_FINAL)/pmcw_top.lef $$($(1)_FINAL)/pmcw_top.spef $$($(1)_FINAL)/pmcw_top_slow.lib $$($(1)_FINAL)/pmcw_top_fast.lib &: \
  $$($(1)_FINAL)/handoff.md5
	@echo "handoff: $(1) abstract and parasitics"
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_FINAL)/pmcw_top.odb FLOW_HANDOFF=$$($(1)_FINAL)/pmcw_top \
	  $(PNR_EXE) -exit flow/common/handoff.tcl 2>&1 | tee $$($(1)_FINAL)/handoff.log
	@echo "handoff: $(1) slow timing model"
	$(call pnr_env,$(1)) FLOW_CORNER=slow FLOW_INPUT_DB=$$($(1)_FINAL)/pmcw_top.odb FLOW_HANDOFF=$$($(1)_FINAL)/pmcw_top \
	  $(PNR_EXE) -exit flow/common/timing_model.tcl 2>&1 | tee $$($(1)_FINAL)/timing_model_slow.log
	@echo "handoff: $(1) fast timing model"
	$(call pnr_env,$(1)) FLOW_CORNER=fast FLOW_INPUT_DB=$$($(1)_FINAL)/pmcw_top.odb FLOW_HANDOFF=$$($(1)_FINAL)/pmcw_top \
	  $(PNR_EXE) -exit flow/common/timing_model.tcl 2>&1 | tee $$($(1)_FINAL)/timing_model_fast.log

.PHONY: handoff-$($(1)_KIT)
handoff-$($(1)_KIT): $$($(1)_FINAL)/pmcw_top.gds $$($(1)_FINAL)/pmcw_top.v $$($(1)_FINAL)/pmcw_top.lef $$($(1)_FINAL)/pmcw_top.spef \
  $$($(1)_FINAL)/pmcw_top_slow.lib $$($(1)_FINAL)/pmcw_top_fast.lib
endef

$(foreach level,pmcw_asap7 pmcw_ihp,$(eval $(call handoff_level,$(level))))
