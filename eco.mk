# release 1.1: the register change of eco/ as a functional ECO on each revision's routed release 1.0.1
# database; the base levels are only read here, and this file must come after the stage, hand_off and
# check definitions of the Makefile
ifeq ($(value stage)$(value hand_off),)
$(error eco.mk needs the Makefile's stage and hand_off macros: include it at the end of the Makefile)
endif

ECO_A := $(BUILD)/greenockite_eco
ECO_B := $(BUILD)/greenockite_b_eco

BASE_A := $(LEVEL_A)
BASE_B := $(LEVEL_B)
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# synthesis of the patched RTL, with the base script and settings so that register names match
$(ECO_A)/synth.stamp: FORCE $(ECO_SRC)/applied | $(ECO_A)/
	@$(STAMP) $@ $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) =lanes=$(LANES) "=$(TOOL_VERSIONS)"

$(ECO_A)/synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_A)/synth.v: $(ECO_A)/synth.stamp
	$(call synthesize,$(ECO_A),$(LANES))

# the changed cones against the base synthesis, one patch for both revisions; a base gate is reused at a
# cone's edge only where both routed netlists still hold it
ECO_LIBERTY := $(filter-out %fakeram_256x128.lib %fakeram7_256x32.lib %fakeram_32x46.lib,$(LIBERTY_FILES))
ECO_CONES = $(PYTHON) scripts/eco_cones.py --base $(BASE_A)/synth.v --eco $(ECO_A)/synth.v \
  --layout $(BASE_A)/final.v --layout $(BASE_B)/final.v $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
  $(addprefix --liberty ,$(ECO_LIBERTY))

$(ECO_A)/cones.stamp: FORCE $(ECO_A)/synth.v $(BASE_A)/synth.v $(BASE_A)/final.v $(BASE_B)/final.v | $(ECO_A)/
	@$(STAMP) $@ $(filter-out FORCE,$^) scripts/eco_cones.py

$(ECO_A)/cones.tcl: $(ECO_A)/cones.stamp
	@$(ECO_CONES) --tcl $@ --report $(ECO_A)/cones.txt

# ECO stage on each revision's final database, then the base finishing stage and hand-off
ECO_STAGE := 6_functional_eco
eco_words = ECO_START=$(abspath $(1))/final.odb ECO_PATCH=$(abspath $(ECO_A)/cones.tcl)
eco_inputs = $(ECO_A)/cones.tcl $(foreach corner,$(VIEW_CORNERS),$(1)/final_$(corner).spef)

$(eval $(call stage,$(ECO_A),$(ECO_STAGE),flow/functional_eco.tcl,$(BASE_A)/final.odb,a,$(call eco_words,$(BASE_A)),$(call eco_inputs,$(BASE_A))))
$(eval $(call stage,$(ECO_A),final,flow/finish.tcl,$(ECO_A)/$(ECO_STAGE).odb,a))
$(eval $(call hand_off,$(ECO_A),a))

# the second revision takes the first one's places in the scan chains
$(ECO_A)/scan_plan.txt: $(ECO_A)/$(ECO_STAGE).odb ;
$(eval $(call stage,$(ECO_B),$(ECO_STAGE),flow/functional_eco.tcl,$(BASE_B)/final.odb,b,$(call eco_words,$(BASE_B)) ECO_SCAN_PLAN=$(abspath $(ECO_A)/scan_plan.txt),$(call eco_inputs,$(BASE_B)) $(ECO_A)/scan_plan.txt))
$(eval $(call stage,$(ECO_B),final,flow/finish.tcl,$(ECO_B)/$(ECO_STAGE).odb,b))
$(eval $(call hand_off,$(ECO_B),b))

$(ECO_A)/scan_chains.txt: $(ECO_A)/$(ECO_STAGE).odb ;
$(ECO_B)/scan_chains.txt: $(ECO_B)/$(ECO_STAGE).odb ;

.PHONY: eco-synth eco-cones eco-final $(ECO_A)/views $(ECO_B)/views
eco-synth: $(ECO_A)/synth.v
eco-cones: $(ECO_A)/cones.tcl
eco-final: $(ECO_A)/final.gds $(ECO_B)/final.gds $(ECO_A)/views $(ECO_B)/views

# the scan-inserted netlist of release 1.1: release 1.0.1's with the cells that the ECO added and removed,
# for the utilization check
$(ECO_A)/scan.v: $(ECO_A)/$(ECO_STAGE).odb $(BASE_A)/scan.v scripts/eco_scan_netlist.py
	@$(PYTHON) scripts/eco_scan_netlist.py --netlist $(BASE_A)/scan.v --changes $(ECO_A)/$(ECO_STAGE).changes.txt -o $@

# the second revision's ECO netlist against the first's
ECO_REVISION_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/revision_equivalence_eco
.PHONY: revision-equivalence-eco
revision-equivalence-eco: $(ECO_A)/final.v $(ECO_B)/final.v
	$(call prove_revisions,$(ECO_A),$(ECO_B),$(ECO_REVISION_EQUIVALENCE_DIR))

# project checks on the ECO levels: a folder of links stands in for the build folder, with each revision's
# ECO files under the base level's name; outline.json is the base level's, since the ECO keeps the outline
ECO_CHECK_BUILD := $(BUILD)/eco_checks
ECO_CHECK_FILES := final.def final.v final.odb final.gds $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef) views scan_chains.txt

.PHONY: eco-check-links eco-checks
eco-check-links: eco-final $(ECO_A)/scan_chains.txt $(ECO_B)/scan_chains.txt $(ECO_A)/scan.v
	@$(foreach pair,greenockite:$(ECO_A):$(BASE_A) greenockite_b:$(ECO_B):$(BASE_B),\
	  $(eval name := $(word 1,$(subst :, ,$(pair)))) $(eval eco := $(word 2,$(subst :, ,$(pair)))) \
	  $(eval base := $(word 3,$(subst :, ,$(pair)))) \
	  rm -rf $(ECO_CHECK_BUILD)/$(name) && mkdir -p $(ECO_CHECK_BUILD)/$(name) $(ECO_CHECK_BUILD)/signoff && \
	  $(foreach file,$(ECO_CHECK_FILES),ln -s $(abspath $(eco)/$(file)) $(ECO_CHECK_BUILD)/$(name)/$(file) &&) \
	  ln -s $(abspath $(base))/outline.json $(ECO_CHECK_BUILD)/$(name)/outline.json && \
	  ln -s $(abspath $(ECO_A)/scan.v) $(ECO_CHECK_BUILD)/$(name)/scan.v && \
	  ln -sfn $(abspath $(BUILD)/signoff/$(notdir $(eco))) $(ECO_CHECK_BUILD)/signoff/$(name) && ) true

# CHECKS picks some of the project checks (default: all)
CHECKS ?= $(PROJECT_CHECKS)
eco-checks: eco-check-links
	$(call run_checks,ECO project checks,$(CHECKS),CHECK_BUILD=$(ECO_CHECK_BUILD) CHECK_DIR=$(BUILD)/h_checks_eco \
	  CHECK_SIGNOFF=$(ECO_CHECK_BUILD)/signoff CHECK_RTL="$(ECO_RTL_FILES)" CHECK_SET=eco-checks,$(BUILD)/h_checks_eco)
