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

# Views that the checks read
VIEW_FILES := pmcw_top.lef pmcw_top_slow.lib pmcw_top_fast.lib pmcw_top.v pmcw_top.gds

# Second reader of the abstract: OpenROAD's own global and detailed router, as a chip flow other than the project's runs
OPENROAD_EXE ?= openroad

# Router of a harness run, and the parts of the run
# VIEW_CHIP_PASS routes the nets on the chip's top layer in a global-route pass of their own and every other net below
# that layer. OpenROAD's router needs it to cross an IHP block on TopMetal2 at all, and with it neither router takes the
# crossing net of a blocked layer over the block on TopMetal2.
VIEW_ROUTER ?= $(PNR_EXE)
VIEW_CHIP_PASS ?= yes
VIEW_CHIP_LAYERS ?= $(VIEW_LAYERS_$($(VIEW_LEVEL)_KIT))
VIEW_CHIP_LAYER_asap7 := M9
VIEW_CHIP_LAYER_ihp := TopMetal2
VIEW_PINS ?= yes
VIEW_GRID ?= no

# Chip grid of the harness
# ASAP7: every block strap is continued on M9 from both die edges onto its end, overlapping it by a strap width, and the
# continuations of each net are joined by an M8 bar of 0.8 um in each margin, VDD outermost, with VIA89 cuts at a pitch
# of 0.2 um (cut 0.04 um, V8 spacing 0.057 um). IHP: TopMetal2 straps of 10 um cross the block, VDD and VSS alternating
# at 50 um, so 40 um apart (TM2.bR asks 5 um of lines over 5 um wide), with TopVia2EWNS at a pitch of 2 um (cut 0.9 um,
# TopVia2 spacing 1.06 um) wherever a strap crosses a block strap of its net.
VIEW_GRID_ARGS_asap7 := --mode continue --layer M9 --join-layer M8 --via VIA89 --via-pitch 0.2 --width 0.8
VIEW_GRID_ARGS_ihp := --mode cross --layer TopMetal2 --join-layer TopMetal1 --via TopVia2EWNS --via-pitch 2.0 --width 10 \
  --pitch 100 --gds-layer 134/0
VIEW_GRID_TOPMETAL2_asap7 := no
VIEW_GRID_TOPMETAL2_ihp := yes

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
	  $(if $(filter yes,$(VIEW_GRID)),--no-crossing) 2>&1 | tee $(VIEW_OUTPUT)/harness.log
	$(if $(filter yes,$(VIEW_GRID)),$(PYTHON_EXE) scripts/view_grid.py --tech $(call view_tech_lef,$($(VIEW_LEVEL)_KIT)) \
	  --lef $(VIEW_INPUT)/pmcw_top.lef --margin $(VIEW_MARGIN_$($(VIEW_LEVEL)_KIT)) --def $(VIEW_OUTPUT)/harness.def \
	  $(VIEW_GRID_ARGS_$($(VIEW_LEVEL)_KIT)) --shapes $(VIEW_OUTPUT)/grid_shapes.tsv --gds $(VIEW_OUTPUT)/grid.gds \
	  2>&1 | tee $(VIEW_OUTPUT)/grid.log)
	@echo "view abstract: $(VIEW_LEVEL) route the harness with $(notdir $(VIEW_ROUTER))"
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(VIEW_LEVEL)_KIT) FLOW_THREADS=$(PNR_THREADS) FLOW_BLOCK_LEF=$(VIEW_INPUT)/pmcw_top.lef \
	  FLOW_HARNESS_DEF=$(VIEW_OUTPUT)/harness.def FLOW_HARNESS_CROSS=$(VIEW_OUTPUT)/harness_cross.txt \
	  FLOW_HARNESS_LAYERS=$(VIEW_LAYERS_$($(VIEW_LEVEL)_KIT)) FLOW_HARNESS_CHIP_PASS=$(VIEW_CHIP_PASS) \
	  FLOW_HARNESS_CHIP_LAYERS=$(VIEW_CHIP_LAYERS) FLOW_OUTPUT=$(VIEW_OUTPUT)/routed \
	  $(VIEW_ROUTER) -exit flow/common/view_harness.tcl > $(VIEW_OUTPUT)/route.log 2>&1 || status=1; \
	tail -4 $(VIEW_OUTPUT)/route.log; \
	test $$status -eq 0 || echo "view abstract: the router stopped with an error, see $(VIEW_OUTPUT)/route.log"; \
	echo "view abstract: $(VIEW_LEVEL) check the routed harness"; \
	python3 scripts/view_harness_check.py --def $(VIEW_OUTPUT)/routed.def --lef $(VIEW_INPUT)/pmcw_top.lef \
	  --tech $(call view_tech_lef,$($(VIEW_LEVEL)_KIT)) --drc $(VIEW_OUTPUT)/routed.drc.rpt --log $(VIEW_OUTPUT)/route.log \
	  --pins $(VIEW_OUTPUT)/harness_pins.tsv --free $(HANDOFF_FREE_$($(VIEW_LEVEL)_KIT)) \
	  --summary $(VIEW_OUTPUT)/route_summary.tsv 2>&1 | tee $(VIEW_OUTPUT)/route_check.log || status=1; \
	cp $(VIEW_OUTPUT)/route_summary.tsv $(VIEW_OUTPUT)/summary.tsv 2>/dev/null || status=1; \
	if [ "$(VIEW_PINS)" = yes ]; then \
	  echo "view pins: $(VIEW_LEVEL) compare the pins of the views"; \
	  $(PYTHON_EXE) scripts/view_pins.py --lef $(VIEW_INPUT)/pmcw_top.lef --lib slow $(VIEW_INPUT)/pmcw_top_slow.lib \
	    --lib fast $(VIEW_INPUT)/pmcw_top_fast.lib --netlist $(VIEW_INPUT)/pmcw_top.v --gds $(VIEW_INPUT)/pmcw_top.gds \
	    --layer-map $(VIEW_LAYER_MAP_$($(VIEW_LEVEL)_KIT)) --summary $(VIEW_OUTPUT)/pins_summary.tsv \
	    2>&1 | tee $(VIEW_OUTPUT)/pins.log || status=1; \
	  tail -n +2 $(VIEW_OUTPUT)/pins_summary.tsv >> $(VIEW_OUTPUT)/summary.tsv 2>/dev/null || status=1; \
	fi; \
	if [ "$(VIEW_GRID)" = yes ]; then \
	  echo "view grid: $(VIEW_LEVEL) check the grid against the abstract"; \
	  python3 scripts/view_grid_check.py --tech $(call view_tech_lef,$($(VIEW_LEVEL)_KIT)) --lef $(VIEW_INPUT)/pmcw_top.lef \
	    --margin $(VIEW_MARGIN_$($(VIEW_LEVEL)_KIT)) --shapes $(VIEW_OUTPUT)/grid_shapes.tsv 2>&1 | tee $(VIEW_OUTPUT)/grid_check.log \
	    || status=1; \
	  if [ "$(VIEW_GRID_TOPMETAL2_$($(VIEW_LEVEL)_KIT))" = yes ]; then \
	    $(PYTHON_EXE) scripts/check_topmetal2.py $(VIEW_OUTPUT)/grid.gds 2>&1 | tee $(VIEW_OUTPUT)/grid_topmetal2.log || status=1; \
	  fi; \
	fi; \
	exit $$status

define view_abstract_level
$(1)_VIEW_ABSTRACT := $(VIEW_ROOT)/$(1)/abstract

# Route a harness around the abstract and compare the pins of the views
.PHONY: view-abstract-$($(1)_NAME)
view-abstract-$($(1)_NAME):
	@$$(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=$(1) VIEW_INPUT=$$($(1)_HANDOFF) VIEW_OUTPUT=$$($(1)_VIEW_ABSTRACT)

# Route the same harness with OpenROAD's router
.PHONY: view-openroad-$($(1)_NAME)
view-openroad-$($(1)_NAME):
	@$$(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=$(1) VIEW_INPUT=$$($(1)_HANDOFF) \
	  VIEW_OUTPUT=$(VIEW_ROOT)/$(1)/openroad VIEW_ROUTER=$(OPENROAD_EXE) VIEW_PINS=no \
	  VIEW_CHIP_LAYERS=$(VIEW_CHIP_LAYER_$($(1)_KIT))-$(VIEW_CHIP_LAYER_$($(1)_KIT))

# Join the chip's grid to the abstract, in a harness without crossing nets, and route it with both routers
.PHONY: view-grid-$($(1)_NAME)
view-grid-$($(1)_NAME):
	@status=0; \
	$$(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=$(1) VIEW_INPUT=$$($(1)_HANDOFF) \
	  VIEW_OUTPUT=$(VIEW_ROOT)/$(1)/grid VIEW_PINS=no VIEW_GRID=yes || status=1; \
	$$(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=$(1) VIEW_INPUT=$$($(1)_HANDOFF) \
	  VIEW_OUTPUT=$(VIEW_ROOT)/$(1)/grid_openroad VIEW_ROUTER=$(OPENROAD_EXE) VIEW_PINS=no VIEW_GRID=yes || status=1; \
	exit $$$$status
endef

$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin pmcw_asap7_8bin_eco2,$(eval $(call view_abstract_level,$(level))))

# Damaged views, on each of which the check must fail with its own message
VIEW_FAULTS = $(CHECKS_ROOT)/faults/views

# Copy the views of a level into a fault folder
define view_fault_copy
rm -rf $(VIEW_FAULTS)/$(2)
mkdir -p $(VIEW_FAULTS)/$(2)/views
cp $(addprefix $($(1)_HANDOFF)/,$(VIEW_FILES)) $(VIEW_FAULTS)/$(2)/views/
endef

.PHONY: fault-view-abstract fault-view-pins fault-view-grid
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

# A covered strap, on which the chip's grid cannot land
fault-view-grid:
	$(call view_fault_copy,pmcw_ihp,strap_covered)
	python3 tests/faults/abstract_strap_covered.py $(VIEW_FAULTS)/strap_covered/views/pmcw_top.lef
	if $(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=pmcw_ihp VIEW_INPUT=$(VIEW_FAULTS)/strap_covered/views \
	  VIEW_OUTPUT=$(VIEW_FAULTS)/strap_covered/check VIEW_PINS=no VIEW_GRID=yes 2>&1 | tee $(VIEW_FAULTS)/strap_covered/check.log; then \
	  echo "fault abstract_strap_covered: missed by the grid check"; exit 1; fi
	grep -q '^view grid check: VDD/via[0-9]* on TopMetal1 lies 0 um from the block.s obstruction' $(VIEW_FAULTS)/strap_covered/check.log
	grep -q '^view grid check: FAIL' $(VIEW_FAULTS)/strap_covered/check.log
	@echo "fault abstract_strap_covered: caught by the grid check"

fault-view-pins:
	$(call view_fault_copy,pmcw_ihp,bus_narrowed)
	python3 tests/faults/view_bus_narrowed.py $(VIEW_FAULTS)/bus_narrowed/views/pmcw_top_fast.lib
	if $(MAKE) --no-print-directory view-abstract-run VIEW_LEVEL=pmcw_ihp VIEW_INPUT=$(VIEW_FAULTS)/bus_narrowed/views \
	  VIEW_OUTPUT=$(VIEW_FAULTS)/bus_narrowed/check 2>&1 | tee $(VIEW_FAULTS)/bus_narrowed/check.log; then \
	  echo "fault view_bus_narrowed: missed"; exit 1; fi
	grep -q '^view pins: bus res_pair is .* in the fast model' $(VIEW_FAULTS)/bus_narrowed/check.log
	grep -q '^view pins: FAIL' $(VIEW_FAULTS)/bus_narrowed/check.log
	@echo "fault view_bus_narrowed: caught"
