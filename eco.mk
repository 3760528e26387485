# release 2.1: the register change of eco/ made in metal only on each revision's routed release 2.0
# database, with spare cells; the base levels are only read here, and this file must come after the
# stage, hand_off and check definitions of the Makefile
ifeq ($(value stage)$(value hand_off),)
$(error eco.mk needs the Makefile's stage and hand_off macros: include it at the end of the Makefile)
endif

ECO_A := $(BUILD)/greenockite_eco
ECO_B := $(BUILD)/greenockite_b_eco
BASE_A := $(LEVEL_A)
BASE_B := $(LEVEL_B)
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# synthesis of the patched RTL with the base script and settings, so that register names match; it
# gives the changed registers' cones and is the netlist that the ECO layouts are proved equal to
$(ECO_A)/synth.stamp: FORCE $(ECO_SRC)/applied | $(ECO_A)/
	@$(STAMP) $@ $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) =lanes=$(LANES) "=$(TOOL_VERSIONS)"

$(ECO_A)/synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_A)/synth.v: $(ECO_A)/synth.stamp
	$(call synthesize,$(ECO_A),$(LANES))

.PHONY: eco-synth
eco-synth: $(ECO_A)/synth.v

# the spares of eco/spares.txt in both revisions' routed netlists: each revision's change list, scan chain
# description and ECO netlist, checked against the changed RTL's synthesis by simulation
ECO_LIBERTY := $(filter-out %fakeram_256x128.lib %fakeram7_256x32.lib %fakeram_32x46.lib,$(LIBERTY_FILES))
ECO_SPARES = $(PYTHON) scripts/eco_spares.py --recipe eco/spares.txt --eco $(ECO_A)/synth.v \
  --revision first=$(BASE_A)/final.v:$(BASE_A)/final.def:$(ECO_A) \
  --revision second=$(BASE_B)/final.v:$(BASE_B)/final.def:$(ECO_B) --chains $(BASE_A)/scan_chains.txt \
  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY))
ECO_SPARE_INPUTS := $(ECO_A)/synth.v $(BASE_A)/final.v $(BASE_A)/final.def $(BASE_B)/final.v $(BASE_B)/final.def \
  $(BASE_A)/scan_chains.txt

$(ECO_A)/spares.stamp: FORCE $(ECO_SPARE_INPUTS) | $(ECO_A)/ $(ECO_B)/
	@$(STAMP) $@ $(ECO_SPARE_INPUTS) eco/spares.txt scripts/eco_spares.py

$(ECO_A)/eco_changes.txt $(ECO_B)/eco_changes.txt $(ECO_A)/scan_chains.txt $(ECO_B)/scan_chains.txt &: $(ECO_A)/spares.stamp
	@echo "$(ECO_A), $(ECO_B): spares"
	@$(ECO_SPARES) > $(ECO_A)/spares.log 2>&1; status=$$?; cat $(ECO_A)/spares.log; exit $$status

# the ECO levels' hand-off views, as the base levels'
$(eval $(call hand_off,$(ECO_A),a))
$(eval $(call hand_off,$(ECO_B),b))

.PHONY: eco-synth eco-spares eco-final $(ECO_A)/views $(ECO_B)/views
eco-spares: $(ECO_A)/eco_changes.txt
eco-final: $(ECO_A)/final.gds $(ECO_B)/final.gds $(ECO_A)/views $(ECO_B)/views

# the second revision's ECO netlist against the first's
ECO_REVISION_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/revision_equivalence_eco
.PHONY: revision-equivalence-eco
revision-equivalence-eco: $(ECO_A)/final.v $(ECO_B)/final.v
	$(call prove_revisions,$(ECO_A),$(ECO_B),$(ECO_REVISION_EQUIVALENCE_DIR))

# project checks on the ECO levels: a folder of links stands in for the build folder, with each revision's
# ECO files under the base level's name; the outline and the scan-inserted netlist are the base level's,
# since the ECO adds no cell and keeps the outline, and the chains are the ECO's, one flip-flop longer
ECO_CHECK_BUILD := $(BUILD)/eco_checks
ECO_CHECK_FILES := final.def final.v final.odb final.gds $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef) views scan_chains.txt

.PHONY: eco-check-links eco-checks
eco-check-links: eco-final $(ECO_A)/scan_chains.txt $(ECO_B)/scan_chains.txt $(BASE_A)/scan.v
	@$(foreach pair,greenockite:$(ECO_A):$(BASE_A) greenockite_b:$(ECO_B):$(BASE_B),\
	  $(eval name := $(word 1,$(subst :, ,$(pair)))) $(eval eco := $(word 2,$(subst :, ,$(pair)))) \
	  $(eval base := $(word 3,$(subst :, ,$(pair)))) \
	  rm -rf $(ECO_CHECK_BUILD)/$(name) && mkdir -p $(ECO_CHECK_BUILD)/$(name) $(ECO_CHECK_BUILD)/signoff && \
	  $(foreach file,$(ECO_CHECK_FILES),ln -s $(abspath $(eco)/$(file)) $(ECO_CHECK_BUILD)/$(name)/$(file) &&) \
	  ln -s $(abspath $(base))/outline.json $(ECO_CHECK_BUILD)/$(name)/outline.json && \
	  ln -s $(abspath $(BASE_A)/scan.v) $(ECO_CHECK_BUILD)/$(name)/scan.v && \
	  ln -sfn $(abspath $(BUILD)/signoff/$(notdir $(eco))) $(ECO_CHECK_BUILD)/signoff/$(name) && ) true

# the floorplan check on the ECO layouts, where used spares count as logic and their chains as stitched
.PHONY: check-eco-floorplan check-eco-masks
check-eco-floorplan: $(ECO_A)/final.def $(ECO_B)/final.def $(BASE_A)/scan.v
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --first $(ECO_A)/final.def --second $(ECO_B)/final.def --netlist $(BASE_A)/scan.v

# release 2.1 against release 2.0, GDS layer by layer: the layers that changed, and the masks that must not.
# A via's enclosure drawn inside a cell's M1 pin adds an M1 shape but leaves the M1 mask as it was, so the
# frozen layers are judged on their merged geometry
ECO_FROZEN_MASKS := V0 M1 V5 M6 V6 M7 V7 M8 V8 M9
check-eco-masks: $(BASE_A)/final.gds $(ECO_A)/final.gds $(BASE_B)/final.gds $(ECO_B)/final.gds
	@mkdir -p $(BUILD)/h_checks_eco; failed=""; \
	  for pair in greenockite:$(BASE_A):$(ECO_A) greenockite_b:$(BASE_B):$(ECO_B); do \
	    name=$${pair%%:*}; rest=$${pair#*:}; base=$${rest%%:*}; eco=$${rest#*:}; \
	    echo "$$name: $$base/final.gds against $$eco/final.gds"; \
	    $(PYTHON) scripts/gds_layers.py $$base/final.gds $$eco/final.gds --frozen $(ECO_FROZEN_MASKS) \
	      > $(BUILD)/h_checks_eco/masks_$$name.txt 2>&1 || failed="$$failed $$name"; \
	    grep -E '^(changed layers|FAIL|frozen masks)' $(BUILD)/h_checks_eco/masks_$$name.txt; done; \
	  if [ -n "$$failed" ]; then echo "eco masks: FAIL:$$failed"; exit 1; fi; echo "eco masks: PASS"

# CHECKS picks some of the project checks (default: all, with the ECO's floorplan and mask checks)
CHECKS ?= $(PROJECT_CHECKS) check-eco-floorplan check-eco-masks
eco-checks: eco-check-links
	$(call run_checks,ECO project checks,$(CHECKS),CHECK_BUILD=$(ECO_CHECK_BUILD) CHECK_DIR=$(BUILD)/h_checks_eco \
	  CHECK_SIGNOFF=$(ECO_CHECK_BUILD)/signoff CHECK_RTL="$(ECO_RTL_FILES)" CHECK_SET=eco-checks,$(BUILD)/h_checks_eco)

# the metal-only stage of each revision: the changed nets are routed on M2 to M5 in a scratch session in which
# every other net is special wiring, and their new branches are spliced into the patched release 2.0 DEF
ECO_LEFS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

# $(call eco_route,FOLDER,BASE_DEF,REVISION)
define eco_route
$(1)/6_1_scratch.def $(1)/6_1_scratch.nets $(1)/6_1_changed.json &: $(2) $(1)/eco_changes.txt scripts/eco_splice.py | $(1)/
	@echo "$(1): 6_1_scratch"
	@$$(PYTHON) scripts/eco_splice.py scratch --def $(2) --changes $(1)/eco_changes.txt $$(ECO_LEFS) \
	  --scratch $(1)/6_1_scratch.def --nets $(1)/6_1_scratch.nets --changed $(1)/6_1_changed.json \
	  > $(1)/6_1_scratch.log 2>&1 || { tail -n 20 $(1)/6_1_scratch.log; exit 1; }

$(1)/6_1_route.def: $(1)/6_1_scratch.def $(1)/6_1_scratch.nets flow/eco_route.tcl $$(STAGE_INPUTS)
	@echo "$(1): 6_1_route"
	@start=$$$$(date +%s); $$(call run_stage,$(1),flow/eco_route.tcl,6_1_route.log,RESULTS=. REV=$(3) \
	  SDC=$$(abspath $$(FUNC_SDC)) STAGE_IN=6_1_scratch.def STAGE_OUT=6_1_route) && \
	  echo "$(1): 6_1_route took $$$$(( $$$$(date +%s) - start )) s"

$(1)/6_1_eco.def: $(1)/6_1_route.def $(1)/6_1_changed.json scripts/eco_compare.py
	@echo "$(1): 6_1_eco"
	@$$(PYTHON) scripts/eco_splice.py splice --def $(2) --changes $(1)/eco_changes.txt $$(ECO_LEFS) --routed $$< \
	  --out $$@ > $(1)/6_1_splice.log 2>&1 || { tail -n 20 $(1)/6_1_splice.log; rm -f $$@; exit 1; }
	@$$(PYTHON) scripts/eco_compare.py --base $(2) --patched $$@ --changed $(1)/6_1_changed.json $$(ECO_LEFS) \
	  > $(1)/6_1_compare.txt || { cat $(1)/6_1_compare.txt; rm -f $$@; exit 1; }
endef

$(eval $(call eco_route,$(ECO_A),$(BASE_A)/final.def,a))
$(eval $(call eco_route,$(ECO_B),$(BASE_B)/final.def,b))

# each patched DEF becomes a database again, which the base finishing stage takes to the final layout
$(eval $(call stage,$(ECO_A),6_2_eco,flow/eco_read.tcl,$(ECO_A)/6_1_eco.def,a))
$(eval $(call stage,$(ECO_A),final,flow/finish.tcl,$(ECO_A)/6_2_eco.odb,a))
$(eval $(call stage,$(ECO_B),6_2_eco,flow/eco_read.tcl,$(ECO_B)/6_1_eco.def,b))
$(eval $(call stage,$(ECO_B),final,flow/finish.tcl,$(ECO_B)/6_2_eco.odb,b))

# worst setup and hold slack at every data input that the change rewired, release 2.0 against release 2.1,
# each corner in a session of its own
ECO_PATH_CORNERS := slow fast
.PHONY: eco-paths
eco-paths: eco-final $(BASE_A)/final.odb $(BASE_B)/final.odb
	@$(foreach pair,$(BASE_A):$(ECO_A):a $(BASE_B):$(ECO_B):b,\
	  $(eval base := $(word 1,$(subst :, ,$(pair)))) $(eval eco := $(word 2,$(subst :, ,$(pair)))) \
	  $(eval revision := $(word 3,$(subst :, ,$(pair)))) \
	  grep '^connect .* D ' $(eco)/eco_changes.txt | awk '{print $$2 "/D"}' | sed 's/\[/\\[/g; s/\]/\\]/g' \
	    > $(eco)/eco_paths_pins.txt && \
	  for bit in $$(seq 3 31); do echo "u_ahb.ahb_hrdata\\[$$bit\\]\$$_DFFE_PP_/D"; done >> $(eco)/eco_paths_pins.txt && \
	  $(foreach level,$(base) $(eco),$(foreach corner,$(ECO_PATH_CORNERS),\
	    ( $(call run_stage,$(level),flow/eco_paths.tcl,eco_paths_$(corner).log,RESULTS=. REV=$(revision) \
	    SDC=$(abspath $(FUNC_SDC)) STAGE_IN=final.odb PATH_CORNER=$(corner) \
	    PATH_PINS=$(abspath $(eco))/eco_paths_pins.txt PATH_REPORT=$(abspath $(eco))/eco_paths_$(notdir $(level))_$(corner).txt) ) && )) ) true

# map of the change on each revision: used spares, rewired registers and the new connections
.PHONY: eco-pictures
eco-pictures: eco-final
	@mkdir -p doc/images
	@$(foreach level,$(ECO_A) $(ECO_B),QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/eco_map.py --def $(level)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --changes $(level)/eco_changes.txt --spares $(level)/eco_spares.json \
	  -o doc/images/$(notdir $(level))_map.png &&) true
