DESIGN := greenockite
LANES ?= 2
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
LEVEL_A := $(BUILD)/greenockite
LEVEL_B := $(BUILD)/greenockite_b
SYNTH_DIR := $(if $(filter 2,$(LANES)),$(LEVEL_A),$(BUILD)/greenockite_lanes$(LANES))

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SETTINGS := flow/settings.tcl

PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACROS := fakeram_256x128 fakeram7_256x32 fakeram_32x46
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
LIBERTY_FILES := $(foreach flavour,LVT RVT SLVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)

include tools/tools.mk
.DEFAULT_GOAL := all

STAMP := $(PYTHON) scripts/stamp.py
STAGE_INPUTS := $(SETTINGS) $(FUNC_SDC)
OUTLINE_INPUTS := scripts/outline.py scripts/flow_settings.py $(SETTINGS)
OUTLINE = $(PYTHON) scripts/outline.py --top $(DESIGN) --settings $(SETTINGS) \
  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

.PHONY: all synth floorplan place ci-flow equivalence early check-floorplan picture ci clean FORCE
.DELETE_ON_ERROR:
# one tool run at a time, each on its own 8 threads
.NOTPARALLEL:

all: place

$(BUILD)/%/:
	@mkdir -p $@

# synthesis
$(SYNTH_DIR)/synth.stamp: FORCE | $(SYNTH_DIR)/
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) =lanes=$(LANES) "=$(TOOL_VERSIONS)"

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.stamp
	$(call synthesize,$(SYNTH_DIR),$(LANES))

synth: $(SYNTH_DIR)/synth.v
	@$(PYTHON) scripts/cell_count.py $(SYNTH_DIR)/synth.v --top $(DESIGN) --lanes $(LANES) \
	  $(addprefix --macro ,$(MACROS)) | tee $(SYNTH_DIR)/synth.count.txt

# one flow stage: $(call stage,FOLDER,NAME,SCRIPT,INPUT,REVISION,WORDS,MORE INPUTS)
define stage
$(1)/$(2).stamp: FORCE $(4) $(7) | $(1)/
	@$$(STAMP) $$@ $(4) $(7) $(3) $$(STAGE_INPUTS) "=$(6)" "=$$(TOOL_VERSIONS)"

$(1)/$(2).odb: $(1)/$(2).stamp
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); $$(call run_stage,$(1),$(3),$(2).log,RESULTS=. REV=$(5) SDC=$$(abspath $$(FUNC_SDC)) \
	  STAGE_IN=$$(notdir $(4)) STAGE_OUT=$(2) $(6)) && echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s"

$(1)/$(2).def $(1)/$(2).v: $(1)/$(2).odb ;
endef

# first revision
$(LEVEL_A)/outline.stamp: FORCE $(LEVEL_A)/synth.v | $(LEVEL_A)/
	@$(STAMP) $@ $(LEVEL_A)/synth.v $(OUTLINE_INPUTS) $(CELL_LEFS) $(MACRO_LEFS)

$(LEVEL_A)/outline.tcl: $(LEVEL_A)/outline.stamp
	@$(OUTLINE) --revision a --scan-twins --netlist $(LEVEL_A)/synth.v --json $(LEVEL_A)/outline.json --tcl $@

$(LEVEL_A)/outline.json: $(LEVEL_A)/outline.tcl ;

$(eval $(call stage,$(LEVEL_A),2_floorplan,flow/floorplan.tcl,$(LEVEL_A)/synth.v,a,NETLIST=$(abspath $(LEVEL_A)/synth.v) OUTLINE=outline.tcl,$(LEVEL_A)/outline.tcl))
$(eval $(call stage,$(LEVEL_A),2_scan_swap,flow/scan_swap.tcl,$(LEVEL_A)/2_floorplan.odb,a))
$(eval $(call stage,$(LEVEL_A),3_1_global_place,flow/global_place.tcl,$(LEVEL_A)/2_scan_swap.odb,a,PLACE_PASS=first))
$(eval $(call stage,$(LEVEL_A),3_2_scan_stitch,flow/scan_stitch.tcl,$(LEVEL_A)/3_1_global_place.odb,a))
$(eval $(call stage,$(LEVEL_A),3_3_global_place,flow/global_place.tcl,$(LEVEL_A)/3_2_scan_stitch.odb,a,PLACE_PASS=timing))
$(eval $(call stage,$(LEVEL_A),3_place,flow/detail_place.tcl,$(LEVEL_A)/3_3_global_place.odb,a))

$(LEVEL_A)/scan.v: $(LEVEL_A)/3_2_scan_stitch.odb ;

# second revision: the first revision's scan-inserted netlist in a narrower outline of the same height
$(LEVEL_B)/outline.stamp: FORCE $(LEVEL_A)/scan.v $(LEVEL_A)/outline.json | $(LEVEL_B)/
	@$(STAMP) $@ $(LEVEL_A)/scan.v $(LEVEL_A)/outline.json $(OUTLINE_INPUTS) $(CELL_LEFS) $(MACRO_LEFS)

$(LEVEL_B)/outline.tcl: $(LEVEL_B)/outline.stamp
	@$(OUTLINE) --revision b --netlist $(LEVEL_A)/scan.v --height-from $(LEVEL_A)/outline.json \
	  --json $(LEVEL_B)/outline.json --tcl $@

$(LEVEL_B)/outline.json: $(LEVEL_B)/outline.tcl ;

$(eval $(call stage,$(LEVEL_B),2_floorplan,flow/floorplan.tcl,$(LEVEL_A)/scan.v,b,NETLIST=$(abspath $(LEVEL_A)/scan.v) OUTLINE=outline.tcl,$(LEVEL_B)/outline.tcl))
$(eval $(call stage,$(LEVEL_B),3_3_global_place,flow/global_place.tcl,$(LEVEL_B)/2_floorplan.odb,b,PLACE_PASS=timing))
$(eval $(call stage,$(LEVEL_B),3_place,flow/detail_place.tcl,$(LEVEL_B)/3_3_global_place.odb,b))

floorplan: $(LEVEL_A)/2_floorplan.odb $(LEVEL_B)/2_floorplan.odb

place: $(LEVEL_A)/3_place.odb $(LEVEL_B)/3_place.odb

# continuous integration: synthesis through global placement of the first revision, which fails on
# an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply
ci-flow: $(LEVEL_A)/3_3_global_place.odb

# the last netlist of that flow against the RTL, in the build folder's real path
EQUIVALENCE_DIR = $(shell mkdir -p $(LEVEL_A) && cd $(LEVEL_A) && pwd -P)/equivalence

equivalence: $(LEVEL_A)/3_3_global_place.v $(LEVEL_A)/synth.v
	$(call prove_equal,$(EQUIVALENCE_DIR),$(abspath $(LEVEL_A)/3_3_global_place.v),$(abspath $(LEVEL_A)/synth_stages),$(LANES))

# constraints and taps of each level, on its placed layout
early: $(LEVEL_A)/3_place.def $(LEVEL_B)/3_place.def signoff/greenockite.toml signoff/greenockite_b.toml
	signoff run signoff/greenockite.toml --early $(LEVEL_A)/3_place.def
	signoff run signoff/greenockite_b.toml --early $(LEVEL_B)/3_place.def

# floorplan and scan targets of both placed levels
FIRST_DEF ?= $(LEVEL_A)/3_place.def
SECOND_DEF ?= $(LEVEL_B)/3_place.def

check-floorplan: $(FIRST_DEF) $(SECOND_DEF) $(LEVEL_A)/scan.v
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --first $(FIRST_DEF) --second $(SECOND_DEF) --netlist $(LEVEL_A)/scan.v

# picture of the placed first revision
picture: $(LEVEL_A)/3_place.def
	QT_QPA_PLATFORM=offscreen RESULTS=. REV=a SDC=$(FUNC_SDC) PICTURE_DEF=$(LEVEL_A)/3_place.def \
	  PICTURE=$(LEVEL_A)/3_place.png openroad -no_splash -exit flow/picture.tcl > $(LEVEL_A)/picture.log 2>&1 \
	  || { tail -n 20 $(LEVEL_A)/picture.log; exit 1; }
	@echo "$(LEVEL_A)/3_place.png"

ci: ci-flow equivalence early check-floorplan
	signoff run signoff/greenockite.toml --only lock,design,bench

clean:
	rm -rf $(LEVEL_A) $(LEVEL_B) $(BUILD)/greenockite_lanes*
