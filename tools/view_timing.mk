# Timing models against flat timing, and the models read by the timer and by synthesis

VIEW_CHECKS_ROOT := build/viewchecks
VIEW_CORNERS := slow fast

# Tolerance of a port group between flat and model timing, in the unit of the models
# It is the largest bound that view_timing_compare.py derives over every group and corner, on the models written from
# the signed-off databases of runs K2 and K3. The bound of a row is the error of linear interpolation in the model's
# tables at the operating point, from the largest second divided difference around it, plus the slope of the tables
# times the difference of the slew at the pins (the loads of the flat port net against the model's pin). The slew
# differs because the port drivers see the parasitics of the port net in the flat timing and the pin capacitance of the
# model in the wrapper. On ASAP7 the largest bound is 2.97 ps, at the late chip_data arcs of the slow model
# (interpolation 2.24 ps between the loads of 2.88 and 11.52 fF, and 0.73 ps from a clock slew 1.9 ps lower at the
# model's pin), and the inputs need at most 0.96 ps. On IHP it is 6.7 ps, at the same arcs (interpolation 5.5 ps at the
# 25 fF load, slew 1.2 ps, with the SPEF of the slow RC corner). A bound above the tolerance fails the check too, so a
# change of the views that widens the error of the tables asks for the tolerance to be derived again. Release 1.5 lays
# every level out again, and its largest bounds are 3.36 ps on pmcw_asap7 (interpolation 2.26 ps, slew 1.10 ps) and
# 7.2 ps on pmcw_ihp_eco1, both at the late chip_data arcs of the slow model, with differences of at most 1.4 ps and
# 3 ps there (run K13), so the tolerances are 3.4 ps and 7.5 ps.
VIEW_TOLERANCE_asap7 := 3.4
VIEW_UNIT_asap7 := ps
VIEW_TOLERANCE_ihp := 0.0075
VIEW_UNIT_ihp := ns
# The eight-bin derivative's views were derived again on the models of its layout with spare cells (trial R2). Their
# largest bound is 3.28 ps, at the same late chip_data arcs of the slow model (interpolation 2.10 ps, and 1.18 ps from
# the slew difference at the pins), and the largest difference between flat and model timing is 1.5 ps, so its
# tolerance is 3.3 ps. Release 1.3's layout without spares read 3.05 ps and took 3.1 ps.
VIEW_TOLERANCE_pmcw_asap7_8bin := 3.3
# The metal-only ECO keeps every cell and port of the derivative, so its models take the derivative's tolerance.
VIEW_TOLERANCE_pmcw_asap7_8bin_eco2 := $(VIEW_TOLERANCE_pmcw_asap7_8bin)
view_tolerance = $(or $(VIEW_TOLERANCE_$(1)),$(VIEW_TOLERANCE_$($(1)_KIT)))

# Files of the hand-off that the checks read
view_inputs = $(addprefix $(1)/,pmcw_top.v $(foreach corner,$(VIEW_CORNERS),pmcw_top_$(corner).spef \
  pmcw_top_func_$(corner).sdc pmcw_top_$(corner).lib))

# Stop a check whose input is missing
define view_need
@for file in $(1); do \
  test -f $$file || { echo "$(2): cannot read $$file"; echo "$(2): FAIL"; exit 1; }; \
done
endef

define view_timing_level
$(1)_VIEW_INPUT ?= $$($(1)_HANDOFF)
$(1)_VIEW_TIMING ?= $(VIEW_CHECKS_ROOT)/$(1)/timing

# At each corner: flat timing, then the model in its wrapper, each in a timer session of its own, and synthesis of the
# wrapper with the slow cell libraries and the model last, as a macro's. Then the comparison of both corners.
.PHONY: view-timing-$($(1)_NAME)
view-timing-$($(1)_NAME):
	$$(call view_need,$$(call view_inputs,$$($(1)_VIEW_INPUT)) $$($(1)_VIEW_INPUT)/pmcw_top.lef,view timing)
	rm -rf $$($(1)_VIEW_TIMING)
	mkdir -p $$($(1)_VIEW_TIMING)
	for corner in $(VIEW_CORNERS); do \
	  echo "view timing: $(1) flat timing at the $$$$corner corner"; \
	  FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_THREADS=$(PNR_THREADS) FLOW_CORNER=$$$$corner \
	    FLOW_VIEWS=$$($(1)_VIEW_INPUT) FLOW_VIEW_TIMING=$$($(1)_VIEW_TIMING) \
	    $(PNR_EXE) -exit flow/common/view_timing_flat.tcl 2>&1 | tee $$($(1)_VIEW_TIMING)/flat_$$$$corner.log; \
	  python3 scripts/view_timing_wrapper.py --netlist $$($(1)_VIEW_INPUT)/pmcw_top.v \
	    --sdc $$($(1)_VIEW_TIMING)/numeric_$$$$corner.sdc --output-netlist $$($(1)_VIEW_TIMING)/wrapper.v \
	    --output-sdc $$($(1)_VIEW_TIMING)/wrapper_$$$$corner.sdc; \
	  echo "view timing: $(1) model timing at the $$$$corner corner"; \
	  FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_THREADS=$(PNR_THREADS) FLOW_CORNER=$$$$corner \
	    FLOW_VIEWS=$$($(1)_VIEW_INPUT) FLOW_VIEW_TIMING=$$($(1)_VIEW_TIMING) \
	    $(PNR_EXE) -exit flow/common/view_timing_model.tcl 2>&1 | tee $$($(1)_VIEW_TIMING)/model_$$$$corner.log; \
	  if grep -E '^\[WARNING STA-(036[0-9]|0473)\]' $$($(1)_VIEW_TIMING)/flat_$$$$corner.log \
	    $$($(1)_VIEW_TIMING)/model_$$$$corner.log; then \
	    echo "view timing: constraints at the $$$$corner corner match nothing"; echo "view timing: FAIL"; exit 1; fi; \
	  echo "view timing: $(1) synthesis of the wrapper with the $$$$corner model"; \
	  gatesyn --top pmcw_wrapper $$(addprefix --lib ,$$($(1)_LIBERTY)) --lib $$($(1)_VIEW_INPUT)/pmcw_top_$$$$corner.lib \
	    $$(addprefix --lef ,$$($(1)_LEF)) --lef $$($(1)_VIEW_INPUT)/pmcw_top.lef --sdc $$($(1)_VIEW_TIMING)/wrapper_$$$$corner.sdc \
	    --threads $(SYNTH_THREADS) -o $$($(1)_VIEW_TIMING)/synth_$$$$corner.v $$($(1)_VIEW_TIMING)/wrapper.v \
	    2>&1 | tee $$($(1)_VIEW_TIMING)/synth_$$$$corner.log; \
	  if ! grep -Eq '^\s*pmcw_top\s+u_block\s*\(' $$($(1)_VIEW_TIMING)/synth_$$$$corner.v; then \
	    echo "view timing: synthesis did not keep u_block as a cell of the $$$$corner model"; echo "view timing: FAIL"; exit 1; fi; \
	  { sed -n '/^view timing: reading the model/,/^view timing: model read/p' $$($(1)_VIEW_TIMING)/model_$$$$corner.log; \
	    cat $$($(1)_VIEW_TIMING)/synth_$$$$corner.log; } | { grep -i -E '^\[?(warning|error)' || true; } \
	    | sed "s/^/view timing: on the $$$$corner model: /" | tee $$($(1)_VIEW_TIMING)/warnings_$$$$corner.txt; \
	  echo "view timing: $$$$(wc -l < $$($(1)_VIEW_TIMING)/warnings_$$$$corner.txt) warnings of the timer and synthesis on the $$$$corner model"; \
	done
	python3 scripts/view_timing_compare.py --tolerance $(call view_tolerance,$(1)) --unit $(VIEW_UNIT_$($(1)_KIT)) \
	  $$(foreach corner,$(VIEW_CORNERS),--corner $$(corner) $$($(1)_VIEW_TIMING)/flat_$$(corner).tsv \
	  $$($(1)_VIEW_TIMING)/model_$$(corner).tsv $$($(1)_VIEW_INPUT)/pmcw_top_$$(corner).lib) \
	  --tsv $$($(1)_VIEW_TIMING)/compare.tsv 2>&1 | tee $$($(1)_VIEW_TIMING)/compare.txt
endef

$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2,$(eval $(call view_timing_level,$(level))))

# Views with one late arc of the model, which the comparison must fail on with its own message
VIEW_FAULT = $(FAULTS_DIR)/view_timing
.PHONY: fault-view-timing
fault-view-timing:
	rm -rf $(VIEW_FAULT)
	mkdir -p $(VIEW_FAULT)/handoff
	$(call view_need,$(call view_inputs,$(pmcw_asap7_HANDOFF)) $(pmcw_asap7_HANDOFF)/pmcw_top.lef,fault model_late_chip_data)
	cp $(call view_inputs,$(pmcw_asap7_HANDOFF)) $(pmcw_asap7_HANDOFF)/pmcw_top.lef $(VIEW_FAULT)/handoff/
	python3 tests/faults/model_late_chip_data.py $(VIEW_FAULT)/handoff/pmcw_top_slow.lib $(VIEW_TOLERANCE_asap7)
	if $(MAKE) --no-print-directory view-timing-asap7 pmcw_asap7_VIEW_INPUT=$(VIEW_FAULT)/handoff \
	  pmcw_asap7_VIEW_TIMING=$(VIEW_FAULT)/timing > $(VIEW_FAULT)/check.log 2>&1; then \
	  echo "fault model_late_chip_data: missed"; exit 1; fi
	grep -P '^chip_data\tslow\tlate\t.*\tFAIL$$' $(VIEW_FAULT)/check.log
	grep -q '^view timing: FAIL' $(VIEW_FAULT)/check.log
	@echo "fault model_late_chip_data: caught"
