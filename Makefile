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

.PHONY: all synth floorplan place ci-flow equivalence early check-floorplan picture doc-pictures model-test ci signoff clean FORCE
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
$(eval $(call stage,$(LEVEL_A),3_4_spares,flow/spares.tcl,$(LEVEL_A)/3_3_global_place.odb,a))
$(eval $(call stage,$(LEVEL_A),3_place,flow/detail_place.tcl,$(LEVEL_A)/3_4_spares.odb,a))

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
$(eval $(call stage,$(LEVEL_B),3_4_spares,flow/spares.tcl,$(LEVEL_B)/3_3_global_place.odb,b))
$(eval $(call stage,$(LEVEL_B),3_place,flow/detail_place.tcl,$(LEVEL_B)/3_4_spares.odb,b))

floorplan: $(LEVEL_A)/2_floorplan.odb $(LEVEL_B)/2_floorplan.odb

place: $(LEVEL_A)/3_place.odb $(LEVEL_B)/3_place.odb

# clock tree, routing, ECO and finishing; each revision runs the same stages from its own placement
$(eval $(call stage,$(LEVEL_A),4_cts,flow/cts.tcl,$(LEVEL_A)/3_place.odb,a))
$(eval $(call stage,$(LEVEL_A),5_1_global_route,flow/global_route.tcl,$(LEVEL_A)/4_cts.odb,a))
$(eval $(call stage,$(LEVEL_A),5_2_detail_route,flow/detail_route.tcl,$(LEVEL_A)/5_1_global_route.odb,a))
$(eval $(call stage,$(LEVEL_A),5_3_eco,flow/eco.tcl,$(LEVEL_A)/5_2_detail_route.odb,a))
$(eval $(call stage,$(LEVEL_A),final,flow/finish.tcl,$(LEVEL_A)/5_3_eco.odb,a))

$(eval $(call stage,$(LEVEL_B),4_cts,flow/cts.tcl,$(LEVEL_B)/3_place.odb,b))
$(eval $(call stage,$(LEVEL_B),5_1_global_route,flow/global_route.tcl,$(LEVEL_B)/4_cts.odb,b))
$(eval $(call stage,$(LEVEL_B),5_2_detail_route,flow/detail_route.tcl,$(LEVEL_B)/5_1_global_route.odb,b))
$(eval $(call stage,$(LEVEL_B),5_3_eco,flow/eco.tcl,$(LEVEL_B)/5_2_detail_route.odb,b))
$(eval $(call stage,$(LEVEL_B),final,flow/finish.tcl,$(LEVEL_B)/5_3_eco.odb,b))

# GDS and hand-off views: $(call hand_off,FOLDER,REVISION); each timing model is written in a session of
# its own corner
VIEW_CORNERS := slow typical fast
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM = $(PYTHON) scripts/stream_gds.py --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty 'fakeram.*'

define hand_off
$(1)/final_%.spef: $(1)/final.odb ;

$(1)/final.gds: $(1)/final.def scripts/stream_gds.py
	@echo "$(1): final.gds"
	@$$(STREAM) --def $(1)/final.def --out $$@ > $(1)/final.gds.log 2>&1 || { tail -n 20 $(1)/final.gds.log; exit 1; }

$(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).sdc $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(corner).lib) &: \
  $(1)/final.odb $(foreach corner,$(VIEW_CORNERS),$(1)/final_$(corner).spef) flow/views.tcl $$(STAGE_INPUTS) | $(1)/views/
	@$(foreach corner,$(VIEW_CORNERS),echo "$(1): views, $(corner) corner" && \
	  ( $$(call run_stage,$(1),flow/views.tcl,views_$(corner).log,RESULTS=. REV=$(2) SDC=$$(abspath $$(FUNC_SDC)) \
	  STAGE_IN=final.odb VIEW_CORNER=$(corner)) ) && ) true

$(1)/views/$(DESIGN).gds: $(1)/final.gds | $(1)/views/
	cp $$< $$@

$(1)/views/$(DESIGN).v: $(1)/final.v | $(1)/views/
	cp $$< $$@

$(1)/views/$(DESIGN)_%.spef: $(1)/final_%.spef | $(1)/views/
	cp $$< $$@

$(1)/views: $(addprefix $(1)/views/$(DESIGN),.gds .lef .v .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
endef

$(eval $(call hand_off,$(LEVEL_A),a))
$(eval $(call hand_off,$(LEVEL_B),b))

.PHONY: cts route gds views final $(LEVEL_A)/views $(LEVEL_B)/views

cts: $(LEVEL_A)/4_cts.odb $(LEVEL_B)/4_cts.odb

route: $(LEVEL_A)/5_2_detail_route.odb $(LEVEL_B)/5_2_detail_route.odb

gds: $(LEVEL_A)/final.gds $(LEVEL_B)/final.gds

views: $(LEVEL_A)/views $(LEVEL_B)/views

final: gds views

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

# the small pictures of both final layouts that the documents show, and the map of the spare clusters
doc-pictures: $(LEVEL_A)/final.def $(LEVEL_B)/final.def
	@mkdir -p doc/images
	$(foreach level,greenockite greenockite_b,QT_QPA_PLATFORM=offscreen RESULTS=. REV=a SDC=$(FUNC_SDC) \
	  PICTURE_DEF=$(BUILD)/$(level)/final.def PICTURE=doc/images/$(level)_final.png PICTURE_RESOLUTION=0.5 PICTURE_ROUTED=1 \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(level)/doc_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(level)/doc_picture.log; exit 1; };)
	$(foreach level,greenockite greenockite_b,$(PYTHON) scripts/floorplan_picture.py --def $(BUILD)/$(level)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --title "$(level) final layout, $(BUILD)/$(level)/final.def" \
	  -o doc/images/$(level)_floorplan.png || exit 1;)
	$(PYTHON) scripts/floorplan_picture.py --def $(LEVEL_A)/final.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --title "greenockite spare cells, $(LEVEL_A)/final.def" --spares spare_ -o doc/images/greenockite_spares.png

# power tables of the documents, from the power reports of the sign-off's last whole runs; BEFORE_SIGNOFF
# names the sign-off folder of an earlier release's run (BEFORE_RUN) for a column of its figures, and
# BEFORE_LIMITS a folder with that release's limits files where its sign-off added a macro power basis
POWER_RUN ?= the last whole sign-off run
BEFORE_RUN ?= an earlier release
BEFORE_SIGNOFF ?=
BEFORE_LIMITS ?=
.PHONY: power-tables
power-tables:
	$(foreach name,greenockite greenockite_b,$(PYTHON) scripts/power_table.py --level $(name) --run "$(POWER_RUN)" \
	  --report $(BUILD)/signoff/$(name)/report.json $(BUILD)/signoff/$(name)/power/instances.tsv \
	  --limits signoff/$(name).limits.toml \
	  $(if $(BEFORE_SIGNOFF),--before-run "$(BEFORE_RUN)" --before-report $(BEFORE_SIGNOFF)/$(name)/report.json \
	  --before-instances $(BEFORE_SIGNOFF)/$(name)/power/instances.tsv \
	  $(if $(BEFORE_LIMITS),--before-limits $(BEFORE_LIMITS)/$(name).limits.toml)) -o doc/power_$(name).rst || exit 1;)

# static drop map of the first revision from the sign-off's last whole run, both supply nets
DROP_RUN ?= $(BUILD)/signoff/greenockite/ir
DROP_PICTURE ?= doc/images/greenockite_drop.png
.PHONY: drop-picture
drop-picture:
	@mkdir -p $(dir $(DROP_PICTURE))
	$(PYTHON) scripts/drop_picture.py $(DROP_RUN) --def $(BUILD)/greenockite/final.def $(addprefix --lef ,$(MACRO_LEFS)) \
	  -o $(DROP_PICTURE)

# continuous integration: the model, the flow through global placement and the sign-off's early and
# function checks
model-test:
	$(PYTHON) model/test_model.py

# the report unit's unit test in two states under five report_ready patterns, and its ten mutants, each of
# which must fail a pattern
.PHONY: report-test
report-test:
	$(PYTHON) tests/report_tx/run.py --build $(BUILD)/report_tx --mutants

# the testbench's runs in four states with the design at LANES = 3, the ahb run once more with its added
# status-timing slots aimed (tests/lanes/aimed_sweep.patch on a copy of the testbench), and the mutants of
# tests/lanes/lanes.py, four at a time; tests/lanes/lanes.py judges every log
LANES_FOLDER ?= $(BUILD)/bench_lanes
.PHONY: lanes-test
lanes-test:
	@rm -rf $(LANES_FOLDER) && mkdir -p $(LANES_FOLDER)
	@$(MAKE) --no-print-directory bench-four-state BENCH_LANES=3 BENCH_FOLDER=$(LANES_FOLDER)/base \
	  > $(LANES_FOLDER)/base.out 2>&1 || true
	@$(PYTHON) tests/lanes/lanes.py aimed --out $(LANES_FOLDER)/aimed
	@$(MAKE) --no-print-directory bench-four-state BENCH_LANES=3 BENCH_DESIGN=$(LANES_FOLDER)/aimed/design.json \
	  BENCH_FOLDER=$(LANES_FOLDER)/aimed > $(LANES_FOLDER)/aimed.out 2>&1 || true
	@for name in $$($(PYTHON) tests/lanes/lanes.py names); do \
	  $(PYTHON) tests/lanes/lanes.py mutate $$name --out $(LANES_FOLDER)/mutant_$$name || exit 1; done
	@$(PYTHON) tests/lanes/lanes.py names | xargs -P 4 -I NAME sh -c '$(MAKE) --no-print-directory bench-four-state \
	  BENCH_LANES=3 BENCH_DESIGN=$(LANES_FOLDER)/mutant_NAME/design.json BENCH_FOLDER=$(LANES_FOLDER)/mutant_NAME \
	  > $(LANES_FOLDER)/mutant_NAME.out 2>&1 || true'
	$(PYTHON) tests/lanes/lanes.py judge $(LANES_FOLDER)

ci: model-test bench-four-state lanes-test report-test report-test-four-state ci-flow equivalence early check-floorplan
	signoff run signoff/greenockite.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

clean:
	rm -rf $(LEVEL_A) $(LEVEL_B) $(BUILD)/greenockite_lanes*

# project checks: the block's own checks that the sign-off command does not make, run on the files that the
# flow left for both revisions. They rebuild nothing, so a missing or unread file fails them. Each prints a
# line per item and a PASS or FAIL line, and exits non-zero on FAIL.
CHECK_DIR ?= $(BUILD)/h_checks
CHECK_BUILD ?= $(BUILD)
CHECK_SDC_DIR ?= constraints
CHECK_RTL ?= $(RTL_FILES)
CHECK_LEVELS := greenockite:a greenockite_b:b
CHECK_CORNERS := slow typical fast
CHECK_SDC = $(sort $(wildcard $(CHECK_SDC_DIR)/*.sdc))
CHECK_LEFS := $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))
CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS := $(sort $(wildcard models/*.v))
check_level = $(word 1,$(subst :, ,$(1)))
check_revision = $(word 2,$(subst :, ,$(1)))
check_files = $(CHECK_BUILD)/$(call check_level,$(1))/outline.json:$(CHECK_BUILD)/$(call check_level,$(1))/final.def
CHECK_NAMES := $(foreach level,$(CHECK_LEVELS),$(call check_level,$(level)))
PROJECT_CHECKS := check-scan-shift check-reset-x check-clock-insertion check-macro-clock check-slvt check-utilization \
  check-clock-slew check-pins check-timing-model check-sdc-readback

# a failed item of a project check stays open, not failed, when signoff/pending lists it under
# CHECK_SET:CHECK:LEVEL; the check then ends OPEN, and a row that names no failed item fails it
CHECK_PENDING ?= signoff/pending
CHECK_SET ?= project-checks
export CHECK_PENDING CHECK_SET

# run_checks(TITLE,CHECKS,MAKE_ARGUMENTS,FOLDER): each check in turn, its output kept in FOLDER; the set
# fails if any check failed, ends OPEN if some ended OPEN, and passes otherwise
define run_checks
	@mkdir -p $(4); failed=""; open=""; for check in $(2); do \
	  $(MAKE) --no-print-directory $$check $(3) > $(4)/$$check.out 2>&1; status=$$?; cat $(4)/$$check.out; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$check"; \
	  elif grep -q ': OPEN, .* each listed in the pending list$$' $(4)/$$check.out; then open="$$open $$check"; fi; done; \
	  if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	  if [ -n "$$open" ]; then echo "$(1): OPEN, listed in $(CHECK_PENDING):$$open"; exit 0; fi; echo "$(1): PASS"
endef

.PHONY: project-checks $(PROJECT_CHECKS)

project-checks:
	$(call run_checks,project checks,$(PROJECT_CHECKS),,$(CHECK_DIR))

# scan shift through every chain of each final netlist; the second revision is stitched as the first
check-scan-shift:
	@$(foreach name,$(CHECK_NAMES),mkdir -p $(CHECK_DIR)/$(name) && rm -f $(CHECK_DIR)/$(name)/scan_shift.* && \
	  $(PYTHON) scripts/check_scan_shift.py prepare --netlist $(CHECK_BUILD)/$(name)/final.v \
	  --chains $(CHECK_BUILD)/greenockite/scan_chains.txt $(CHECK_LEFS) --folder $(CHECK_DIR)/$(name) && \
	  { $(call simulate,$(CHECK_DIR)/$(name)/scan_shift.log,scan_shift_tb,$(CELL_MODELS) \
	  $(CHECK_DIR)/$(name)/cell_flavours.v $(MACRO_MODELS) $(CHECK_BUILD)/$(name)/final.v tb/scan_shift_tb.sv \
	  -f $(CHECK_DIR)/$(name)/scan_shift.f) || true; }; ) true
	@$(PYTHON) scripts/check_scan_shift.py judge $(foreach name,$(CHECK_NAMES),--level $(name)=$(CHECK_DIR)/$(name))

# four-state simulation of both resets at their minimum length, on the RTL and each final netlist
check-reset-x:
	@mkdir -p $(CHECK_DIR)/rtl && rm -f $(CHECK_DIR)/rtl/reset_x.log && \
	  { $(call simulate,$(CHECK_DIR)/rtl/reset_x.log,reset_xcheck_tb,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_RTL) \
	  tb/reset_xcheck_tb.sv +period_ns=$(BENCH_PERIOD)) || true; }
	@$(foreach name,$(CHECK_NAMES),mkdir -p $(CHECK_DIR)/$(name) && rm -f $(CHECK_DIR)/$(name)/reset_x.log && \
	  $(PYTHON) scripts/check_reset_x.py models --netlist $(CHECK_BUILD)/$(name)/final.v \
	  --out $(CHECK_DIR)/$(name)/cell_flavours.v && \
	  { $(call simulate,$(CHECK_DIR)/$(name)/reset_x.log,reset_xcheck_tb,$(CELL_MODELS) \
	  $(CHECK_DIR)/$(name)/cell_flavours.v $(MACRO_MODELS) $(CHECK_BUILD)/$(name)/final.v tb/reset_xcheck_tb.sv \
	  +period_ns=$(BENCH_PERIOD)) || true; }; ) true
	@$(PYTHON) scripts/check_reset_x.py judge --run rtl=$(CHECK_DIR)/rtl/reset_x.log \
	  $(foreach name,$(CHECK_NAMES),--run $(name)=$(CHECK_DIR)/$(name)/reset_x.log)

# clock reports of one mode: $(call clock_reports,MODE) times each final layout with its parasitics at each
# corner, one session a corner and three side by side, into $(CHECK_DIR)/LEVEL/clock_MODE_CORNER.txt
define clock_reports
$(foreach level,$(CHECK_LEVELS),mkdir -p $(CHECK_DIR)/$(call check_level,$(level)) && \
  $(foreach corner,$(CHECK_CORNERS),{ rm -f $(CHECK_DIR)/$(call check_level,$(level))/clock_$(1)_$(corner).txt; \
  RESULTS=$(CHECK_DIR)/$(call check_level,$(level)) REV=$(call check_revision,$(level)) SDC=$(CHECK_SDC_DIR)/$(1).sdc \
  CHECK_CORNER=$(corner) CHECK_DEF=$(CHECK_BUILD)/$(call check_level,$(level))/final.def \
  CHECK_SPEF=$(CHECK_BUILD)/$(call check_level,$(level))/final_$(corner).spef \
  CHECK_REPORT=$(CHECK_DIR)/$(call check_level,$(level))/clock_$(1)_$(corner).txt \
  openroad -no_splash -threads 1 -exit flow/check_clock_insertion.tcl \
  > $(CHECK_DIR)/$(call check_level,$(level))/clock_$(1)_$(corner).log 2>&1 & } && ) wait; )
endef

# clk insertion delay to every sink at each corner, in functional mode
check-clock-insertion:
	@$(call clock_reports,func)
	@$(PYTHON) scripts/check_clock_insertion.py $(foreach name,$(CHECK_NAMES),$(foreach corner,$(CHECK_CORNERS),\
	  --report $(name):$(corner)=$(CHECK_DIR)/$(name)/clock_func_$(corner).txt) \
	  --layout $(name)=$(CHECK_BUILD)/$(name)/final.def) $(CHECK_LEFS)

# every macro clock pin on a clock gate of its own in each final netlist
check-macro-clock:
	@$(PYTHON) scripts/check_macro_clock.py $(foreach name,$(CHECK_NAMES),--netlist $(name)=$(CHECK_BUILD)/$(name)/final.v) \
	  $(CHECK_LEFS)

# share of SLVT cells in each final netlist
check-slvt:
	@$(PYTHON) scripts/check_slvt_share.py $(foreach name,$(CHECK_NAMES),--netlist $(name)=$(CHECK_BUILD)/$(name)/final.v)

# utilization of each revision from the scan-inserted netlist and the final layout's core
check-utilization:
	@$(PYTHON) scripts/check_utilization.py --netlist $(CHECK_BUILD)/greenockite/scan.v $(CHECK_LEFS) \
	  $(foreach level,$(CHECK_LEVELS),--level $(call check_level,$(level)):$(call check_revision,$(level)):$(call check_files,$(level)))

# clock-path slew at each corner and mode whose constraints limit it
check-clock-slew:
	@modes="$$($(PYTHON) scripts/check_clock_slew.py modes $(CHECK_SDC))" || exit 1; \
	  for mode in $$modes; do $(call clock_reports,$${mode}) done
	@$(PYTHON) scripts/check_clock_slew.py judge $(CHECK_SDC) \
	  $(foreach name,$(CHECK_NAMES),--level $(name)=$(CHECK_DIR)/$(name)) $(addprefix --corner ,$(CHECK_CORNERS))

# each corner's timing model of the hand-off against the layout's own timing of every port, one session a
# corner and three side by side
check-timing-model:
	@$(foreach level,$(CHECK_LEVELS),mkdir -p $(CHECK_DIR)/$(call check_level,$(level)) && \
	  $(foreach corner,$(CHECK_CORNERS),{ rm -f $(CHECK_DIR)/$(call check_level,$(level))/model_$(corner).txt; \
	  RESULTS=$(CHECK_DIR)/$(call check_level,$(level)) REV=$(call check_revision,$(level)) SDC=$(CHECK_SDC_DIR)/func.sdc \
	  CHECK_CORNER=$(corner) CHECK_DEF=$(CHECK_BUILD)/$(call check_level,$(level))/final.def \
	  CHECK_SPEF=$(CHECK_BUILD)/$(call check_level,$(level))/final_$(corner).spef \
	  CHECK_REPORT=$(CHECK_DIR)/$(call check_level,$(level))/model_$(corner).txt \
	  openroad -no_splash -threads 1 -exit flow/check_timing_model.tcl \
	  > $(CHECK_DIR)/$(call check_level,$(level))/model_$(corner).log 2>&1 & } && ) wait; )
	@$(PYTHON) scripts/check_timing_model.py $(foreach name,$(CHECK_NAMES),$(foreach corner,$(CHECK_CORNERS),\
	  --model $(name):$(corner)=$(CHECK_BUILD)/$(name)/views/$(DESIGN)_$(corner).lib \
	  --report $(name):$(corner)=$(CHECK_DIR)/$(name)/model_$(corner).txt))

# the hand-off constraints of each mode read back on the hand-off netlist and parasitics, one session a
# mode and corner, against the worst slack of the sign-off's last whole run; the views carry the functional
# constraints, shift mode is read from its own
CHECK_SIGNOFF ?= $(BUILD)/signoff
READBACK_MODES := func shift
readback_sdc = $(if $(filter func,$(2)),$(CHECK_BUILD)/$(1)/views/$(DESIGN).sdc,$(CHECK_SDC_DIR)/$(2).sdc)
check-sdc-readback:
	@$(foreach level,$(CHECK_LEVELS),mkdir -p $(CHECK_DIR)/$(call check_level,$(level)) && \
	  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  { rm -f $(CHECK_DIR)/$(call check_level,$(level))/sdc_$(mode)_$(corner).txt; \
	  RESULTS=$(CHECK_DIR)/$(call check_level,$(level)) REV=$(call check_revision,$(level)) SDC=$(CHECK_SDC_DIR)/func.sdc \
	  CHECK_CORNER=$(corner) CHECK_NETLIST=$(CHECK_BUILD)/$(call check_level,$(level))/views/$(DESIGN).v \
	  CHECK_SPEF=$(CHECK_BUILD)/$(call check_level,$(level))/views/$(DESIGN)_$(corner).spef \
	  CHECK_MODE=$(mode) CHECK_MODE_SDC=$(call readback_sdc,$(call check_level,$(level)),$(mode)) \
	  CHECK_REPORT=$(CHECK_DIR)/$(call check_level,$(level))/sdc_$(mode)_$(corner).txt \
	  openroad -no_splash -threads 1 -exit flow/check_sdc_readback.tcl \
	  > $(CHECK_DIR)/$(call check_level,$(level))/sdc_$(mode)_$(corner).log 2>&1 & } && ) wait && ) ) true
	@$(PYTHON) scripts/check_sdc_readback.py $(foreach name,$(CHECK_NAMES),--level $(name)=$(CHECK_DIR)/$(name) \
	  --signoff $(name)=$(CHECK_SIGNOFF)/$(name)/report.json --layout $(name)=$(CHECK_BUILD)/$(name)/final.def) \
	  $(addprefix --mode ,$(READBACK_MODES)) $(addprefix --corner ,$(CHECK_CORNERS))

# pin sides, coordinates and order between the two final layouts, with the floorplan check's comparison,
# and each revision's LEF abstract against its layout
check-pins:
	@$(PYTHON) scripts/check_pins.py --first $(CHECK_BUILD)/greenockite/final.def --second $(CHECK_BUILD)/greenockite_b/final.def \
	  --first-lef $(CHECK_BUILD)/greenockite/views/$(DESIGN).lef --second-lef $(CHECK_BUILD)/greenockite_b/views/$(DESIGN).lef

# pin tables of the documents, from the final layouts as they stand; nothing is rebuilt
.PHONY: pin-tables
pin-tables:
	$(PYTHON) scripts/pin_table.py --level greenockite=$(LEVEL_A)/final.def --level greenockite_b=$(LEVEL_B)/final.def --folder doc

# sign-off of both revisions from their final layouts, one whole run at a time; then the revisions are proved
# equal and the project checks run on both layouts. Every step runs and the target fails at the end if any
# of them failed
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := greenockite greenockite_b
signoff: final
	@mkdir -p $(BUILD)/signoff; failed=""; open=""; \
	  for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$level.out 2>&1; status=$$?; \
	    cat $(BUILD)/signoff/$$level.out; \
	    if [ $$status -ne 0 ]; then failed="$$failed $$level"; \
	    elif ! tail -n 1 $(BUILD)/signoff/$$level.out | grep -q '^SIGNOFF PASS '; then open="$$open $$level"; fi; done; \
	  $(MAKE) --no-print-directory revision-equivalence || failed="$$failed revision-equivalence"; \
	  for checks in project-checks; do \
	    $(MAKE) --no-print-directory $$checks > $(BUILD)/signoff/$$checks.out 2>&1; status=$$?; cat $(BUILD)/signoff/$$checks.out; \
	    if [ $$status -ne 0 ]; then failed="$$failed $$checks"; \
	    elif ! tail -n 1 $(BUILD)/signoff/$$checks.out | grep -q ': PASS$$'; then open="$$open $$checks"; fi; done; \
	  if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	  if [ -n "$$open" ]; then echo "make signoff: OPEN:$$open (each miss listed in signoff/pending)"; exit 0; fi; \
	  echo "make signoff: PASS"

# every failing setup endpoint of a placed stage of each revision, and every one within 100 ps, sorted by
# family (start and end register groups) with worst slack and endpoint count; STAGES names the stages
STAGES ?= 3_3_global_place 3_place
.PHONY: timing-families macro-gate-enables
# the setup slack at each memory macro clock gate's enable after the clock tree, both revisions
macro-gate-enables: $(LEVEL_A)/4_cts.odb $(LEVEL_B)/4_cts.odb
	@$(foreach level,$(LEVEL_A) $(LEVEL_B),echo "$(level): macro clock-gate enables after the clock tree" && \
	  ( $(call run_stage,$(level),flow/macro_gate_enables.tcl,4_cts.enables.log,RESULTS=. REV=$(if $(filter $(LEVEL_B),$(level)),b,a) \
	  SDC=$(abspath $(FUNC_SDC)) STAGE_IN=4_cts.odb STAGE_OUT=4_cts.enables) ) && cat $(level)/4_cts.enables.txt && ) true

timing-families: $(foreach level,$(LEVEL_A) $(LEVEL_B),$(foreach stage,$(STAGES),$(level)/$(stage).odb))
	@$(foreach level,$(LEVEL_A) $(LEVEL_B),$(foreach stage,$(STAGES),echo "$(level): failing endpoints of $(stage)" && \
	  ( $(call run_stage,$(level),flow/failing_endpoints.tcl,$(stage).failing.log,RESULTS=. REV=$(if $(filter $(LEVEL_B),$(level)),b,a) \
	  SDC=$(abspath $(FUNC_SDC)) STAGE_IN=$(stage).odb STAGE_OUT=$(stage).failing) ) && \
	  $(PYTHON) scripts/timing_families.py $(level)/$(stage).failing.txt --title "$(notdir $(level)) $(stage), failing" \
	  > $(level)/$(stage).families.txt && \
	  $(PYTHON) scripts/timing_families.py $(level)/$(stage).failing.margin.txt \
	  --title "$(notdir $(level)) $(stage), within 100 ps" >> $(level)/$(stage).families.txt && \
	  cat $(level)/$(stage).families.txt && )) true
