SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

DESIGN := tonsberg_sch
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
THREADS := 4
PYTHON := python3
STAMP := $(PYTHON) scripts/stamp.py
CONFIG := signoff/$(DESIGN).toml

# SOURCES
# design.json lists the RTL in reading order.
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py files)
RTL_INCLUDES := $(shell $(PYTHON) scripts/design_files.py inc)
CLOCK_PORTS := clk ring_clk
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC)
SDC_HELPER_DIR := /opt/signoff

# KIT
# LVT is the base flavour. SLVT joins only by VT_FLAVOURS="LVT SLVT", and the cell report
# then holds it to a quarter of the instances.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS := LVT
lef_tag = $(patsubst %VT,%,$(1))
LIB_FILES := $(foreach vt,$(VT_FLAVOURS),\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Layout may add SLVT cells in repair, so the checks of placed netlists read both flavours.
LAYOUT_LIB_FILES := $(foreach vt,LVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call lef_tag,$(vt))_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# LAYOUT STAGES
# Each stage is one script in FLOW_DIR that starts from the database of the stage before it
# and writes BUILD/NAME.odb and BUILD/NAME.def, NAME being the stage's database below.
FLOW_DIR := flow
FLOORPLAN_STAGES := floorplan pdn
PLACE_STAGES := scan_swap place scan_stitch detail_place
LAYOUT_STAGES := $(FLOORPLAN_STAGES) $(PLACE_STAGES)
database_floorplan := 1_floorplan
database_pdn := 2_pdn
database_scan_swap := 3_scan_swap
database_place := 4_place
database_scan_stitch := 5_scan_stitch
database_detail_place := 6_placed
PLACED := $(BUILD)/$(database_$(lastword $(LAYOUT_STAGES)))

# ROUTING STAGES
# Outside CI: the clock tree, routing and the last repairs on the routed database, then the
# final database and the hand-off views.
ROUTE_STAGES := cts route eco
database_cts := 7_cts
database_route := 8_route
database_eco := 9_eco
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
FINISH_SCRIPTS := finish views picture_routed window_eco

# RELEASES
# Release 1.1 is a functional ECO on the routed layout of release 1.0 (commit 9335633). The
# base layout is the flow's own, built from the RTL as released: release/1.0/ holds the RTL
# files that have changed since, and the base build takes them in place of the current ones,
# with the thread count of the released run. The ECO stage has its thread count pinned too,
# since the router's results follow it. LAYOUT_SOURCE=flow builds the final database from the
# current RTL by the whole flow instead.
LAYOUT_SOURCE := eco
BASE_BUILD := build/base
BASE_THREADS := 6
ECO_THREADS := 7
BASE_RTL_FILES = $(foreach file,$(RTL_FILES),$(or $(wildcard release/1.0/$(notdir $(file))),$(file)))
ifeq ($(LAYOUT_SOURCE),eco)
ROUTED := $(BUILD)/10_window_eco
ROUTED_TARGET := window-eco
FINAL_CHAINS := $(BASE_BUILD)/scan_chains.txt
else
ROUTED := $(BUILD)/$(database_$(lastword $(ROUTE_STAGES)))
ROUTED_TARGET := route
FINAL_CHAINS := $(BUILD)/scan_chains.txt
endif
FLOW_SHARED = $(filter-out $(addprefix $(FLOW_DIR)/,$(addsuffix .tcl,$(LAYOUT_STAGES) $(ROUTE_STAGES) $(FINISH_SCRIPTS) picture)),$(wildcard $(FLOW_DIR)/*.tcl))

include tools/tools.mk
-include tools/checks.mk

.PHONY: $(addprefix stage-,$(LAYOUT_STAGES)) synth floorplan place flow-check equivalence early bench ci signoff negative floorplan-check clean

# SYNTHESIS
synth:
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL"; exit 1; }
	@mkdir -p $(LOGS)
	@if $(STAMP) check $(BUILD)/synth.stamp --in $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	        --text "$(SYNTH_VERSION) $(VT_FLAVOURS)" --out $(BUILD)/synth.v; then \
	    echo "synth: inputs unchanged"; \
	else \
	    $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log; \
	    $(STAMP) write $(BUILD)/synth.stamp --in $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	        --text "$(SYNTH_VERSION) $(VT_FLAVOURS)" --out $(BUILD)/synth.v; \
	fi
	$(PYTHON) scripts/cell_count.py $(BUILD)/synth.v --report $(BUILD)/synth_cells.txt

# LAYOUT
# stage-STAGE runs one layout stage after the one before it.
previous := synth
$(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES),$(eval before_$(stage) := $(previous))$(eval previous := $(stage)))
stage_prerequisite = $(if $(filter synth,$(before_$(1))),synth,stage-$(before_$(1)))
stage_start = $(if $(filter synth,$(before_$(1))),$(BUILD)/synth.v,$(BUILD)/$(database_$(before_$(1))).odb)
stage_inputs = $(FLOW_DIR)/$(1).tcl $(FLOW_SHARED) $(SDC_FILES) tools/tools.mk $(call stage_start,$(1))
stage_outputs = $(BUILD)/$(database_$(1)).odb $(BUILD)/$(database_$(1)).def

.SECONDEXPANSION:
$(addprefix stage-,$(LAYOUT_STAGES) $(ROUTE_STAGES)): stage-%: $$(call stage_prerequisite,$$*)
	@test -f $(FLOW_DIR)/$*.tcl || { echo "stage $*: $(FLOW_DIR)/$*.tcl does not exist"; exit 1; }
	@if $(STAMP) check $(BUILD)/$*.stamp --in $(call stage_inputs,$*) --text "$(LAYOUT_VERSION)" \
	        --out $(call stage_outputs,$*); then \
	    echo "$*: inputs unchanged"; \
	else \
	    rm -f $(call stage_outputs,$*); \
	    $(call LAYOUT_RUN,$*,$(FLOW_DIR)/$*.tcl,$(if $(filter synth,$(before_$*)),,$(call stage_start,$*)),$(BUILD)/$(database_$*)) \
	        2>&1 | tee $(LOGS)/$*.log; \
	    for file in $(call stage_outputs,$*); do \
	        test -f $$file || { echo "stage $*: $$file was not written"; exit 1; }; \
	    done; \
	    $(STAMP) write $(BUILD)/$*.stamp --in $(call stage_inputs,$*) --text "$(LAYOUT_VERSION)" \
	        --out $(call stage_outputs,$*); \
	fi

floorplan: stage-$(lastword $(FLOORPLAN_STAGES))

# The placed netlist and the audit of both modes come from the last placement stage.
AUDIT_INPUTS = $(PLACED).odb $(SDC_FILES) scripts/layout_audit.tcl tools/tools.mk
place: stage-$(lastword $(PLACE_STAGES))
	@if $(STAMP) check $(BUILD)/audit.stamp --in $(AUDIT_INPUTS) --text "$(LAYOUT_VERSION)" \
	        --out $(BUILD)/placed.v $(BUILD)/audit_func.txt $(BUILD)/audit_shift.txt; then \
	    echo "audit: inputs unchanged"; \
	else \
	    rm -f $(BUILD)/placed.v $(BUILD)/audit_*.txt; \
	    $(call AUDIT_RUN,func,$(FUNC_SDC),$(PLACED).odb,$(BUILD)/audit_func.txt,$(BUILD)/placed.v) \
	        2>&1 | tee $(LOGS)/audit_func.log; \
	    $(call AUDIT_RUN,shift,$(SHIFT_SDC),$(PLACED).odb,$(BUILD)/audit_shift.txt,) \
	        2>&1 | tee $(LOGS)/audit_shift.log; \
	    $(STAMP) write $(BUILD)/audit.stamp --in $(AUDIT_INPUTS) --text "$(LAYOUT_VERSION)" \
	        --out $(BUILD)/placed.v $(BUILD)/audit_func.txt $(BUILD)/audit_shift.txt; \
	fi

# CHECKS
flow-check: place
	$(PYTHON) scripts/cell_count.py $(BUILD)/placed.v --report $(BUILD)/placed_cells.txt
	$(PYTHON) scripts/check_flow.py --patterns $(LOG_PATTERNS) \
	    --audit $(BUILD)/audit_func.txt $(BUILD)/audit_shift.txt \
	    --logs $(LOGS)/synth.log $(foreach stage,$(LAYOUT_STAGES),$(LOGS)/$(stage).log) $(LOGS)/audit_func.log $(LOGS)/audit_shift.log

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(PLACED).def \
	    --settings $(FLOW_DIR)/settings.tcl --netlist $(BUILD)/synth.v --platform $(PLATFORM_DIR)

EQUIV_INPUTS = $(RTL_FILES) $(BUILD)/placed.v $(BUILD)/synth.v scripts/remove_port.py tools/tools.mk
equivalence: place
	@if $(STAMP) check $(BUILD)/equivalence.stamp --in $(EQUIV_INPUTS) --text "$(EQUIV_VERSION) $(SYNTH_VERSION)" \
	        --out $(EQUIV_DIR)/report.json; then \
	    echo "equivalence: inputs unchanged, the last proof stands"; \
	else \
	    rm -f $(BUILD)/equivalence.stamp; \
	    ( $(call EQUIV_RUN,$(BUILD)/placed.v) ) 2>&1 | tee $(LOGS)/equivalence.log; \
	    $(STAMP) write $(BUILD)/equivalence.stamp --in $(EQUIV_INPUTS) --text "$(EQUIV_VERSION) $(SYNTH_VERSION)" \
	        --out $(EQUIV_DIR)/report.json; \
	fi

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED).def

# The bench checks that CI runs.
# Mutants and coverage simulate the bench many times, and CI runs alone on the machine, so
# this step takes more jobs than the layout stages.
BENCH_CHECKS := lock,design,bench,coverage,mutants
BENCH_JOBS := 12
bench:
	signoff run $(CONFIG) -j $(BENCH_JOBS) --only $(BENCH_CHECKS)

# NEGATIVE CASES
# Each own check must fail on its bad input, for the reason that it gives.
NEGATIVE := $(BUILD)/negative
EXPECT := $(PYTHON) scripts/expect_failure.py
CHECK_FLOW := $(PYTHON) scripts/check_flow.py --patterns $(LOG_PATTERNS)
negative: place
	@rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)
	@$(call LAYOUT_SCRIPT,tests/cases/break_layout.tcl,$(PLACED).odb,$(NEGATIVE)/broken.odb) > $(NEGATIVE)/break.log 2>&1
	@$(call AUDIT_RUN,func,tests/cases/func_unmatched.sdc,$(NEGATIVE)/broken.odb,$(NEGATIVE)/audit_func.txt,) \
	    > $(NEGATIVE)/audit_func.log 2>&1 || true
	@missed=0; \
	$(EXPECT) --expect "SLVT share" -- $(PYTHON) scripts/cell_count.py tests/cases/netlist_slvt_heavy.v || missed=1; \
	$(EXPECT) --expect "no scan twin" -- $(PYTHON) scripts/cell_count.py tests/cases/netlist_unscannable.v || missed=1; \
	$(EXPECT) --expect "unconstrained_endpoints 12" --expect "illegal_macros 1" \
	    -- $(CHECK_FLOW) --audit tests/cases/flow_bad/audit_counts.txt --logs tests/cases/flow_bad/clean.log || missed=1; \
	$(EXPECT) --expect "no figure for illegal_macros" --expect "no figure for unconnected_supplies" \
	    -- $(CHECK_FLOW) --audit tests/cases/flow_bad/audit_truncated.txt --logs tests/cases/flow_bad/clean.log || missed=1; \
	$(EXPECT) --expect "audit did not run" \
	    -- $(CHECK_FLOW) --audit $(NEGATIVE)/absent.txt --logs tests/cases/flow_bad/clean.log || missed=1; \
	$(EXPECT) --expect "unmatched_name: .WARNING STA" --expect "unmatched_name: Warning: .SDC-002" \
	    -- $(CHECK_FLOW) --audit tests/cases/flow_bad/audit_clean.txt \
	    --logs tools/log_excerpts/unmatched_port.log tools/log_excerpts/unmatched_port_synthesis.log || missed=1; \
	$(EXPECT) --expect "unmatched_names [1-9]" --expect "unconstrained_endpoints [1-9]" \
	    --expect "illegal_macros [1-9]" --expect "unconnected_supplies [1-9]" \
	    -- $(CHECK_FLOW) --audit $(NEGATIVE)/audit_func.txt --logs $(NEGATIVE)/audit_func.log || missed=1; \
	BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/check_floorplan_cases.sh || missed=1; \
	$(EXPECT) --expect "u_lc.group_bound.* differs outside the changed logic" \
	    -- $(ECO_PROOF) --equal tests/cases/eco/equal.json --differs tests/cases/eco/base_rtl.json \
	    --points tests/cases/eco/points_outside.json --changed $(ECO_CHANGED) \
	    --report $(NEGATIVE)/eco_proof_outside.txt || missed=1; \
	$(EXPECT) --expect "current RTL: the proof ended INCONCLUSIVE" --expect "released RTL: the proof ended EQUIVALENT" \
	    --expect "netlists: no list of differing points" \
	    -- $(ECO_PROOF) --equal tests/cases/eco/undecided.json --differs tests/cases/eco/equal.json \
	    --points tests/cases/eco/undecided.json --changed $(ECO_CHANGED) \
	    --report $(NEGATIVE)/eco_proof_undecided.txt || missed=1; \
	exit $$missed

# CI
# The step loops call make by a name of their own, so that make -n only prints them.
SUBMAKE := make
CI_STEPS := bench synth floorplan place flow-check equivalence early floorplan-check scan-shift xcheck negative checks-negative
ci:
	@passed=0; failed=0; summary=""; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(SUBMAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	    else result=FAILED; failed=$$((failed + 1)); fi; \
	    summary="$$summary$$(printf '%-16s %-7s %5d s' $$step $$result $$(( $$(date +%s) - start )))\n"; \
	done; \
	printf "\n$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ROUTING AND HAND-OFF
.PHONY: $(addprefix stage-,$(ROUTE_STAGES)) route finish views manufacturability manufacturability-negative picture-routed picture-placed picture-eco
route: stage-$(lastword $(ROUTE_STAGES))

# FUNCTIONAL ECO
# The base layout is built to its routed database, and the synthesized netlist of the current
# RTL is given the base layout's scan chains. The ECO stage then changes the routed base to
# that netlist, keeping every cell and wire that still serves.
.PHONY: base window-eco
base:
	$(SUBMAKE) --no-print-directory finish BUILD=$(BASE_BUILD) LAYOUT_SOURCE=flow THREADS=$(BASE_THREADS) \
	    "RTL_FILES=$(BASE_RTL_FILES)"

ECO_NETLIST = $(BUILD)/eco_netlist.v
ECO_INPUTS = $(BASE_BUILD)/9_eco.odb $(BASE_BUILD)/scan_chains.txt $(BASE_BUILD)/final.v $(BUILD)/synth.v \
    $(FLOW_DIR)/window_eco.tcl $(FLOW_SHARED) $(SDC_FILES) scripts/scan_netlist.py tools/tools.mk $(LAYOUT_HOOKS)
ECO_OUTPUTS = $(ROUTED).odb $(ROUTED).def $(BUILD)/window_eco_changes.txt
window-eco: THREADS = $(ECO_THREADS)
window-eco: base synth
	@if $(STAMP) check $(BUILD)/window_eco.stamp --in $(ECO_INPUTS) --text "$(LAYOUT_VERSION)" --out $(ECO_OUTPUTS); then \
	    echo "window-eco: inputs unchanged"; \
	else \
	    rm -f $(ECO_OUTPUTS); \
	    $(PYTHON) scripts/scan_netlist.py --netlist $(BUILD)/synth.v --chains $(BASE_BUILD)/scan_chains.txt \
	        --layout $(BASE_BUILD)/final.v -o $(ECO_NETLIST); \
	    ECO_NETLIST=$(ECO_NETLIST) BASE_DB=$(BASE_BUILD)/final.odb \
	        $(call LAYOUT_RUN,window_eco,$(FLOW_DIR)/window_eco.tcl,$(BASE_BUILD)/9_eco.odb,$(ROUTED)) \
	        2>&1 | tee $(LOGS)/window_eco.log; \
	    for file in $(ECO_OUTPUTS); do test -f $$file || { echo "window-eco: $$file was not written"; exit 1; }; done; \
	    $(STAMP) write $(BUILD)/window_eco.stamp --in $(ECO_INPUTS) --text "$(LAYOUT_VERSION)" --out $(ECO_OUTPUTS); \
	fi

FINISH_INPUTS = $(ROUTED).odb $(FLOW_DIR)/finish.tcl $(FLOW_SHARED) $(SDC_FILES) tools/tools.mk
FINISH_OUTPUTS = $(FINAL).odb $(FINAL).def $(FINAL).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).raw.lef
finish: $(ROUTED_TARGET)
	@if $(STAMP) check $(BUILD)/finish.stamp --in $(FINISH_INPUTS) --text "$(LAYOUT_VERSION)" --out $(FINISH_OUTPUTS); then \
	    echo "finish: inputs unchanged"; \
	else \
	    rm -f $(FINISH_OUTPUTS); \
	    $(call LAYOUT_RUN,finish,$(FLOW_DIR)/finish.tcl,$(ROUTED).odb,$(FINAL)) 2>&1 | tee $(LOGS)/finish.log; \
	    for file in $(FINISH_OUTPUTS); do test -f $$file || { echo "finish: $$file was not written"; exit 1; }; done; \
	    $(STAMP) write $(BUILD)/finish.stamp --in $(FINISH_INPUTS) --text "$(LAYOUT_VERSION)" --out $(FINISH_OUTPUTS); \
	fi

# The GDS, the abstract with the reserved M7 tracks open, and one timing model a corner, each
# corner in a session of its own.
VIEW_CORNERS := slow fast
views: finish
	@mkdir -p $(VIEWS)
	$(call GDS_MERGE_RUN,$(FINAL).def,$(FINAL).gds) 2>&1 | tee $(LOGS)/gds.log
	cp $(FINAL).gds $(FINAL).v $(VIEWS)/
	$(PYTHON) scripts/abstract_lef.py --lef $(VIEWS)/$(DESIGN).raw.lef --def $(FINAL).def \
	    --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) -o $(VIEWS)/$(DESIGN).lef
	@for corner in $(VIEW_CORNERS); do \
	    $(call TIMING_VIEW_RUN,$$corner,$(FINAL).odb,$(VIEWS)) 2>&1 | tee $(LOGS)/views_$$corner.log; \
	    test -f $(VIEWS)/$(DESIGN)_$$corner.lib || { echo "views: no timing model at $$corner"; exit 1; }; \
	done
	@ls -l $(VIEWS)

# HAND-OFF CHECKS
# Every view that chip integration takes is held to a check of its own: the abstract against
# the reserved M7 tracks and the pin edges, each timing model against the routed block at its
# corner, and the constraints of each mode. The committed constraints source the sign-off
# helper, so the check writes a stand-alone SDC and times it in a fresh session. Its port
# delays carry the clock arrival of one corner, so there is one file a mode and corner.
# HANDOFF_STAGE builds the views first. Left empty, as in
#   make handoff HANDOFF_STAGE=
# the views are taken as they are. Every step runs, and the target fails if any of them failed.
HANDOFF_STAGE ?= views
HANDOFF_DIR = $(VIEWS)/checks
VIEW_MODES := func shift
MODEL_CHECK_STEPS := $(addprefix model-check-,$(VIEW_CORNERS))
SDC_CHECK_STEPS := $(foreach mode,$(VIEW_MODES),$(addprefix sdc-check-$(mode)-,$(VIEW_CORNERS)))
HANDOFF_STEPS := abstract-check $(MODEL_CHECK_STEPS) $(SDC_CHECK_STEPS) handoff-negative
.PHONY: handoff $(HANDOFF_STEPS)
handoff: $(HANDOFF_STAGE)
	@failed=0; summary=""; \
	for step in $(HANDOFF_STEPS); do \
	    if $(SUBMAKE) --no-print-directory $$step HANDOFF_STAGE=; then result=passed; \
	    else result=FAILED; failed=$$((failed + 1)); fi; \
	    summary="$$summary$$(printf '%-24s %s' $$step $$result)\n"; \
	done; \
	printf "\n$$summary"; \
	test $$failed -eq 0

# The routed block is timed with the kit's Liberty of one corner, in every flavour that repair
# may have used, and the kit's LEF for the physical-only cells of the netlist.
VIEW_PROCESS_slow := SS
VIEW_PROCESS_fast := FF
view_lib_files = $(foreach vt,LVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(VIEW_PROCESS_$(1))_nldm_*.lib) \
    $(foreach group,INVBUF SIMPLE AO OA,\
        $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(VIEW_PROCESS_$(1))_nldm_*.lib.gz))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
HANDOFF_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Abstract: no PIN or OBS shape over a reserved M7 track, every signal pin on its edge and
# layer, supply pins on M9. It prints the reservation as a rule from the block's origin.
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py --def $(FINAL).def --settings $(FLOW_DIR)/settings.tcl \
    --platform $(PLATFORM_DIR)
abstract-check: $(HANDOFF_STAGE)
	@mkdir -p $(HANDOFF_DIR)
	$(ABSTRACT_CHECK) --lef $(VIEWS)/$(DESIGN).lef --report $(HANDOFF_DIR)/abstract.txt

# Timing model: the model in a wrapper against the routed block with its SPEF, at the slews and
# loads of the constraints that the model was written from. Setup and hold at a few bits of
# every bus of each interface, and the early and late delay from the clock at outputs, may
# differ by at most 5 ps and at most 3%.
MODEL_CHECK = $(PYTHON) scripts/model_check.py
MODEL_WRAPPER := model_wrapper
model_folder = $(HANDOFF_DIR)/model_$(1)
$(MODEL_CHECK_STEPS): model-check-%: $(HANDOFF_STAGE)
	@rm -rf $(call model_folder,$*) && mkdir -p $(call model_folder,$*)
	@$(MODEL_CHECK) wrapper --netlist $(VIEWS)/final.v --top $(DESIGN) --wrapper $(MODEL_WRAPPER) \
	    -o $(call model_folder,$*)/wrapper.v
	@$(call MODEL_TIMING_RUN,block,$*,$(call view_lib_files,$*),$(VIEWS)/final.v,$(DESIGN),\
	    $(VIEWS)/$(DESIGN)_$*.spef,$(call model_folder,$*)/block.txt) > $(call model_folder,$*)/block.log 2>&1 \
	    || echo "model-check-$*: the session of the block failed, see $(call model_folder,$*)/block.log"
	@$(call MODEL_TIMING_RUN,model,$*,$(VIEWS)/$(DESIGN)_$*.lib,$(call model_folder,$*)/wrapper.v,$(MODEL_WRAPPER),,\
	    $(call model_folder,$*)/model.txt) > $(call model_folder,$*)/model.log 2>&1 \
	    || echo "model-check-$*: the session of the model failed, see $(call model_folder,$*)/model.log"
	$(MODEL_CHECK) compare --name model-$* --flat $(call model_folder,$*)/block.txt \
	    --model $(call model_folder,$*)/model.txt --report $(call model_folder,$*)/report.txt

# Constraints: the committed SDC of the mode on the hand-off netlist and SPEF, which writes
# views/DESIGN_MODE_CORNER.sdc, then that file alone in a fresh session. Both must give the
# same worst setup and hold slack within 1 ps, and the same slack at every input. Outputs may be
# tighter, never looser, and no name may match nothing.
mode_sdc_func = $(FUNC_SDC)
mode_sdc_shift = $(SHIFT_SDC)
sdc_mode = $(word 1,$(subst -, ,$(1)))
sdc_corner = $(word 2,$(subst -, ,$(1)))
sdc_folder = $(HANDOFF_DIR)/sdc_$(subst -,_,$(1))
handoff_sdc = $(VIEWS)/$(DESIGN)_$(subst -,_,$(1)).sdc
SDC_CHECK = $(PYTHON) scripts/check_handoff_sdc.py --patterns $(SDC_PATTERNS)
$(SDC_CHECK_STEPS): sdc-check-%: $(HANDOFF_STAGE)
	@rm -rf $(call sdc_folder,$*) $(call handoff_sdc,$*) && mkdir -p $(call sdc_folder,$*)
	@$(call SDC_TIMING_RUN,$(call sdc_mode,$*),$(call sdc_corner,$*),$(call view_lib_files,$(call sdc_corner,$*)),\
	    $(mode_sdc_$(call sdc_mode,$*)),$(call sdc_folder,$*)/reference.txt,$(call handoff_sdc,$*)) \
	    > $(call sdc_folder,$*)/reference.log 2>&1 \
	    || echo "sdc-check-$*: the session with the committed SDC failed, see $(call sdc_folder,$*)/reference.log"
	@$(call SDC_TIMING_RUN,$(call sdc_mode,$*),$(call sdc_corner,$*),$(call view_lib_files,$(call sdc_corner,$*)),\
	    $(call handoff_sdc,$*),$(call sdc_folder,$*)/handoff.txt,) > $(call sdc_folder,$*)/handoff.log 2>&1 \
	    || echo "sdc-check-$*: the session with the stand-alone SDC failed, see $(call sdc_folder,$*)/handoff.log"
	$(SDC_CHECK) --name sdc-$* --reference $(call sdc_folder,$*)/reference.txt \
	    --handoff $(call sdc_folder,$*)/handoff.txt --log $(call sdc_folder,$*)/handoff.log \
	    --sdc $(call handoff_sdc,$*) --report $(call sdc_folder,$*)/report.txt

# Each check must fail on a bad copy of its input, for the reason that the case names: the
# abstract cases edit the LEF, the model cases the slow model, and the constraint cases the
# functional SDC at the slow corner, which this step writes for itself.
HANDOFF_NEGATIVE = $(HANDOFF_DIR)/negative
handoff-negative: $(HANDOFF_STAGE)
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)
	@$(MODEL_CHECK) wrapper --netlist $(VIEWS)/final.v --top $(DESIGN) --wrapper $(MODEL_WRAPPER) \
	    -o $(HANDOFF_NEGATIVE)/wrapper.v > $(HANDOFF_NEGATIVE)/wrapper.log 2>&1 || true
	@$(call MODEL_TIMING_RUN,block,slow,$(call view_lib_files,slow),$(VIEWS)/final.v,$(DESIGN),\
	    $(VIEWS)/$(DESIGN)_slow.spef,$(HANDOFF_NEGATIVE)/block.txt) > $(HANDOFF_NEGATIVE)/block.log 2>&1 || true
	@$(call SDC_TIMING_RUN,func,slow,$(call view_lib_files,slow),$(FUNC_SDC),$(HANDOFF_NEGATIVE)/reference.txt,\
	    $(HANDOFF_NEGATIVE)/func_slow.sdc) > $(HANDOFF_NEGATIVE)/reference.log 2>&1 || true
	@caught=0; missed=0; \
	for file in tests/cases/abstract/*.sed tests/cases/handoff/*.sed; do \
	    name=$$(basename $$file .sed); \
	    expect=$$(sed -n 's/^# expect: //p' $$file); \
	    case $$file in \
	        */abstract/*) good=$(VIEWS)/$(DESIGN).lef; bad=$(HANDOFF_NEGATIVE)/$$name.lef ;; \
	        */model_*) good=$(VIEWS)/$(DESIGN)_slow.lib; bad=$(HANDOFF_NEGATIVE)/$$name.lib ;; \
	        *) good=$(HANDOFF_NEGATIVE)/func_slow.sdc; bad=$(HANDOFF_NEGATIVE)/$$name.sdc ;; \
	    esac; \
	    sed -f $$file $$good > $$bad 2> $(HANDOFF_NEGATIVE)/$$name.sed.log || true; \
	    if [ ! -s $$bad ] || cmp -s $$good $$bad; then \
	        echo "MISSED: $$name changed nothing in $$good"; missed=$$((missed + 1)); continue; \
	    fi; \
	    case $$file in \
	        */abstract/*) \
	            $(EXPECT) --expect "$$expect" -- $(ABSTRACT_CHECK) --lef $$bad $(TALLY) ;; \
	        */model_*) \
	            $(call MODEL_TIMING_RUN,model,slow,$$bad,$(HANDOFF_NEGATIVE)/wrapper.v,$(MODEL_WRAPPER),,\
	                $(HANDOFF_NEGATIVE)/$$name.txt) > $(HANDOFF_NEGATIVE)/$$name.log 2>&1 || true; \
	            $(EXPECT) --expect "$$expect" -- $(MODEL_CHECK) compare --name model-$$name \
	                --flat $(HANDOFF_NEGATIVE)/block.txt --model $(HANDOFF_NEGATIVE)/$$name.txt $(TALLY) ;; \
	        *) \
	            $(call SDC_TIMING_RUN,func,slow,$(call view_lib_files,slow),$$bad,$(HANDOFF_NEGATIVE)/$$name.txt,) \
	                > $(HANDOFF_NEGATIVE)/$$name.log 2>&1 || true; \
	            $(EXPECT) --expect "$$expect" -- $(SDC_CHECK) --name sdc-$$name \
	                --reference $(HANDOFF_NEGATIVE)/reference.txt --handoff $(HANDOFF_NEGATIVE)/$$name.txt \
	                --log $(HANDOFF_NEGATIVE)/$$name.log --sdc $$bad $(TALLY) ;; \
	    esac; \
	done; \
	echo "handoff-negative: $$caught caught, $$missed missed"; \
	exit $$missed

# ECO PROOFS
# The final netlist is proved equal to the current RTL, set up as the flow's own proof, and the
# same proof against the RTL of release 1.0 must fail. That proof stops at its first witness,
# which shows where a difference is seen, not where it comes from. So the final netlist is also
# compared with the base netlist register by register, and every compare point that differs
# must be one that the changed logic reaches: the window's own registers, the replay queue that
# the eviction writes, the ring's eviction event and the dispatch stall that the queue drives.
# Each proof writes its report whether it passes or not, and the judge reads all three.
ECO_PROOF = $(PYTHON) scripts/eco_proof.py
ECO_PROOF_DIR = $(BUILD)/proof_final
ECO_CHANGED := u_iw.* u_ba.u_replay.* u_cr.evict_registered* u_lc.disp_ready*
.PHONY: eco-equivalence eco-proof eco-points
eco-proof:
	-( $(call EQUIV_RUN,$(FINAL).v) ) > $(EQUIV_DIR).log 2>&1
eco-points:
	-( $(call EQUIV_POINTS_RUN,$(BASE_BUILD)/final.v,$(FINAL).v) ) > $(EQUIV_DIR).log 2>&1
eco-equivalence: finish
	@mkdir -p $(BUILD)/checks
	@$(SUBMAKE) --no-print-directory eco-proof EQUIV_DIR=$(ECO_PROOF_DIR)
	@$(SUBMAKE) --no-print-directory eco-proof EQUIV_DIR=$(ECO_PROOF_DIR)_base \
	    "RTL_FILES=$(BASE_RTL_FILES)" EQUIV_HINTS=$(BASE_BUILD)/synth_stages
	@$(SUBMAKE) --no-print-directory eco-points EQUIV_DIR=$(ECO_PROOF_DIR)_points
	$(ECO_PROOF) --equal $(ECO_PROOF_DIR)/report.json --differs $(ECO_PROOF_DIR)_base/report.json \
	    --points $(ECO_PROOF_DIR)_points/report.json --changed $(ECO_CHANGED) --report $(BUILD)/checks/eco_proof.txt

# RELEASE VIEWS
# Chip integration only swaps the views of a release when its abstract and pins stay as they
# were. The base layout's abstract is written as the views write it, and the abstract, the pin
# table and the DEF's pin shapes must equal those of the final layout.
RELEASE_COMPARE_DIR = $(BUILD)/release_compare
.PHONY: release-compare
release-compare: views
	@mkdir -p $(RELEASE_COMPARE_DIR)
	$(PYTHON) scripts/abstract_lef.py --lef $(BASE_BUILD)/views/$(DESIGN).raw.lef --def $(BASE_BUILD)/final.def \
	    --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) -o $(RELEASE_COMPARE_DIR)/base.lef
	$(PYTHON) scripts/pin_table.py $(BASE_BUILD)/final.def > $(RELEASE_COMPARE_DIR)/base_pins.rst
	$(PYTHON) scripts/pin_table.py $(FINAL).def > $(RELEASE_COMPARE_DIR)/final_pins.rst
	sed -n '/^PINS /,/^END PINS/p' $(BASE_BUILD)/final.def > $(RELEASE_COMPARE_DIR)/base_pins.def
	sed -n '/^PINS /,/^END PINS/p' $(FINAL).def > $(RELEASE_COMPARE_DIR)/final_pins.def
	test -s $(RELEASE_COMPARE_DIR)/base_pins.def
	diff $(RELEASE_COMPARE_DIR)/base.lef $(VIEWS)/$(DESIGN).lef
	diff $(RELEASE_COMPARE_DIR)/base_pins.rst $(RELEASE_COMPARE_DIR)/final_pins.rst
	diff $(RELEASE_COMPARE_DIR)/base_pins.def $(RELEASE_COMPARE_DIR)/final_pins.def
	@echo "release-compare: the abstract and the pin table are those of the base layout"
	@sed '0,/^  PIN /s/^  PIN /  PIN moved_/' $(VIEWS)/$(DESIGN).lef > $(RELEASE_COMPARE_DIR)/renamed.lef
	@if diff -q $(RELEASE_COMPARE_DIR)/base.lef $(RELEASE_COMPARE_DIR)/renamed.lef > /dev/null; then \
	    echo "release-compare: MISSED, an abstract with a renamed pin compares equal"; exit 1; \
	else echo "release-compare: caught an abstract with a renamed pin"; fi

# MANUFACTURABILITY
# One report from the routed database: the reserved M7 tracks, the padding and the clock trunks.
manufacturability: finish
	$(call MANUFACTURABILITY_RUN,$(FINAL).odb,$(BUILD)/manufacturability.txt) 2>&1 | tee $(LOGS)/manufacturability.log

# The check must fail on a copy of the routed database that breaks each rule once.
manufacturability-negative: finish
	@mkdir -p $(NEGATIVE)
	$(call LAYOUT_SCRIPT,tests/cases/break_manufacturability.tcl,$(FINAL).odb,$(NEGATIVE)/unmanufacturable.odb) \
	    > $(NEGATIVE)/break_manufacturability.log 2>&1
	$(EXPECT) --expect "reserved_track_wires [1-9]" --expect "unpadded_cells [1-9]" --expect "low_trunk_segments [1-9]" \
	    -- bash -c '$(call MANUFACTURABILITY_RUN,$(NEGATIVE)/unmanufacturable.odb,$(NEGATIVE)/manufacturability.txt)'

picture-routed: finish
	$(call PICTURE_RUN,$(FLOW_DIR)/picture_routed.tcl,$(FINAL).def,$(BUILD)/layout_routed.png)

# Where the ECO changed the layout: each added, resized or moved cell as a dot.
picture-eco: finish
	$(PYTHON) scripts/eco_picture.py --def $(FINAL).def --changes $(BUILD)/window_eco_changes.txt \
	    -o $(BUILD)/layout_eco.png

# The floorplan as placed: macros, pin groups by edge and the crossbar band.
picture-placed: place
	$(call PICTURE_RUN,$(FLOW_DIR)/picture.tcl,$(PLACED).def,$(BUILD)/layout_placed.png)

# SIGN-OFF
# The whole flow to GDS, the sign-off command, then the project's own checks on the final
# database. Every step runs, and the target fails if any of them failed.
SIGNOFF_CHECKS := manufacturability manufacturability-negative scan-shift xcheck own-checks handoff
FINAL_CHECK_VARS = CHECK_STAGE= HANDOFF_STAGE= CHECK_DB=$(FINAL).odb CHECK_NETLIST=$(FINAL).v CHECK_CHAINS=$(FINAL_CHAINS) \
    CHECK_SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef CHECK_SPEF_FAST=$(VIEWS)/$(DESIGN)_fast.spef
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run.
signoff: views picture-routed
	@failed=0; summary=""; \
	if signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); then result=passed; else result=FAILED; failed=$$((failed + 1)); fi; \
	summary="$$summary$$(printf '%-28s %s' signoff $$result)\n"; \
	for step in $(SIGNOFF_CHECKS); do \
	    if $(SUBMAKE) --no-print-directory $$step $(FINAL_CHECK_VARS); then result=passed; \
	    else result=FAILED; failed=$$((failed + 1)); fi; \
	    summary="$$summary$$(printf '%-28s %s' $$step $$result)\n"; \
	done; \
	printf "\n$$summary"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
