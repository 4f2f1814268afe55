# Synthesis and equivalence rules

SYNTH_THREADS ?= $(THREADS)
EQCHECK_THREADS ?= $(THREADS)
comma := ,
empty :=
space := $(empty) $(empty)

# RTL files of a level, as its design JSON lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# ASAP7 slow corner, LVT and RVT
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
pmcw_asap7_LIBERTY = $(foreach flavor,RVT LVT,$(sort $(wildcard $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)))
pmcw_asap7_LEF = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
pmcw_asap7_CLOCK_GATE = ICG*

# Bar DFFHQx4, which has no scan twin, and the scan flops, which replace the plain ones after the floorplan
pmcw_asap7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# IHP SG13G2 slow corner
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
pmcw_ihp_LIBERTY = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
pmcw_ihp_LEF = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
pmcw_ihp_CLOCK_GATE = sg13g2_*gcp_*
pmcw_ihp_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

# Synthesis
.PHONY: synth-asap7 synth-ihp
synth-asap7: build/pmcw_asap7/synth/pmcw_top.v
synth-ihp: build/pmcw_ihp/synth/pmcw_top.v

build/%/synth/pmcw_top.v: designs/%.json constraints/%_func.sdc constraints/pmcw_block.sdc tools/synth.tcl build/fix/source.md5
	@echo "synthesis: $* from $(words $(call design_files,$*)) RTL files"
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_LIBERTY='$($*_LIBERTY)' SYNTH_LEF='$($*_LEF)' SYNTH_DONT_USE='$($*_DONT_USE)' SYNTH_CLOCK_GATE='$($*_CLOCK_GATE)' \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) constraints/$*_func.sdc $(SYNTH_THREADS) $(call design_files,$*) \
	  2>&1 | tee $(@D)/synth.log
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/results.txt
	@grep -h '\[FLOW-040\]' $(@D)/synth.log

# Netlist that the equivalence check proves against the RTL
EQUIVALENCE_STAGE ?= synth
PLACED_NETLIST_pmcw_asap7 ?= build/pmcw_asap7/place/pmcw_top.v
PLACED_NETLIST_pmcw_ihp ?= build/pmcw_ihp/place/pmcw_top.v
PLACED_NETLIST_pmcw_ihp_250 ?= build/pmcw_ihp_250/place/pmcw_top.v
PLACED_NETLIST_pmcw_asap7_eco1 ?= build/pmcw_asap7_eco1/place/pmcw_top.v
PLACED_NETLIST_pmcw_ihp_eco1 ?= build/pmcw_ihp_eco1/place/pmcw_top.v
equivalence_netlist = $(if $(filter place,$(EQUIVALENCE_STAGE)),$(PLACED_NETLIST_$(1)),$(if $(filter final,$(EQUIVALENCE_STAGE)),$($(1)_SIGNED),build/$(1)/synth)/pmcw_top.v)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))

# Prove a netlist equal to the RTL, with scan_en held low and scan_out left out, since the chains exist only in the layout.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real level folder.
define equivalence_recipe
@echo "equivalence: $(1) $(EQUIVALENCE_STAGE) netlist against the RTL"
rm -rf build/$(1)/eqcheck/$(EQUIVALENCE_STAGE)
mkdir -p build/$(1)/eqcheck/$(EQUIVALENCE_STAGE)
gatesyn ref --top pmcw_top $(addprefix --lib ,$($(1)_LIBERTY)) --remove-port scan_out \
  --findings build/$(1)/eqcheck/$(EQUIVALENCE_STAGE)/ref.findings -o build/$(1)/eqcheck/$(EQUIVALENCE_STAGE)/ref.v $(call design_files,$(1))
tclsh tools/eqcheck/drop_ports.tcl $(call equivalence_netlist,$(1)) build/$(1)/eqcheck/$(EQUIVALENCE_STAGE)/net.v scan_out
$(if $(filter final,$(EQUIVALENCE_STAGE)),$(EQUIVALENCE_FINAL_EDIT_$(1)))
sed -e 's#@STAGE@#$(EQUIVALENCE_STAGE)#g' -e "s#@LIBERTY@#$(call yaml_list,$($(1)_LIBERTY))#" -e 's#@THREADS@#$(EQCHECK_THREADS)#' \
  tools/eqcheck/job.yaml > build/$(1)/eqcheck/$(EQUIVALENCE_STAGE)/job.yaml
cd "$$(realpath build/$(1))" && eqcheck --config eqcheck/$(EQUIVALENCE_STAGE)/job.yaml
endef

.PHONY: equivalence-asap7 equivalence-ihp equivalence-asap7-eco1 equivalence-ihp-eco1 equivalence-ihp-250
.SECONDEXPANSION:
equivalence-asap7: $$(call equivalence_netlist,pmcw_asap7)
	$(call equivalence_recipe,pmcw_asap7)
equivalence-ihp: $$(call equivalence_netlist,pmcw_ihp)
	$(call equivalence_recipe,pmcw_ihp)
equivalence-asap7-eco1: $$(call equivalence_netlist,pmcw_asap7_eco1)
	$(call equivalence_recipe,pmcw_asap7_eco1)
equivalence-ihp-eco1: $$(call equivalence_netlist,pmcw_ihp_eco1)
	$(call equivalence_recipe,pmcw_ihp_eco1)
equivalence-ihp-250: $$(call equivalence_netlist,pmcw_ihp_250)
	$(call equivalence_recipe,pmcw_ihp_250)

# Synthesis of the patched copy of release 1.1, with the release settings and constraints
define eco_synthesis
$(1)_eco1_LIBERTY = $$($(1)_LIBERTY)
$(1)_eco1_LEF = $$($(1)_LEF)
$(1)_eco1_CLOCK_GATE = $$($(1)_CLOCK_GATE)
$(1)_eco1_DONT_USE = $$($(1)_DONT_USE)

.PHONY: synth-$(subst pmcw_,,$(1))-eco1
synth-$(subst pmcw_,,$(1))-eco1: build/$(1)_eco1/synth/pmcw_top.v
build/$(1)_eco1/synth/pmcw_top.v: build/eco1/source.md5 designs/$(1)_eco1.json constraints/$(1)_func.sdc \
  constraints/pmcw_block.sdc tools/synth.tcl
	@echo "synthesis: $(1)_eco1 from the patched copy"
	rm -rf $$(@D)
	mkdir -p $$(@D)
	SYNTH_LIBERTY='$$($(1)_LIBERTY)' SYNTH_LEF='$$($(1)_LEF)' SYNTH_DONT_USE='$$($(1)_DONT_USE)' \
	  SYNTH_CLOCK_GATE='$$($(1)_CLOCK_GATE)' gatesyn --run-record $$(@D)/run.json tools/synth.tcl $$(@D) \
	  constraints/$(1)_func.sdc $(SYNTH_THREADS) $$(call design_files,$(1)_eco1) 2>&1 | tee $$(@D)/synth.log
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack)' $$(@D)/results.txt
endef
$(foreach level,pmcw_asap7 pmcw_ihp,$(eval $(call eco_synthesis,$(level))))

# Synthesis of the 250 MHz grade: the patched copy of release 1.1 with the IHP settings, at the grade's own period
pmcw_ihp_250_LIBERTY = $(pmcw_ihp_LIBERTY)
pmcw_ihp_250_LEF = $(pmcw_ihp_LEF)
pmcw_ihp_250_CLOCK_GATE = $(pmcw_ihp_CLOCK_GATE)
pmcw_ihp_250_DONT_USE = $(pmcw_ihp_DONT_USE)

.PHONY: synth-ihp-250
synth-ihp-250: build/pmcw_ihp_250/synth/pmcw_top.v
build/pmcw_ihp_250/synth/pmcw_top.v: build/eco1/source.md5 designs/pmcw_ihp_250.json constraints/pmcw_ihp_250_func.sdc \
  constraints/pmcw_block.sdc tools/synth.tcl
	@echo "synthesis: pmcw_ihp_250 from the patched copy"
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_LIBERTY='$(pmcw_ihp_250_LIBERTY)' SYNTH_LEF='$(pmcw_ihp_250_LEF)' SYNTH_DONT_USE='$(pmcw_ihp_250_DONT_USE)' \
	  SYNTH_CLOCK_GATE='$(pmcw_ihp_250_CLOCK_GATE)' gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) \
	  constraints/pmcw_ihp_250_func.sdc $(SYNTH_THREADS) $(call design_files,pmcw_ihp_250) 2>&1 | tee $(@D)/synth.log
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/results.txt
	@grep -h '\[FLOW-040\]' $(@D)/synth.log

# Synthesis of the eight-bin derivative: its copy of the patched RTL with the ASAP7 settings and constraints
pmcw_asap7_8bin_LIBERTY = $(pmcw_asap7_LIBERTY)
pmcw_asap7_8bin_LEF = $(pmcw_asap7_LEF)
pmcw_asap7_8bin_CLOCK_GATE = $(pmcw_asap7_CLOCK_GATE)
pmcw_asap7_8bin_DONT_USE = $(pmcw_asap7_DONT_USE)
PLACED_NETLIST_pmcw_asap7_8bin ?= build/pmcw_asap7_8bin/place/pmcw_top.v

.PHONY: synth-asap7-8bin equivalence-asap7-8bin
synth-asap7-8bin: build/pmcw_asap7_8bin/synth/pmcw_top.v
build/pmcw_asap7_8bin/synth/pmcw_top.v: build/8bin/rtl.md5 designs/pmcw_asap7_8bin.json constraints/pmcw_asap7_func.sdc \
  constraints/pmcw_block.sdc tools/synth.tcl
	@echo "synthesis: pmcw_asap7_8bin from the eight-bin copy"
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_LIBERTY='$(pmcw_asap7_8bin_LIBERTY)' SYNTH_LEF='$(pmcw_asap7_8bin_LEF)' SYNTH_DONT_USE='$(pmcw_asap7_8bin_DONT_USE)' \
	  SYNTH_CLOCK_GATE='$(pmcw_asap7_8bin_CLOCK_GATE)' gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) \
	  constraints/pmcw_asap7_func.sdc $(SYNTH_THREADS) $(call design_files,pmcw_asap7_8bin) 2>&1 | tee $(@D)/synth.log
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/results.txt
	@grep -h '\[FLOW-040\]' $(@D)/synth.log
equivalence-asap7-8bin: $$(call equivalence_netlist,pmcw_asap7_8bin)
	$(call equivalence_recipe,pmcw_asap7_8bin)

# Synthesis of the ECO 2 copy: the derivative's RTL with the ECO 2 patch, with the derivative's settings and constraints.
# It is the resynthesized RTL that sign-off's equivalence check compares the ECO netlist with.
pmcw_asap7_8bin_eco2_LIBERTY = $(pmcw_asap7_LIBERTY)
pmcw_asap7_8bin_eco2_LEF = $(pmcw_asap7_LEF)
pmcw_asap7_8bin_eco2_CLOCK_GATE = $(pmcw_asap7_CLOCK_GATE)
pmcw_asap7_8bin_eco2_DONT_USE = $(pmcw_asap7_DONT_USE)

.PHONY: synth-asap7-8bin-eco2 equivalence-asap7-8bin-eco2
synth-asap7-8bin-eco2: build/pmcw_asap7_8bin_eco2/synth/pmcw_top.v
build/pmcw_asap7_8bin_eco2/synth/pmcw_top.v: build/eco2/source.md5 designs/pmcw_asap7_8bin_eco2.json \
  constraints/pmcw_asap7_func.sdc constraints/pmcw_block.sdc tools/synth.tcl
	@echo "synthesis: pmcw_asap7_8bin_eco2 from the ECO 2 copy"
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_LIBERTY='$(pmcw_asap7_8bin_eco2_LIBERTY)' SYNTH_LEF='$(pmcw_asap7_8bin_eco2_LEF)' \
	  SYNTH_DONT_USE='$(pmcw_asap7_8bin_eco2_DONT_USE)' SYNTH_CLOCK_GATE='$(pmcw_asap7_8bin_eco2_CLOCK_GATE)' \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) constraints/pmcw_asap7_func.sdc $(SYNTH_THREADS) \
	  $(call design_files,pmcw_asap7_8bin_eco2) 2>&1 | tee $(@D)/synth.log
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/results.txt
	@grep -h '\[FLOW-040\]' $(@D)/synth.log
# The spare flop that holds a new register keeps its spare name in the layout, so the proof of the ECO netlist reads a
# copy in which it carries the register's name from the resynthesis.
EQUIVALENCE_FINAL_EDIT_pmcw_asap7_8bin_eco2 = tclsh tools/eqcheck/rename_spares.tcl \
  build/pmcw_asap7_8bin_eco2/eqcheck/final/net.v build/pmcw_asap7_8bin_eco2/eco/reports/eco2_spares.tsv \
  build/pmcw_asap7_8bin_eco2/synth/pmcw_top.v
equivalence-asap7-8bin-eco2: $$(call equivalence_netlist,pmcw_asap7_8bin_eco2)
	$(call equivalence_recipe,pmcw_asap7_8bin_eco2)
