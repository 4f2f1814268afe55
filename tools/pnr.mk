# Floorplan, placement, clock tree and routing rules

PNR_EXE ?= laypnr
PNR_THREADS ?= 4
IMAGE_EXE ?= openroad
IMAGE_WIDTH ?= 800
ROUTED_IMAGE_WIDTH ?= 640
GDS_EXE ?= klayout

pmcw_asap7_KIT := asap7
pmcw_ihp_KIT := ihp
pmcw_asap7_eco1_KIT := asap7
pmcw_ihp_eco1_KIT := ihp
pmcw_ihp_250_KIT := ihp
pmcw_asap7_8bin_KIT := asap7
pmcw_asap7_8bin_eco2_KIT := asap7

# Target suffix, constraints and placement files of each level; a release 1.1 level takes its release level's
pmcw_asap7_NAME := asap7
pmcw_ihp_NAME := ihp
pmcw_asap7_eco1_NAME := asap7-eco1
pmcw_ihp_eco1_NAME := ihp-eco1
pmcw_ihp_250_NAME := ihp-250
pmcw_asap7_8bin_NAME := asap7-8bin
pmcw_asap7_8bin_CONSTRAINTS := pmcw_asap7
pmcw_asap7_8bin_eco2_NAME := asap7-8bin-eco2
pmcw_asap7_8bin_eco2_CONSTRAINTS := pmcw_asap7
level_constraints = $(or $($(1)_CONSTRAINTS),$(patsubst %_eco1,%,$(1)))
level_settings = $(or $($(1)_LEVEL_SETTINGS),$($(call level_constraints,$(1))_LEVEL_SETTINGS))

# Source of each level, and the settings by which a level differs from its kit. The release 1.1 levels are the patched
# copy with their release level's settings, and the 250 MHz grade is that copy with settings of its own.
pmcw_asap7_RTL := build/fix/rtl
pmcw_ihp_RTL := build/fix/rtl
pmcw_asap7_eco1_RTL := build/eco1/rtl
pmcw_ihp_eco1_RTL := build/eco1/rtl
pmcw_ihp_250_RTL := build/eco1/rtl
pmcw_asap7_SOURCE := build/fix/source.md5
pmcw_ihp_SOURCE := build/fix/source.md5
pmcw_asap7_eco1_SOURCE := build/eco1/source.md5
pmcw_ihp_eco1_SOURCE := build/eco1/source.md5
pmcw_ihp_250_SOURCE := build/eco1/source.md5
pmcw_ihp_250_LEVEL_SETTINGS := flow/ihp/pmcw_ihp_250.tcl
pmcw_ihp_250_MODES_SOURCED := constraints/pmcw_ihp_shift.sdc

# The eight-bin derivative is the patched copy of release 1.1 at NUM_BINS = 8, under the ASAP7 constraints, with strips
# sized for its own logic
pmcw_asap7_8bin_RTL := build/8bin/rtl
pmcw_asap7_8bin_SOURCE := build/8bin/rtl.md5
pmcw_asap7_8bin_LEVEL_SETTINGS := flow/asap7/pmcw_asap7_8bin.tcl
pmcw_asap7_8bin_SLOT_OPTIONS := --south-strip 0.13 --north-strip 0.06

# Levels that carry spare cells, placed by their settings on the region bounds of the slot generator
pmcw_asap7_8bin_SPARES := yes

# Pins that a level keeps from another layout: release 1.1 and the grade drop in where the release stands
# The release levels keep the pins of release 1.4.1, since the pin placer would move them on a changed netlist.
pmcw_asap7_PIN_DEF := flow/asap7/pins_release.def
pmcw_ihp_PIN_DEF := flow/ihp/pins_release.def
pmcw_asap7_eco1_PIN_DEF := build/pmcw_asap7/place/1_floorplan.def
pmcw_ihp_eco1_PIN_DEF := build/pmcw_ihp/place/1_floorplan.def
pmcw_ihp_250_PIN_DEF := build/pmcw_ihp/place/1_floorplan.def

# Routing limits of a level that shares its release level's
pmcw_asap7_eco1_LIMITS := signoff/pmcw_asap7.limits.toml
pmcw_ihp_eco1_LIMITS := signoff/pmcw_ihp.limits.toml

# Pins that a level spreads along its own edges, in the edge and order of another layout
pmcw_asap7_8bin_PIN_ORDER_DEF := build/pmcw_asap7/place/1_floorplan.def

# A stamp holds the checksums of its inputs and is rewritten only when they change, so a stage reruns on new content, not on new dates.
define content_stamp
@mkdir -p $(@D)
@{ md5sum $(filter-out FORCE,$^); $(if $(STAMP_EXTRA),echo '$(STAMP_EXTRA)';) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# Stage scripts run with the level's settings in the environment
pnr_env = FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_THREADS=$(PNR_THREADS) FLOW_SDC=constraints/$(call level_constraints,$(1))_func.sdc \
  FLOW_SHIFT_SDC=constraints/$(call level_constraints,$(1))_shift.sdc \
  $(if $(call level_settings,$(1)),FLOW_LEVEL_SETTINGS=$(call level_settings,$(1)))

define layout_level
# Stage folders
$(1)_PLACE := build/$(1)/place
$(1)_ROUTE := build/$(1)/route
$(1)_FINAL := build/$(1)/final
$(1)_SIGNOFF := signoff/$(1).toml
$(1)_SETUP := flow/common/setup.tcl flow/$($(1)_KIT)/settings.tcl $($(1)_LEVEL_SETTINGS)
$(1)_MODES := constraints/$(call level_constraints,$(1))_func.sdc constraints/$(call level_constraints,$(1))_shift.sdc \
  constraints/pmcw_block.sdc $($(1)_MODES_SOURCED)

# Slot script
$$($(1)_PLACE)/slots.md5: scripts/gen_slots.py $($(1)_SOURCE) FORCE
	$$(content_stamp)
$$($(1)_PLACE)/slots.md5: STAMP_EXTRA = $(if $($(1)_SLOT_OPTIONS),options $($(1)_SLOT_OPTIONS))$(if $($(1)_SPARES), regions)
$$($(1)_PLACE)/slots.tcl: $$($(1)_PLACE)/slots.md5
	python3 scripts/gen_slots.py --rtl $($(1)_RTL) $($(1)_SLOT_OPTIONS) $(if $($(1)_SPARES),--regions $$($(1)_PLACE)/regions.tcl) \
	  --output $$@
$$($(1)_PLACE)/regions.tcl: $$($(1)_PLACE)/slots.tcl ;

# Floorplan: outline, pins, taps, grid, scan swap and slots
$$($(1)_PLACE)/1_floorplan.md5: build/$(1)/synth/pmcw_top.v constraints/$(call level_constraints,$(1))_func.sdc \
  constraints/pmcw_block.sdc $$($(1)_PLACE)/slots.tcl $$($(1)_SETUP) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
  flow/common/pins.tcl flow/common/grid.tcl flow/$($(1)_KIT)/floorplan.tcl \
  $(if $($(1)_PIN_DEF),flow/common/pins_kept.tcl $($(1)_PIN_DEF)) \
  $(if $($(1)_PIN_ORDER_DEF),flow/common/pins_spread.tcl $($(1)_PIN_ORDER_DEF)) \
  $(if $($(1)_SPARES),flow/common/spare_cells.tcl $$($(1)_PLACE)/regions.tcl) FORCE
	$$(content_stamp)
$$($(1)_PLACE)/1_floorplan.odb: $$($(1)_PLACE)/1_floorplan.md5
	@echo "place: $(1) floorplan"
	$(call pnr_env,$(1)) FLOW_NETLIST=build/$(1)/synth/pmcw_top.v FLOW_SLOTS=$$($(1)_PLACE)/slots.tcl \
	  $(if $($(1)_PIN_DEF),FLOW_PIN_DEF=$($(1)_PIN_DEF)) $(if $($(1)_PIN_ORDER_DEF),FLOW_PIN_ORDER_DEF=$($(1)_PIN_ORDER_DEF)) \
	  $(if $($(1)_SPARES),FLOW_REGIONS=$$($(1)_PLACE)/regions.tcl) \
	  FLOW_OUTPUT=$$($(1)_PLACE)/1_floorplan $(PNR_EXE) -exit flow/common/floorplan.tcl 2>&1 | tee $$($(1)_PLACE)/1_floorplan.log
	@if grep -E '^\[WARNING STA-(036[0-9]|0473)\]' $$($(1)_PLACE)/1_floorplan.log; then \
	  echo "place: $(1) has constraints that match nothing"; rm -f $$@; exit 1; fi
$$($(1)_PLACE)/1_floorplan.def: $$($(1)_PLACE)/1_floorplan.odb ;

# Global placement, repair and detailed placement, each from the stage before
$$($(1)_PLACE)/2_global_place.md5: $$($(1)_PLACE)/1_floorplan.odb $$($(1)_SETUP) flow/common/global_place.tcl FORCE
	$$(content_stamp)
$$($(1)_PLACE)/2_global_place.odb: $$($(1)_PLACE)/2_global_place.md5
	@echo "place: $(1) global placement"
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_PLACE)/1_floorplan.odb FLOW_OUTPUT=$$($(1)_PLACE)/2_global_place \
	  $(PNR_EXE) -exit flow/common/global_place.tcl 2>&1 | tee $$($(1)_PLACE)/2_global_place.log

# Scan chains, stitched by location and placed again
$$($(1)_PLACE)/3_scan_stitch.md5: $$($(1)_PLACE)/2_global_place.odb $$($(1)_SETUP) flow/common/scan_stitch.tcl FORCE
	$$(content_stamp)
$$($(1)_PLACE)/3_scan_stitch.odb: $$($(1)_PLACE)/3_scan_stitch.md5
	@echo "place: $(1) scan stitch"
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_PLACE)/2_global_place.odb FLOW_OUTPUT=$$($(1)_PLACE)/3_scan_stitch \
	  $(PNR_EXE) -exit flow/common/scan_stitch.tcl 2>&1 | tee $$($(1)_PLACE)/3_scan_stitch.log

$$($(1)_PLACE)/4_repair_design.md5: $$($(1)_PLACE)/3_scan_stitch.odb $$($(1)_SETUP) flow/common/repair_design.tcl FORCE
	$$(content_stamp)
$$($(1)_PLACE)/4_repair_design.odb: $$($(1)_PLACE)/4_repair_design.md5
	@echo "place: $(1) design repair"
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_PLACE)/3_scan_stitch.odb FLOW_OUTPUT=$$($(1)_PLACE)/4_repair_design \
	  $(PNR_EXE) -exit flow/common/repair_design.tcl 2>&1 | tee $$($(1)_PLACE)/4_repair_design.log

$$($(1)_PLACE)/5_detail_place.md5: $$($(1)_PLACE)/4_repair_design.odb $$($(1)_SETUP) flow/common/detail_place.tcl FORCE
	$$(content_stamp)
$$($(1)_PLACE)/5_detail_place.odb: $$($(1)_PLACE)/5_detail_place.md5
	@echo "place: $(1) detailed placement"
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_PLACE)/4_repair_design.odb FLOW_OUTPUT=$$($(1)_PLACE)/5_detail_place \
	  $(PNR_EXE) -exit flow/common/detail_place.tcl 2>&1 | tee $$($(1)_PLACE)/5_detail_place.log

# Placed layout for the checks and the equivalence proof
$$($(1)_PLACE)/pmcw_top.def $$($(1)_PLACE)/pmcw_top.v &: $$($(1)_PLACE)/5_detail_place.odb
	cp $$($(1)_PLACE)/5_detail_place.def $$($(1)_PLACE)/pmcw_top.def
	cp $$($(1)_PLACE)/5_detail_place.v $$($(1)_PLACE)/pmcw_top.v

# Slice report, which fails on any flop more than two rows from its slot
$$($(1)_PLACE)/reports/slice.md5: $$($(1)_PLACE)/5_detail_place.odb scripts/slice_report.tcl FORCE
	$$(content_stamp)
$$($(1)_PLACE)/reports/slice.rpt: $$($(1)_PLACE)/reports/slice.md5
	FLOW_INPUT_DB=$$($(1)_PLACE)/5_detail_place.odb $(PNR_EXE) -exit scripts/slice_report.tcl 2>&1 | tee $$@.new
	mv $$@.new $$@

# Timing at the slow corner, cell counts and congestion
$$($(1)_PLACE)/reports/timing.md5: $$($(1)_PLACE)/5_detail_place.odb $$($(1)_SETUP) flow/common/reports.tcl FORCE
	$$(content_stamp)
$$($(1)_PLACE)/reports/timing.rpt: $$($(1)_PLACE)/reports/timing.md5
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_PLACE)/5_detail_place.odb FLOW_REPORTS=$$($(1)_PLACE)/reports \
	  $(PNR_EXE) -exit flow/common/reports.tcl 2>&1 | tee $$@.new
	mv $$@.new $$@

# Placed layout picture, reduced to a palette
runs/$(1)_placed.png: $$($(1)_PLACE)/pmcw_top.def scripts/layout_image.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_DEF=$$($(1)_PLACE)/pmcw_top.def \
	  FLOW_IMAGE=$$(abspath $$@) FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE_EXE) -no_init -exit scripts/layout_image.tcl
	$(GDS_EXE) -zz -r scripts/index_image.py -rd picture=$$@

# Floorplan and scan targets on the placed layout
.PHONY: check-floorplan-$($(1)_NAME)
check-floorplan-$($(1)_NAME): $$($(1)_PLACE)/5_detail_place.odb
	@mkdir -p $$($(1)_PLACE)/reports
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_PLACE)/5_detail_place.odb FLOW_LIMITS=$(or $($(1)_LIMITS),signoff/$(1).limits.toml) \
	  $(PNR_EXE) -exit scripts/check_floorplan.tcl 2>&1 | tee $$($(1)_PLACE)/reports/check_floorplan.rpt

# Clock trees, then setup and hold repair at both corners
$$($(1)_ROUTE)/6_clock_tree.md5: $$($(1)_PLACE)/5_detail_place.odb $$($(1)_SETUP) $$($(1)_MODES) \
  flow/common/clock_tree.tcl flow/$($(1)_KIT)/clock.tcl flow/$($(1)_KIT)/eco.tcl FORCE
	$$(content_stamp)
$$($(1)_ROUTE)/6_clock_tree.odb: $$($(1)_ROUTE)/6_clock_tree.md5
	@echo "route: $(1) clock tree"
	$(call pnr_env,$(1)) FLOW_CORNERS=slow,fast FLOW_INPUT_DB=$$($(1)_PLACE)/5_detail_place.odb FLOW_OUTPUT=$$($(1)_ROUTE)/6_clock_tree \
	  $(PNR_EXE) -exit flow/common/clock_tree.tcl 2>&1 | tee $$($(1)_ROUTE)/6_clock_tree.log

# Global route, with repair on the routed wires
$$($(1)_ROUTE)/7_global_route.md5: $$($(1)_ROUTE)/6_clock_tree.odb $$($(1)_SETUP) $$($(1)_MODES) flow/common/global_route.tcl \
  flow/$($(1)_KIT)/eco.tcl FORCE
	$$(content_stamp)
$$($(1)_ROUTE)/7_global_route.odb: $$($(1)_ROUTE)/7_global_route.md5
	@echo "route: $(1) global route"
	@mkdir -p $$($(1)_ROUTE)/reports
	$(call pnr_env,$(1)) FLOW_CORNERS=slow,fast FLOW_INPUT_DB=$$($(1)_ROUTE)/6_clock_tree.odb FLOW_OUTPUT=$$($(1)_ROUTE)/7_global_route \
	  FLOW_REPORTS=$$($(1)_ROUTE)/reports $(PNR_EXE) -exit flow/common/global_route.tcl 2>&1 | tee $$($(1)_ROUTE)/7_global_route.log

# Fill, detailed route and antenna repair
$$($(1)_ROUTE)/8_detail_route.md5: $$($(1)_ROUTE)/7_global_route.odb $$($(1)_SETUP) flow/common/detail_route.tcl FORCE
	$$(content_stamp)
$$($(1)_ROUTE)/8_detail_route.odb: $$($(1)_ROUTE)/8_detail_route.md5
	@echo "route: $(1) detailed route"
	$(call pnr_env,$(1)) FLOW_INPUT_DB=$$($(1)_ROUTE)/7_global_route.odb \
	  FLOW_OUTPUT=$$($(1)_ROUTE)/8_detail_route FLOW_REPORTS=$$($(1)_ROUTE)/reports \
	  $(PNR_EXE) -exit flow/common/detail_route.tcl 2>&1 | tee $$($(1)_ROUTE)/8_detail_route.log

# Final database, DEF and netlist, with timing after extraction and the static drop
# A failed stage leaves no database, DEF or netlist behind, so that the next make runs it again instead of taking a
# partly written layout.
$$($(1)_FINAL)/final.md5: $$($(1)_ROUTE)/8_detail_route.odb $$($(1)_SETUP) $$($(1)_MODES) $$($(1)_SIGNOFF) flow/common/final.tcl FORCE
	$$(content_stamp)
$$($(1)_FINAL)/pmcw_top.def $$($(1)_FINAL)/pmcw_top.v &: $$($(1)_FINAL)/final.md5
	@echo "route: $(1) final reports"
	@mkdir -p $$($(1)_FINAL)/reports
	$(call pnr_env,$(1)) FLOW_CORNERS=slow,fast FLOW_INPUT_DB=$$($(1)_ROUTE)/8_detail_route.odb FLOW_FINAL=$$($(1)_FINAL)/pmcw_top \
	  FLOW_REPORTS=$$($(1)_FINAL)/reports FLOW_SIGNOFF=$$($(1)_SIGNOFF) $(PNR_EXE) -exit flow/common/final.tcl 2>&1 \
	  | tee $$($(1)_FINAL)/final.log || { rm -f $$(addprefix $$($(1)_FINAL)/pmcw_top.,odb def v); \
	  echo "route: $(1) final stage failed, no final layout kept"; exit 1; }

# GDS, merged from the DEF and the kit's cell layouts
$$($(1)_FINAL)/pmcw_top.gds: $$($(1)_FINAL)/pmcw_top.def scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) $(GDS_EXE) -zz -r scripts/merge_gds.py \
	  -rd in_def=$$($(1)_FINAL)/pmcw_top.def -rd out_gds=$$@ 2>&1 | tee $$($(1)_FINAL)/gds.log

# Routed layout picture, reduced to a palette
runs/$(1)_routed.png: $$($(1)_FINAL)/pmcw_top.def scripts/layout_image.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_KIT=$($(1)_KIT) FLOW_DEF=$$($(1)_FINAL)/pmcw_top.def \
	  FLOW_IMAGE=$$(abspath $$@) FLOW_IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH) $(IMAGE_EXE) -no_init -exit scripts/layout_image.tcl
	$(GDS_EXE) -zz -r scripts/index_image.py -rd picture=$$@

# Stage targets
.PHONY: floorplan-$($(1)_NAME) global-place-$($(1)_NAME) scan-stitch-$($(1)_NAME) repair-design-$($(1)_NAME) detail-place-$($(1)_NAME) \
  place-$($(1)_NAME)
floorplan-$($(1)_NAME): $$($(1)_PLACE)/1_floorplan.odb
global-place-$($(1)_NAME): $$($(1)_PLACE)/2_global_place.odb
scan-stitch-$($(1)_NAME): $$($(1)_PLACE)/3_scan_stitch.odb
repair-design-$($(1)_NAME): $$($(1)_PLACE)/4_repair_design.odb
detail-place-$($(1)_NAME): $$($(1)_PLACE)/5_detail_place.odb
place-$($(1)_NAME): $$($(1)_PLACE)/pmcw_top.def $$($(1)_PLACE)/pmcw_top.v $$($(1)_PLACE)/reports/slice.rpt \
  $$($(1)_PLACE)/reports/timing.rpt runs/$(1)_placed.png

.PHONY: clock-tree-$($(1)_NAME) global-route-$($(1)_NAME) detail-route-$($(1)_NAME) final-$($(1)_NAME)
clock-tree-$($(1)_NAME): $$($(1)_ROUTE)/6_clock_tree.odb
global-route-$($(1)_NAME): $$($(1)_ROUTE)/7_global_route.odb
detail-route-$($(1)_NAME): $$($(1)_ROUTE)/8_detail_route.odb
final-$($(1)_NAME): $$($(1)_FINAL)/pmcw_top.def $$($(1)_FINAL)/pmcw_top.gds runs/$(1)_routed.png

endef

$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin,$(eval $(call layout_level,$(level))))

# Placed timing of the grade and the derivative by path group, with the depth of one accumulator by bit
define path_groups
build/$(1)/place/reports/path_groups.md5: build/$(1)/place/5_detail_place.odb $$($(1)_SETUP) flow/common/path_groups.tcl FORCE
	$$(content_stamp)
build/$(1)/place/reports/path_groups.tsv: build/$(1)/place/reports/path_groups.md5
	$(call pnr_env,$(1)) FLOW_INPUT_DB=build/$(1)/place/5_detail_place.odb \
	  FLOW_REPORTS=build/$(1)/place/reports $(PNR_EXE) -exit flow/common/path_groups.tcl 2>&1 \
	  | tee build/$(1)/place/reports/path_groups.log
place-$($(1)_NAME): build/$(1)/place/reports/path_groups.tsv
endef
$(foreach level,pmcw_ihp_250 pmcw_asap7_8bin,$(eval $(call path_groups,$(level))))

# Database that each level is signed off on: ASAP7 after its routing ECO, IHP as routed
pmcw_asap7_SIGNED := build/pmcw_asap7/eco
pmcw_ihp_SIGNED := build/pmcw_ihp/final
pmcw_asap7_eco1_SIGNED := build/pmcw_asap7_eco1/eco
pmcw_ihp_eco1_SIGNED := build/pmcw_ihp_eco1/final
pmcw_ihp_250_SIGNED := build/pmcw_ihp_250/final
pmcw_asap7_8bin_SIGNED := build/pmcw_asap7_8bin/eco
pmcw_asap7_8bin_eco2_SIGNED := build/pmcw_asap7_8bin_eco2/eco

# The metal-only ECO of the derivative takes the derivative's settings, stages and modes
pmcw_asap7_8bin_eco2_LEVEL_SETTINGS = $(pmcw_asap7_8bin_LEVEL_SETTINGS)
pmcw_asap7_8bin_eco2_SETUP = $(pmcw_asap7_8bin_SETUP)
pmcw_asap7_8bin_eco2_MODES = $(pmcw_asap7_8bin_MODES)

# Routing ECO on the final ASAP7 layout: hold repair on the routed wires, then the nets whose M1 patches cross a pin
# stub are routed again. The parasitics come from OpenROAD's extraction, which reads the DEF.
EXTRACT_EXE ?= openroad
define asap7_eco
$(1)_ECO := build/$(1)/eco
$$($(1)_ECO)/parasitics/final.md5: $$($(1)_FINAL)/pmcw_top.def flow/common/extract.tcl flow/asap7/settings.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO)/parasitics/final.spef: $$($(1)_ECO)/parasitics/final.md5
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_DEF=$$($(1)_FINAL)/pmcw_top.def FLOW_SPEF=$$@ \
	  $(EXTRACT_EXE) -no_init -exit flow/common/extract.tcl 2>&1 | tee $$(@D)/final.log

$$($(1)_ECO)/eco.md5: $$($(1)_FINAL)/pmcw_top.def $$($(1)_ECO)/parasitics/final.spef $$($(1)_SETUP) \
  $$($(1)_MODES) flow/common/eco_route.tcl flow/asap7/eco.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO)/pmcw_top.def $$($(1)_ECO)/pmcw_top.v &: $$($(1)_ECO)/eco.md5
	@echo "eco: $(1) hold repair and routing"
	@mkdir -p $$($(1)_ECO)/reports
	$(call pnr_env,$(1)) FLOW_CORNER=fast FLOW_INPUT_DB=$$($(1)_FINAL)/pmcw_top.odb \
	  FLOW_SPEF=$$($(1)_ECO)/parasitics/final.spef FLOW_OUTPUT=$$($(1)_ECO)/pmcw_top \
	  FLOW_REPORTS=$$($(1)_ECO)/reports $(PNR_EXE) -exit flow/common/eco_route.tcl 2>&1 | tee $$($(1)_ECO)/eco.log

$$($(1)_ECO)/parasitics/pmcw_top.md5: $$($(1)_ECO)/pmcw_top.def flow/common/extract.tcl flow/asap7/settings.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO)/parasitics/pmcw_top.spef: $$($(1)_ECO)/parasitics/pmcw_top.md5
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 FLOW_DEF=$$($(1)_ECO)/pmcw_top.def FLOW_SPEF=$$@ \
	  $(EXTRACT_EXE) -no_init -exit flow/common/extract.tcl 2>&1 | tee $$(@D)/pmcw_top.log

# Timing of the ECO layout at each corner, in a session of its own
$$($(1)_ECO)/reports/timing.md5: $$($(1)_ECO)/pmcw_top.def $$($(1)_ECO)/parasitics/pmcw_top.spef \
  $$($(1)_SETUP) $$($(1)_MODES) flow/common/corner_report.tcl FORCE
	$$(content_stamp)
$$($(1)_ECO)/reports/timing.rpt: $$($(1)_ECO)/reports/timing.md5
	for corner in slow fast; do \
	  $(call pnr_env,$(1)) FLOW_CORNER=$$$$corner FLOW_INPUT_DB=$$($(1)_ECO)/pmcw_top.odb \
	    FLOW_SPEF=$$($(1)_ECO)/parasitics/pmcw_top.spef FLOW_REPORTS=$$($(1)_ECO)/reports \
	    $(PNR_EXE) -exit flow/common/corner_report.tcl 2>&1 | tee $$($(1)_ECO)/reports/timing_$$$$corner.log; \
	done
	grep -h -A4 '^report: ' $$($(1)_ECO)/reports/timing_slow.log $$($(1)_ECO)/reports/timing_fast.log > $$@

$$($(1)_ECO)/pmcw_top.gds: $$($(1)_ECO)/pmcw_top.def scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) FLOW_KIT=asap7 $(GDS_EXE) -zz -r scripts/merge_gds.py \
	  -rd in_def=$$($(1)_ECO)/pmcw_top.def -rd out_gds=$$@ 2>&1 | tee $$($(1)_ECO)/gds.log

.PHONY: eco-$($(1)_NAME)
eco-$($(1)_NAME): $$($(1)_ECO)/pmcw_top.def $$($(1)_ECO)/pmcw_top.v $$($(1)_ECO)/pmcw_top.gds \
  $$($(1)_ECO)/parasitics/pmcw_top.spef $$($(1)_ECO)/reports/timing.rpt
endef
$(foreach level,pmcw_asap7 pmcw_asap7_eco1 pmcw_asap7_8bin,$(eval $(call asap7_eco,$(level))))

# Placement density by region and unit, with the strip shares of the level's slot script
pmcw_asap7_8bin_REGION_SHARES := REGION_SOUTH=0.13 REGION_NORTH=0.06
define region_density
.PHONY: density-$($(1)_NAME)
density-$($(1)_NAME): $$($(1)_PLACE)/5_detail_place.odb scripts/region_density.tcl
	@mkdir -p $$($(1)_PLACE)/reports
	FLOW_INPUT_DB=$$($(1)_PLACE)/5_detail_place.odb REGION_OUT=$$($(1)_PLACE)/reports/density.txt $($(1)_REGION_SHARES) \
	  $(PNR_EXE) -exit scripts/region_density.tcl
endef
$(foreach level,pmcw_asap7 pmcw_ihp pmcw_asap7_eco1 pmcw_ihp_eco1 pmcw_ihp_250 pmcw_asap7_8bin,$(eval $(call region_density,$(level))))
