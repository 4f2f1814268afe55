# Abstract and pin checks of the hand-off views

VIEW_ROOT ?= build/viewchecks
PYTHON_EXE ?= /opt/eda/bin/python3

# Harness margin around the block
# The margin is a whole number of pin pitches, so the block's pins stay on the harness tracks: 4.32 um on ASAP7 is 90
# pitches of M4 and M5 and 16 rows, and 40.32 um on IHP is 84 pitches of Metal2 and 96 of Metal3. That leaves room for
# the pin wires and for the crossing nets that go round the block.
VIEW_MARGIN_asap7 := 4.32
VIEW_MARGIN_ihp := 40.32

# Layers that the harness routes on: every metal above the cells' own, the chip's layer over an IHP block included
VIEW_LAYERS_asap7 := M2-M9
VIEW_LAYERS_ihp := Metal2-TopMetal2

# Layer maps of the platforms, which give the pin and label layers of the layout
VIEW_LAYER_MAP_asap7 := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEW_LAYER_MAP_ihp := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Technology LEF of a kit, from its flow settings
view_tech_lef = $(shell echo 'source flow/$(1)/settings.tcl; puts $$tech_lef' | FLOW_HOME=$(FLOW_HOME) tclsh)

# Views that the checks read
VIEW_FILES := pmcw_top.lef pmcw_top_slow.lib pmcw_top_fast.lib pmcw_top.v pmcw_top.gds

# Check the views of one folder: VIEW_LEVEL names the level, VIEW_INPUT the views and VIEW_OUTPUT the work folder
.PHONY: view-abstract-run
view-abstract-run:
	@kit=$($(VIEW_LEVEL)_KIT); test -n "$$kit" || { echo "view abstract: unknown level $(VIEW_LEVEL)"; exit 1; }
	@for file in $(addprefix $(VIEW_INPUT)/,$(VIEW_FILES)) $(call view_tech_lef,$($(VIEW_LEVEL)_KIT)) \
	  $(VIEW_LAYER_MAP_$($(VIEW_LEVEL)_KIT)); do \
	  test -f $$file || { echo "view abstract: cannot read $$file"; echo "view abstract: FAIL"; exit 1; }; \
	done
	rm -rf $(VIEW_OUTPUT)
	mkdir -p $(VIEW_OUTPUT)
	@echo "view abstract: $(VIEW_LEVEL) harness from $(VIEW_INPUT)"
	python3 scripts/view_harness.py --tech $(call view_tech_lef,$($(VIEW_LEVEL)_KIT)) --lef $(VIEW_INPUT)/pmcw_top.lef \
	  --margin $(VIEW_MARGIN_$($(VIEW_LEVEL)_KIT)) --layers $(VIEW_LAYERS_$($(VIEW_LEVEL)_KIT)) \
	  --def $(VIEW_OUTPUT)/harness.def --pins $(VIEW_OUTPUT)/harness_pins.tsv --cross $(VIEW_OUTPUT)/harness_cross.txt \
	  2>&1 | tee $(VIEW_OUTPUT)/harness.log
	@echo "view abstract: $(VIEW_LEVEL) route the harness"
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(VIEW_LEVEL)_KIT) FLOW_THREADS=$(PNR_THREADS) FLOW_BLOCK_LEF=$(VIEW_INPUT)/pmcw_top.lef \
	  FLOW_HARNESS_DEF=$(VIEW_OUTPUT)/harness.def FLOW_HARNESS_CROSS=$(VIEW_OUTPUT)/harness_cross.txt \
	  FLOW_HARNESS_LAYERS=$(VIEW_LAYERS_$($(VIEW_LEVEL)_KIT)) FLOW_OUTPUT=$(VIEW_OUTPUT)/routed \
	  $(PNR_EXE) -exit flow/common/view_harness.tcl > $(VIEW_OUTPUT)/route.log 2>&1 || status=1; \
	tail -4 $(VIEW_OUTPUT)/route.log; \
	test $$status -eq 0 || echo "view abstract: the router stopped with an error, see $(VIEW_OUTPUT)/route.log"; \
	echo "view abstract: $(VIEW_LEVEL) check the routed harness"; \
	python3 scripts/view_harness_check.py --def $(VIEW_OUTPUT)/routed.def --lef $(VIEW_INPUT)/pmcw_top.lef \
	  --tech $(call view_tech_lef,$($(VIEW_LEVEL)_KIT)) --drc $(VIEW_OUTPUT)/routed.drc.rpt --log $(VIEW_OUTPUT)/route.log \
	  --pins $(VIEW_OUTPUT)/harness_pins.tsv --free $(HANDOFF_FREE_$($(VIEW_LEVEL)_KIT)) \
	  --summary $(VIEW_OUTPUT)/route_summary.tsv 2>&1 | tee $(VIEW_OUTPUT)/route_check.log || status=1; \
	echo "view pins: $(VIEW_LEVEL) compare the pins of the views"; \
	$(PYTHON_EXE) scripts/view_pins.py --lef $(VIEW_INPUT)/pmcw_top.lef --lib slow $(VIEW_INPUT)/pmcw_top_slow.lib \
	  --lib fast $(VIEW_INPUT)/pmcw_top_fast.lib --netlist $(VIEW_INPUT)/pmcw_top.v --gds $(VIEW_INPUT)/pmcw_top.gds \
	  --layer-map $(VIEW_LAYER_MAP_$($(VIEW_LEVEL)_KIT)) --summary $(VIEW_OUTPUT)/pins_summary.tsv \
	  2>&1 | tee $(VIEW_OUTPUT)/pins.log || status=1; \
	{ cat $(VIEW_OUTPUT)/route_summary.tsv; tail -n +2 $(VIEW_OUTPUT)/pins_summary.tsv; } > $(VIEW_OUTPUT)/summary.tsv \
	  2>/dev/null || status=1; \
	exit $$status

define view_abstract_level
$(1)_VIEW_ABSTRACT := $(VIEW_ROOT)/$(1)/abstract

# Route a harness around the abstract and compare the pins of the views
.PHONY: view-abstract-$($(1)_NAME)
view-abstract-$($(1)_NAME):
	@$$(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=$(1) VIEW_INPUT=$$($(1)_HANDOFF) VIEW_OUTPUT=$$($(1)_VIEW_ABSTRACT)
endef

$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1,$(eval $(call view_abstract_level,$(level))))

# Damaged views, on each of which the check must fail with its own message
VIEW_FAULTS = $(CHECKS_ROOT)/faults/views

# Copy the views of a level into a fault folder
define view_fault_copy
rm -rf $(VIEW_FAULTS)/$(2)
mkdir -p $(VIEW_FAULTS)/$(2)/views
cp $(addprefix $($(1)_HANDOFF)/,$(VIEW_FILES)) $(VIEW_FAULTS)/$(2)/views/
endef

.PHONY: fault-view-abstract fault-view-pins
fault-view-abstract:
	$(call view_fault_copy,pmcw_asap7,pin_inside)
	python3 tests/faults/view_pin_inside.py $(VIEW_FAULTS)/pin_inside/views/pmcw_top.lef
	if $(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=pmcw_asap7 VIEW_INPUT=$(VIEW_FAULTS)/pin_inside/views \
	  VIEW_OUTPUT=$(VIEW_FAULTS)/pin_inside/check 2>&1 | tee $(VIEW_FAULTS)/pin_inside/check.log; then \
	  echo "fault view_pin_inside: missed"; exit 1; fi
	grep -q '^view harness check: unreached rx_data\[40\]' $(VIEW_FAULTS)/pin_inside/check.log
	grep -q '^view abstract: FAIL' $(VIEW_FAULTS)/pin_inside/check.log
	@echo "fault view_pin_inside: caught"
	$(call view_fault_copy,pmcw_ihp,obstruction_gap)
	python3 tests/faults/view_obstruction_gap.py $(VIEW_FAULTS)/obstruction_gap/views/pmcw_top.lef
	if $(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=pmcw_ihp VIEW_INPUT=$(VIEW_FAULTS)/obstruction_gap/views \
	  VIEW_OUTPUT=$(VIEW_FAULTS)/obstruction_gap/check 2>&1 | tee $(VIEW_FAULTS)/obstruction_gap/check.log; then \
	  echo "fault view_obstruction_gap: missed"; exit 1; fi
	grep -q '^view harness check: .* enter the block on Metal3' $(VIEW_FAULTS)/obstruction_gap/check.log
	grep -q '^view abstract: FAIL' $(VIEW_FAULTS)/obstruction_gap/check.log
	@echo "fault view_obstruction_gap: caught"

fault-view-pins:
	$(call view_fault_copy,pmcw_ihp,bus_narrowed)
	python3 tests/faults/view_bus_narrowed.py $(VIEW_FAULTS)/bus_narrowed/views/pmcw_top_fast.lib
	if $(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=pmcw_ihp VIEW_INPUT=$(VIEW_FAULTS)/bus_narrowed/views \
	  VIEW_OUTPUT=$(VIEW_FAULTS)/bus_narrowed/check 2>&1 | tee $(VIEW_FAULTS)/bus_narrowed/check.log; then \
	  echo "fault view_bus_narrowed: missed"; exit 1; fi
	grep -q '^view pins: bus res_pair is .* in the fast model' $(VIEW_FAULTS)/bus_narrowed/check.log
	grep -q '^view pins: FAIL' $(VIEW_FAULTS)/bus_narrowed/check.log
	@echo "fault view_bus_narrowed: caught"
