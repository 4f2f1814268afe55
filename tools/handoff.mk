# Hand-off rules

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast

# Largest difference of a slack between the committed and the stand-alone constraints, in the unit of the constraints.
# The stand-alone numbers carry six decimals, and the timer repeats a path to well under a thousandth of a ps, so an
# equal pair differs by far less. Half a ps on ASAP7 and 5 ps on IHP are small against the clock uncertainty of each
# kit (30 ps and 181 ps), and every real change of a budget is larger, since 1% of a budget is 4 ps and 24 ps.
HANDOFF_TOLERANCE_asap7 := 0.5
HANDOFF_UNIT_asap7 := ps
HANDOFF_TOLERANCE_ihp := 0.005
HANDOFF_UNIT_ihp := ns

# Timer of the stand-alone constraints, the one that sign-off runs
TIMER_EXE ?= sta

# Capacitance scale of each RC corner
# Sign-off times every corner on the one extraction of the kit's rules. On IHP it scales the capacitance unit to 1.12 at
# the slow corner and 0.88 at the fast one (the headers of its parasitics), on ASAP7 it keeps 1, and so do these views.
HANDOFF_CAP_SCALE_asap7_slow := 1
HANDOFF_CAP_SCALE_asap7_fast := 1
HANDOFF_CAP_SCALE_ihp_slow := 1.12
HANDOFF_CAP_SCALE_ihp_fast := 0.88

# Layers that the chip keeps, which the abstract must leave open
HANDOFF_FREE_asap7 :=
HANDOFF_FREE_ihp := TopMetal2

# Cut-outs of the power straps: ASAP7's are open to both die edges, where the chip's M9 continues each strap, and
# IHP's run the length of the strap, where the chip lands TopVia2 from TopMetal2
HANDOFF_STRAP_ENDS_asap7 := --open-strap-ends
HANDOFF_STRAP_ENDS_ihp :=

# Technology LEF of a kit, from its flow settings
view_tech_lef = $(shell echo 'source flow/$(1)/settings.tcl; puts $$tech_lef' | FLOW_HOME=$(FLOW_HOME) tclsh)

# Stop a hand-off step whose input is missing
define handoff_need
@test -f $(1) || { echo "handoff: cannot read $(1)"; exit 1; }
endef

define handoff_level
$(1)_HANDOFF := build/$(1)/handoff
$(1)_HANDOFF_WORK := build/handoff-work/$(1)
$(1)_HANDOFF_SPEF := $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/pmcw_top_$$(corner).spef)
$(1)_HANDOFF_SDC := $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),build/handoff-work/$(1)/pmcw_top_$$(mode)_$$(corner).sdc))

# Abstract of the signed-off database, with its layers checked against the layout
$$($(1)_HANDOFF_WORK)/views.md5: $$($(1)_SIGNED)/pmcw_top.odb $$($(1)_SETUP) flow/common/handoff.tcl scripts/handoff_lef.py \
  scripts/handoff_abstract.py scripts/abstract_geometry.py tools/handoff.mk FORCE
	$$(content_stamp)
$$($(1)_HANDOFF)/pmcw_top.lef: $$($(1)_HANDOFF_WORK)/views.md5
	@echo "handoff: $(1) abstract"
	$$(call handoff_need,$$($(1)_SIGNED)/pmcw_top.def)
	@mkdir -p $$($(1)_HANDOFF)
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_SIGNED)/pmcw_top.odb FLOW_HANDOFF=$$($(1)_HANDOFF)/pmcw_top \
	  $(PNR_EXE) -exit flow/common/handoff.tcl 2>&1 | tee $$($(1)_HANDOFF_WORK)/handoff.log
	python3 scripts/handoff_abstract.py --tech $$(call view_tech_lef,$($(1)_KIT)) --lef $$($(1)_HANDOFF)/pmcw_top.lef \
	  $(HANDOFF_STRAP_ENDS_$($(1)_KIT)) 2>&1 | tee $$($(1)_HANDOFF_WORK)/abstract.txt || \
	  { rm -f $$($(1)_HANDOFF)/pmcw_top.lef; exit 1; }
	python3 scripts/handoff_lef.py --lef $$($(1)_HANDOFF)/pmcw_top.lef --def $$($(1)_SIGNED)/pmcw_top.def \
	  --free $(HANDOFF_FREE_$($(1)_KIT)) 2>&1 | tee $$($(1)_HANDOFF_WORK)/lef.txt || \
	  { rm -f $$($(1)_HANDOFF)/pmcw_top.lef; exit 1; }

# Parasitics of the signed-off DEF, from OpenROAD's extraction, which sign-off runs too, written once for each RC corner
$$($(1)_HANDOFF_WORK)/spef.md5: $$($(1)_SIGNED)/pmcw_top.def flow/common/extract.tcl flow/$($(1)_KIT)/settings.tcl \
  scripts/handoff_spef.py tools/handoff.mk FORCE
	$$(content_stamp)
$$($(1)_HANDOFF_SPEF) &: $$($(1)_HANDOFF_WORK)/spef.md5
	@echo "handoff: $(1) parasitics"
	@mkdir -p $$($(1)_HANDOFF)
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_DEF=$$($(1)_SIGNED)/pmcw_top.def FLOW_SPEF=$$($(1)_HANDOFF_WORK)/pmcw_top.spef \
	  $(EXTRACT_EXE) -no_init -exit flow/common/extract.tcl 2>&1 | tee $$($(1)_HANDOFF_WORK)/spef.log
	python3 scripts/handoff_spef.py $$($(1)_HANDOFF_WORK)/pmcw_top.spef \
	  $$(foreach corner,$(HANDOFF_CORNERS),--corner $$(corner) $$(HANDOFF_CAP_SCALE_$($(1)_KIT)_$$(corner)) $$($(1)_HANDOFF)/pmcw_top_$$(corner).spef)

# Stand-alone constraints of each mode, written at each corner in a session of its own
$$($(1)_HANDOFF_WORK)/sdc.md5: $$($(1)_HANDOFF_SPEF) $$($(1)_SIGNED)/pmcw_top.v flow/$($(1)_KIT)/settings.tcl $$($(1)_MODES) \
  flow/common/handoff_sdc.tcl \
  flow/common/handoff_sdc_record.tcl flow/common/handoff_scan_enable.tcl FORCE
	$$(content_stamp)
$$($(1)_HANDOFF_SDC) &: $$($(1)_HANDOFF_WORK)/sdc.md5
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $(1) $$$$mode constraints at the $$$$corner corner"; \
	    FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_SDC=constraints/$(call level_constraints,$(1))_$$$$mode.sdc FLOW_CORNER=$$$$corner \
	      FLOW_NETLIST=$$($(1)_SIGNED)/pmcw_top.v FLOW_SPEF=$$($(1)_HANDOFF)/pmcw_top_$$$$corner.spef \
	      FLOW_HANDOFF_SDC=$$($(1)_HANDOFF_WORK)/pmcw_top_$$$${mode}_$$$$corner.sdc \
	      $(TIMER_EXE) -no_init -exit flow/common/handoff_sdc.tcl 2>&1 | tee $$($(1)_HANDOFF_WORK)/sdc_$$$${mode}_$$$$corner.log; \
	  done; \
	done

# Read the stand-alone constraints back and compare the slacks with those of the committed ones, in each mode and at
# each corner. The file of each corner is judged there. The committed constraints pick the reference register in each
# session anew, so the slow file is also timed at the fast corner and reported, to show what the other pick changes.
$$($(1)_HANDOFF_WORK)/compare.md5: $$($(1)_HANDOFF_SDC) $$($(1)_MODES) flow/common/handoff_slacks.tcl \
  flow/common/handoff_scan_enable.tcl scripts/handoff_compare.py FORCE
	$$(content_stamp)
$$($(1)_HANDOFF_WORK)/compare.txt: $$($(1)_HANDOFF_WORK)/compare.md5
	rm -f $$@
	for mode in $(HANDOFF_MODES); do \
	  for run in committed:slow:constraints/$(call level_constraints,$(1))_$$$$mode.sdc committed:fast:constraints/$(call level_constraints,$(1))_$$$$mode.sdc \
	    standalone:slow:$$($(1)_HANDOFF_WORK)/pmcw_top_$$$${mode}_slow.sdc \
	    standalone:fast:$$($(1)_HANDOFF_WORK)/pmcw_top_$$$${mode}_fast.sdc \
	    handed:fast:$$($(1)_HANDOFF_WORK)/pmcw_top_$$$${mode}_slow.sdc; do \
	    IFS=: read kind corner file <<< "$$$$run"; \
	    echo "handoff: $(1) $$$$mode slacks at the $$$$corner corner from $$$$file"; \
	    FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_SDC=$$$$file FLOW_CORNER=$$$$corner \
	      FLOW_CONSTRAINTS=$$$$([ $$$$kind = committed ] && echo committed || echo standalone) \
	      FLOW_NETLIST=$$($(1)_SIGNED)/pmcw_top.v FLOW_SPEF=$$($(1)_HANDOFF)/pmcw_top_$$$$corner.spef \
	      FLOW_SLACKS=$$($(1)_HANDOFF_WORK)/slacks_$$$${mode}_$$$${corner}_$$$$kind.tsv \
	      $(TIMER_EXE) -no_init -exit flow/common/handoff_slacks.tcl 2>&1 | tee $$($(1)_HANDOFF_WORK)/slacks_$$$${mode}_$$$${corner}_$$$$kind.log; \
	    if [ $$$$kind != committed ] && grep -E '^Warning 0*(36[0-9]|47[1-3]):' \
	      $$($(1)_HANDOFF_WORK)/slacks_$$$${mode}_$$$${corner}_$$$$kind.log; then \
	      echo "handoff: $$$$file has constraints that match nothing"; exit 1; fi; \
	  done; \
	done
	python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE_$($(1)_KIT)) --unit $(HANDOFF_UNIT_$($(1)_KIT)) \
	  $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),--pair $$(mode) $$(corner) yes \
	    $$($(1)_HANDOFF_WORK)/slacks_$$(mode)_$$(corner)_committed.tsv $$($(1)_HANDOFF_WORK)/slacks_$$(mode)_$$(corner)_standalone.tsv) \
	    --pair $$(mode) fast no $$($(1)_HANDOFF_WORK)/slacks_$$(mode)_fast_committed.tsv \
	    $$($(1)_HANDOFF_WORK)/slacks_$$(mode)_fast_handed.tsv) 2>&1 | tee $$@.new
	mv $$@.new $$@

# Timing models of the functional mode, each corner in a session of its own
$$($(1)_HANDOFF_WORK)/models.md5: $$($(1)_HANDOFF_SDC) $$($(1)_SETUP) flow/common/timing_model.tcl \
  flow/common/timing_model_retime.tcl FORCE
	$$(content_stamp)
$$($(1)_HANDOFF)/pmcw_top_slow.lib $$($(1)_HANDOFF)/pmcw_top_fast.lib &: $$($(1)_HANDOFF_WORK)/models.md5
	for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(1) $$$$corner timing model"; \
	  $(call pnr_env,$(1)) FLOW_CORNER=$$$$corner FLOW_SDC=$$($(1)_HANDOFF_WORK)/pmcw_top_func_$$$$corner.sdc \
	    FLOW_INPUT_DB=$$($(1)_SIGNED)/pmcw_top.odb FLOW_SPEF=$$($(1)_HANDOFF)/pmcw_top_$$$$corner.spef \
	    FLOW_MODEL=$$($(1)_HANDOFF)/pmcw_top_$$$$corner.lib FLOW_MODEL_SDC=$$($(1)_HANDOFF_WORK)/model_$$$$corner.sdc \
	    $(PNR_EXE) -exit flow/common/timing_model.tcl 2>&1 | tee $$($(1)_HANDOFF_WORK)/model_$$$$corner.log; \
	done
	python3 scripts/handoff_ports.py --lib slow $$($(1)_HANDOFF)/pmcw_top_slow.lib --lib fast $$($(1)_HANDOFF)/pmcw_top_fast.lib \
	  --sdc constraints/$(call level_constraints,$(1))_func.sdc 2>&1 | tee $$($(1)_HANDOFF_WORK)/port_timing.tsv

# Gather the views of the signed-off database and write the manifest
.PHONY: handoff-views-$($(1)_NAME)
handoff-views-$($(1)_NAME): $$($(1)_HANDOFF)/pmcw_top.lef $$($(1)_HANDOFF_SPEF) $$($(1)_HANDOFF)/pmcw_top_slow.lib \
  $$($(1)_HANDOFF)/pmcw_top_fast.lib $$($(1)_HANDOFF_WORK)/compare.txt
	@echo "handoff: $(1) gather the views"
	for file in $$($(1)_SIGNED)/pmcw_top.gds $$($(1)_SIGNED)/pmcw_top.v $$($(1)_HANDOFF_PLACE)/slots.tcl \
	  $$($(1)_HANDOFF_SCAN)/scan_chains.txt $$($(1)_HANDOFF_SCAN)/scan_order.txt; do \
	  test -f $$$$file || { echo "handoff: cannot read $$$$file"; exit 1; }; \
	done
	cp $$($(1)_SIGNED)/pmcw_top.gds $$($(1)_SIGNED)/pmcw_top.v $$($(1)_HANDOFF)/
	cp $$($(1)_HANDOFF_PLACE)/slots.tcl $$($(1)_HANDOFF_SCAN)/scan_chains.txt $$($(1)_HANDOFF_SCAN)/scan_order.txt $$($(1)_HANDOFF)/
	rm -f $$($(1)_HANDOFF)/pmcw_top_*.sdc $$($(1)_HANDOFF)/pmcw_top.spef
	cp $$($(1)_HANDOFF_SDC) $$($(1)_HANDOFF)/
	python3 scripts/handoff_manifest.py $$($(1)_HANDOFF) --level $(1)

# Spare-cell list of a level that carries spare cells, from the signed-off database
ifneq ($($(1)_SPARES),)
$$($(1)_HANDOFF)/spares.tsv: $$($(1)_SIGNED)/pmcw_top.odb flow/common/spare_list.tcl
	@echo "handoff: $(1) spare cells"
	@mkdir -p $$($(1)_HANDOFF) $$($(1)_HANDOFF_WORK)
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_SIGNED)/pmcw_top.odb FLOW_SPARE_LIST=$$@.new \
	  $(if $($(1)_SPARE_USES),FLOW_SPARE_USES=$($(1)_SPARE_USES)) \
	  $(PNR_EXE) -exit flow/common/spare_list.tcl 2>&1 | tee $$($(1)_HANDOFF_WORK)/spares.log
	mv $$@.new $$@
handoff-views-$($(1)_NAME): $$($(1)_HANDOFF)/spares.tsv
endif
endef

# Slot script and chain files of each level's views, from its own placement
pmcw_asap7_HANDOFF_PLACE := build/pmcw_asap7/place
pmcw_ihp_HANDOFF_PLACE := build/pmcw_ihp/place
pmcw_asap7_eco1_HANDOFF_PLACE := build/pmcw_asap7_eco1/place
pmcw_ihp_eco1_HANDOFF_PLACE := build/pmcw_ihp_eco1/place
pmcw_asap7_HANDOFF_SCAN := build/pmcw_asap7/place
pmcw_ihp_HANDOFF_SCAN := build/pmcw_ihp/place
pmcw_asap7_eco1_HANDOFF_SCAN := build/pmcw_asap7_eco1/place
pmcw_ihp_eco1_HANDOFF_SCAN := build/pmcw_ihp_eco1/place
pmcw_ihp_250_HANDOFF_PLACE := build/pmcw_ihp_250/place
pmcw_ihp_250_HANDOFF_SCAN := build/pmcw_ihp_250/place
pmcw_asap7_8bin_HANDOFF_PLACE := build/pmcw_asap7_8bin/place
pmcw_asap7_8bin_HANDOFF_SCAN := build/pmcw_asap7_8bin/place
# The metal-only ECO changes no cell and no scan connection, so its views take the derivative's slot script and chains
pmcw_asap7_8bin_eco2_HANDOFF_PLACE := build/pmcw_asap7_8bin/place
pmcw_asap7_8bin_eco2_HANDOFF_SCAN := build/pmcw_asap7_8bin/place
pmcw_asap7_8bin_eco2_SPARES = $(pmcw_asap7_8bin_SPARES)
# Its spare list marks the spares that ECO 2 took, whose inputs have left their ties
pmcw_asap7_8bin_eco2_SPARE_USES := build/pmcw_asap7_8bin_eco2/eco/reports/eco2_spares.tsv
$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2,$(eval $(call handoff_level,$(level))))
