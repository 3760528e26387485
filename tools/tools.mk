TOOL_THREADS := 8
GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null) $(shell $(LAYPNR) --version 2>/dev/null | head -n 1) $(shell $(EQCHECK) --version 2>/dev/null | head -n 1)

comma := ,
empty :=
space := $(empty) $(empty)
commas = $(subst $(space),$(comma),$(strip $(1)))

# synthesis: $(call synthesize,FOLDER,LANES) writes FOLDER/synth.v, its reports and the stages
# that guide the equivalence check
define synthesize
@echo "$(1): synthesis, LANES=$(2)"
@rm -rf $(1)/synth_stages
@$(GATESYN) tools/synth.tcl top=$(DESIGN) lanes=$(2) sdc=$(abspath $(FUNC_SDC)) out=$(abspath $(1))/synth.v \
  stages=$(abspath $(1))/synth_stages threads=$(TOOL_THREADS) libs=$(call commas,$(LIBERTY_FILES)) \
  lefs=$(call commas,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) files=$(call commas,$(abspath $(RTL_FILES))) \
  > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
@grep -E '^Note: \[FLOW-040\]' $(1)/synth.log
endef

# place and route: $(call run_stage,FOLDER,SCRIPT,LOG,VARIABLES) runs one flow script in the level's folder
define run_stage
cd $(1) && env $(4) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit $(abspath $(2)) > $(3) 2>&1 \
  || { tail -n 40 $(3); exit 1; }
endef

# equivalence: $(call prove_equal,FOLDER,NETLIST,STAGES,LANES) proves a netlist of the flow equal to the RTL,
# with scan_en held low and the scan outputs, which the RTL ties low, taken off both sides; the checker
# refuses paths through links and inputs in its working folder, so it runs in the real folder
define prove_equal
@rm -rf $(1) && mkdir -p $(1)/in
@echo "$(1): reference of the RTL"
@$(GATESYN) ref --top $(DESIGN) -G LANES=$(4) $(addprefix --lib ,$(LIBERTY_FILES)) -o $(1)/in/ref.v \
  --findings $(1)/in/ref.findings --remove-port scan_out $(abspath $(RTL_FILES)) > $(1)/ref.log 2>&1 \
  || { tail -n 20 $(1)/ref.log; exit 1; }
@$(PYTHON) scripts/drop_ports.py $(2) $(1)/in/net.v --top $(DESIGN) --port scan_out
@cp -r $(3) $(1)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(call commas,$(foreach file,$(LIBERTY_FILES),'$(file)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'hclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(TOOL_THREADS)"; \
  echo "budget_wall_s: 900"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
@echo "$(1): $(notdir $(2)) against the RTL"
@cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 1 run.log; exit $$status
endef

# the equivalence proof under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence

# simulation: $(call simulate,LOG,TOP,SOURCES AND OPTIONS) runs a testbench in four states and zero delay, with its
# output in LOG; the exit status is the simulator's, which is 1 after an $error
POPPY := poppy
SIMULATION_THREADS := 2

define simulate
$(POPPY) sim --top $(2) --threads $(SIMULATION_THREADS) -nospecify $(3) > $(1) 2>&1
endef

# $(call prove_revisions,FIRST,SECOND,FOLDER): the second level's final netlist against the first's,
# register by register in functional mode; both carry the same stitched chains, so only scan_en and
# test_mode are held
define prove_revisions
@rm -rf $(3) && mkdir -p $(3)/in
@cp $(1)/final.v $(3)/in/first.v
@cp $(2)/final.v $(3)/in/second.v
@cd $(3) && $(EQCHECK) in/first.v in/second.v --top $(DESIGN) \
  $(addprefix --lib ,$(LIBERTY_FILES)) --paired --clock clk --clock hclk --const scan_en=0 --const test_mode=0 \
  --threads $(TOOL_THREADS) --wall 900 --report report.json --log eqcheck.log > run.log 2>&1; \
  status=$$?; grep -m1 -E "EQUIVALENT|NOT|NO ANSWER|refused|could not" run.log; exit $$status
endef

REVISION_EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/revision_equivalence
.PHONY: revision-equivalence
revision-equivalence: $(LEVEL_A)/final.v $(LEVEL_B)/final.v
	$(call prove_revisions,$(LEVEL_A),$(LEVEL_B),$(REVISION_EQUIVALENCE_DIR))

# the testbench's runs in four states; the simulator exits 0 after BENCH FAIL, so each log's verdict is read.
# BENCH_DESIGN names the design description; BENCH_LANES, where given, sets the design's LANES through
# tests/lanes/bench_lanes.sv, a second top that leaves the testbench as it is
BENCH_DESIGN ?= design.json
BENCH_LANES ?=
BENCH_FOLDER ?= $(BUILD)/bench_four_state
BENCH_LANES_TOP = $(if $(BENCH_LANES),--top bench_lanes -D BENCH_LANES=$(BENCH_LANES) tests/lanes/bench_lanes.sv)
bench_field = $(shell $(PYTHON) -c "import json; design = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")
BENCH_FILES = $(call bench_field,design['files']) $(wildcard models/*.v) \
  $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(call bench_field,design['bench']['files'])
BENCH_PERIOD = $(call bench_field,[str(clock['period_ns']) for clock in design['clocks'] if clock['port'] == 'clk'])
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_FOLDER)
	@$(PYTHON) -c "import json; [print(run) for run in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']]" \
	  > $(BENCH_FOLDER)/runs.txt
	@failed=0; index=0; while read -r run; do index=$$((index + 1)); \
	  log=$(BENCH_FOLDER)/run$$index.log; \
	  $(POPPY) sim --timescale 1ns/1ps $(addprefix -I,$(call bench_field,design['bench']['inc'])) --top greenockite_tb \
	    $(BENCH_LANES_TOP) --threads $(SIMULATION_THREADS) $(BENCH_FILES) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done < $(BENCH_FOLDER)/runs.txt; exit $$failed

# access duty of each memory macro in the workload run and the tone buffer's premise, and the macro power
# that the duty gives with gated macro clocks; RELEASE_POWER names a sign-off folder of an earlier release,
# whose power reports give the rest of the block
ACCESS_DUTY_FOLDER ?= $(BUILD)/access_duty
.PHONY: access-duty
access-duty:
	@test -n "$(RELEASE_POWER)" || { echo "access-duty: RELEASE_POWER=FOLDER of an earlier sign-off run is needed"; exit 1; }
	@mkdir -p $(ACCESS_DUTY_FOLDER)
	$(POPPY) sim --timescale 1ns/1ps $(addprefix -I,$(call bench_field,design['bench']['inc'])) --top greenockite_tb \
	  --threads $(SIMULATION_THREADS) $(BENCH_FILES) tests/access_duty/access_duty.sv \
	  +test=workload +case=tests/cases/workload.hex +period_ns=$(BENCH_PERIOD) > $(ACCESS_DUTY_FOLDER)/workload.log 2>&1
	@grep -E "^TONE_PREMISE" $(ACCESS_DUTY_FOLDER)/workload.log
	$(PYTHON) scripts/macro_power.py $(ACCESS_DUTY_FOLDER)/workload.log $(RELEASE_POWER) \
	  > $(ACCESS_DUTY_FOLDER)/macro_power.txt
	@cat $(ACCESS_DUTY_FOLDER)/macro_power.txt

# the report unit's unit test in four states, under the report_ready patterns of tests/report_tx/run.py
# (stall percentage and seed); the simulator exits 0 after REPORT_TX FAIL, so each log's verdict is read
REPORT_FOUR_STATE_FOLDER ?= $(BUILD)/report_tx_four_state
REPORT_RTL ?= rtl/report_tx.sv
REPORT_PATTERNS := 0:1 30:31 50:51 85:86 101:102
.PHONY: report-test-four-state
report-test-four-state:
	@mkdir -p $(REPORT_FOUR_STATE_FOLDER)
	@failed=0; for pattern in $(REPORT_PATTERNS); do stall=$${pattern%%:*}; seed=$${pattern##*:}; \
	  log=$(REPORT_FOUR_STATE_FOLDER)/stall$$stall.log; \
	  $(POPPY) sim --timescale 1ns/1ps --top report_tx_tb --threads $(SIMULATION_THREADS) $(REPORT_RTL) \
	    tests/report_tx/report_tx_tb.sv +stall=$$stall +seed=$$seed > $$log 2>&1; \
	  verdict=$$(grep -E "^REPORT_TX (PASS|FAIL)" $$log | tail -n 1); \
	  echo "report_tx four states, stall $$stall: $${verdict:-no verdict}"; \
	  case "$$verdict" in "REPORT_TX PASS") ;; *) failed=1 ;; esac; \
	  done; exit $$failed
