# VERSIONS
# Each stage's stamp holds its tool's version, so a new tool reruns the stage.
SYNTH_VERSION = $(shell gatesyn --version 2>&1)
LAYOUT_VERSION = $(shell laypnr --version 2>&1)
EQUIV_VERSION = $(shell eqcheck --version 2>&1)

# SYNTHESIS
# The constraints source signoff's helper for the port budgets, which the SDC reader confines
# to the folders that it is given. $(1) is the folder of the results and $(2) the script.
SYNTH_SESSION = env DESIGN_NAME=$(DESIGN) BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
    THREADS=$(THREADS) LIB_FILES="$(LIB_FILES)" LEF_FILES="$(LEF_FILES)" \
    RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
    SDC_FILE=$(FUNC_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
    gatesyn $(2)
SYNTH_RUN = $(call SYNTH_SESSION,$(BUILD),tools/synth.tcl)

# SYNTHESIS BY UNIT
# The flow's synthesis with the six units kept apart, for a count of cells and flops in each.
# It writes into a folder of its own, so the flow's netlist is left alone.
SYNTH_UNITS_DIR = $(BUILD)/synth_units
.PHONY: synth-units
synth-units:
	@rm -rf $(SYNTH_UNITS_DIR) && mkdir -p $(SYNTH_UNITS_DIR) $(LOGS)
	$(call SYNTH_SESSION,$(SYNTH_UNITS_DIR),tools/synth_units.tcl) 2>&1 | tee $(LOGS)/synth_units.log
	@test -s $(SYNTH_UNITS_DIR)/synth_units.txt || { echo "synth-units: no report was written"; exit 1; }
	@cat $(SYNTH_UNITS_DIR)/synth_units.txt

# LAYOUT
# One session per stage: $(1) is the stage, $(2) its script, $(3) the database that it starts
# from and $(4) the database that it writes, without the suffix.
LAYOUT_RUN = env DESIGN_NAME=$(DESIGN) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
    THREADS=$(THREADS) VT_FLAVOURS="$(VT_FLAVOURS)" SYNTH_NETLIST=$(BUILD)/synth.v \
    FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
    STAGE=$(1) INPUT_DB=$(3) OUTPUT_DB=$(4).odb OUTPUT_DEF=$(4).def \
    laypnr -threads $(THREADS) -no_splash -exit $(2)

# The audit of a placed database in one mode: $(1) the mode, $(2) its constraints, $(3) the
# database, $(4) the figures, $(5) where the placed netlist goes (empty for none).
AUDIT_RUN = env LIB_FILES="$(LAYOUT_LIB_FILES)" INPUT_DB=$(3) MODE=$(1) SDC_FILE=$(2) \
    AUDIT_REPORT=$(4) NETLIST_OUT=$(5) \
    laypnr -threads $(THREADS) -no_splash -exit scripts/layout_audit.tcl

# A script on a database, for test cases: $(1) the script, $(2) its database, $(3) the result.
LAYOUT_SCRIPT = env INPUT_DB=$(2) OUTPUT_DB=$(3) laypnr -threads $(THREADS) -no_splash -exit $(1)

# Messages that the flow's log check counts, by kind.
LOG_PATTERNS = tools/log_patterns.txt

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. With two clocks the control rule is off, which leaves
# glitches and crossings to the sign-off crossing check. Scan is held off and its outputs are
# left out of both sides.
.PHONY: eqcheck
eqcheck: equivalence

EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_HINTS = $(BUILD)/synth_stages
EQUIV_BUDGET_S = 900

EQUIV_RUN = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in \
    && gatesyn ref --top $(DESIGN) $(foreach lib,$(LAYOUT_LIB_FILES),--lib $(lib)) $(addprefix -I,$(RTL_INCLUDES)) \
        --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
    && $(PYTHON) scripts/remove_port.py --port scan_out $(1) $(EQUIV_DIR)/in/net.v \
    && cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages \
    && { echo "input_paths:"; \
         echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
         echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
         echo "verilog_design1_top: '$(DESIGN)'"; \
         echo "verilog_design2_top: '$(DESIGN)'"; \
         echo "liberty_files: [$(call quoted_list,$(LAYOUT_LIB_FILES))]"; \
         echo "mode: replace"; \
         echo "golden_x: free"; \
         echo "coarse_cells: true"; \
         echo "clock: [$(call quoted_list,$(CLOCK_PORTS))]"; \
         echo "control_rule: off"; \
         echo "constants: {scan_en: 0}"; \
         echo "hints: ['in/stages']"; \
         echo "threads: $(THREADS)"; \
         echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
         echo "report_json: report.json"; \
         echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml \
    && cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

# Two netlists with the same registers, compared register by register: $(1) the golden, $(2) the
# candidate. The search lists every compare point that differs, rather than stopping at the first.
EQUIV_POINTS_RUN = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in \
    && $(PYTHON) scripts/remove_port.py --port scan_out $(1) $(EQUIV_DIR)/in/golden.v \
    && $(PYTHON) scripts/remove_port.py --port scan_out $(2) $(EQUIV_DIR)/in/net.v \
    && { echo "input_paths:"; \
         echo "  - ['in/golden.v']"; \
         echo "  - ['in/net.v']"; \
         echo "verilog_design1_top: '$(DESIGN)'"; \
         echo "verilog_design2_top: '$(DESIGN)'"; \
         echo "liberty_files: [$(call quoted_list,$(LAYOUT_LIB_FILES))]"; \
         echo "registers: paired"; \
         echo "search: points"; \
         echo "clock: [$(call quoted_list,$(CLOCK_PORTS))]"; \
         echo "control_rule: off"; \
         echo "constants: {scan_en: 0}"; \
         echo "threads: $(THREADS)"; \
         echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
         echo "report_json: report.json"; \
         echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml \
    && cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

comma := ,
quoted_list = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

# HAND-OFF VIEWS
# The GDS of a DEF: $(1) the DEF, $(2) the GDS. KLayout puts the platform's cell layouts under
# it. The register-file macro has no layout, so its cell keeps the LEF's pin shapes.
GDS_MERGE_RUN = env DESIGN_NAME=$(DESIGN) DEF_FILE=$(1) GDS_OUT=$(2) \
    LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef" \
    GDS_FILES="$(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
    TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt EMPTY_CELLS='fakeregfile_64x64' \
    klayout -zz -r flow/merge_gds.py

# The timing model of the final database at one corner: $(1) the corner, $(2) the database,
# $(3) the folder of the views.
TIMING_VIEW_RUN = env DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
    FUNC_SDC=$(FUNC_SDC) CORNER=$(1) INPUT_DB=$(2) VIEWS_DIR=$(3) \
    laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl

# The routed block or its timing model in a wrapper, timed at one corner from the constraints
# that the model was written from: $(1) block or model, $(2) the corner, $(3) the libraries,
# $(4) the netlist, $(5) its top, $(6) the SPEF (empty for the model), $(7) the figures.
MODEL_TIMING_RUN = env VIEW=$(strip $(1)) CORNER=$(strip $(2)) LIB_FILES="$(strip $(3))" NETLIST=$(strip $(4)) \
    TOP=$(strip $(5)) SPEF_FILE=$(strip $(6)) SDC_FILE=$(VIEWS)/$(DESIGN)_$(strip $(2))_model.sdc FIGURES=$(strip $(7)) \
    LEF_FILES="$(HANDOFF_LEF_FILES)" \
    laypnr -threads $(THREADS) -no_splash -exit scripts/model_timing.tcl

# The hand-off netlist and SPEF timed in one mode at one corner: $(1) the mode, $(2) the corner,
# $(3) the libraries, $(4) the constraints, $(5) the figures, $(6) where the stand-alone
# constraints go (empty to write none).
SDC_TIMING_RUN = env DESIGN_NAME=$(DESIGN) MODE=$(strip $(1)) CORNER=$(strip $(2)) LIB_FILES="$(strip $(3))" \
    LEF_FILES="$(HANDOFF_LEF_FILES)" NETLIST=$(VIEWS)/final.v SPEF_FILE=$(VIEWS)/$(DESIGN)_$(strip $(2)).spef \
    SDC_FILE=$(strip $(4)) FIGURES=$(strip $(5)) HANDOFF_SDC=$(strip $(6)) \
    laypnr -threads $(THREADS) -no_splash -exit scripts/sdc_timing.tcl

# Messages that a stand-alone SDC must not raise when it is read, by kind.
SDC_PATTERNS = tools/sdc_patterns.txt

# The manufacturability report: $(1) the routed database, $(2) the report.
MANUFACTURABILITY_RUN = env INPUT_DB=$(1) REPORT=$(2) CLOCK_PORTS="$(CLOCK_PORTS)" \
    PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(THREADS) -no_splash -exit scripts/manufacturability.tcl

# A picture of a DEF: $(1) the script, $(2) the DEF, $(3) the picture.
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_FILE=$(3) BUILD_DIR=$(BUILD) \
    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit $(1)

# Procedures of the layout scripts that need the router's own commands.
export LAYOUT_HOOKS := tools/layout_hooks.tcl
