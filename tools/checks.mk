# OWN CHECKS
# The checks read the placed design unless the make call names others, as in
#   make own-checks CHECK_STAGE= CHECK_DB=build/tonsberg_sch/final.odb CHECK_NETLIST=build/tonsberg_sch/final.v
# CHECK_STAGE is the target that builds the inputs. Left empty, the inputs are taken as they are.
.PHONY: scan-shift xcheck own-checks checks-negative

CHECK_STAGE ?= place
CHECK_NETLIST ?= $(BUILD)/placed.v
CHECK_DB ?= $(PLACED).odb
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_DIR ?= build/checks
CHECK_REPORTS ?= $(BUILD)/checks
CHECK_JUDGE = $(PYTHON) scripts/own_checks.py
$(if $(strip $(CHECK_DIR)),,$(error CHECK_DIR must name a folder))

# CELL MODELS
# Behavioural models of the kit's cells, written from the Liberty files that the layout reads.
MODEL_DIR := build/checks/models
MODEL_LIB_FILES := $(filter-out %/fakeregfile_64x64.lib,$(LAYOUT_LIB_FILES))
CELL_LEF_FILES := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_MODELS := $(MODEL_DIR)/asap7_cells.v
MACRO_MODELS := tb/macros/fakeregfile_64x64.sv

$(CELL_MODELS): scripts/liberty_models.py $(MODEL_LIB_FILES) $(CELL_LEF_FILES)
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py --liberty $(MODEL_LIB_FILES) --lef $(CELL_LEF_FILES) -o $@

# SIMULATOR
# poppy runs in four states, so every register starts unknown. $(1) is the bench, $(2) the
# files and plusargs, $(3) the log.
SIM_RUN = poppy sim --top $(1) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) $(2) > $(3) 2>&1

# LAYOUT SESSION
# One session for each corner: $(1) the corner, $(2) its libraries, $(3) its SPEF (empty to
# extract from the routed wires), $(4) the figures.
FAST_LIB_FILES := $(foreach vt,LVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_*.lib) \
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
CHECK_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEF_FILES) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CHECK_SESSION = env CORNER=$(1) LIB_FILES="$(2)" SPEF_FILE="$(3)" FIGURES=$(4) INPUT_DB=$(CHECK_DB) \
    LEF_FILES="$(CHECK_LEF_FILES)" SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
    laypnr -threads $(THREADS) -no_splash -exit scripts/own_checks.tcl

# SCAN SHIFT
# Every chain of the stitched netlist shifts a pattern from scan_in to scan_out in shift mode.
SCAN_DIR = $(CHECK_DIR)/scan
scan-shift: $(CHECK_STAGE) $(CELL_MODELS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR) $(CHECK_REPORTS)
	@list=0; sim=1; \
	$(PYTHON) scripts/scan_chain_list.py $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) -o $(SCAN_DIR)/chains.list \
	    > $(SCAN_DIR)/list.log 2>&1 || list=$$?; \
	if [ $$list -eq 0 ]; then \
	    sim=0; \
	    $(call SIM_RUN,scan_shift_tb,tb/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) \
	        +chains=$(SCAN_DIR)/chains.list,$(SCAN_DIR)/sim.log) || sim=$$?; \
	fi; \
	$(CHECK_JUDGE) simulation --name scan-shift --report $(CHECK_REPORTS)/scan_shift.txt \
	    --run "chain list" $$list $(SCAN_DIR)/list.log "all scan flops" \
	    --run "shift $(CHECK_NETLIST)" $$sim $(SCAN_DIR)/sim.log "SCAN SHIFT PASS" \
	    --keep "^(CHAIN|MISMATCH|[0-9]+ chains)" --detail "every chain of $(CHECK_NETLIST) shifts at its length" \
	    --detail-from "^[0-9]+ chains, [0-9]+ flops"

# FOUR-STATE CHECK
# Power-up from unknown registers, both resets, idle and a little traffic, on the RTL and on
# the netlist.
XCHECK_DIR = $(CHECK_DIR)/xcheck
xcheck: $(CHECK_STAGE) $(CELL_MODELS)
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR) $(CHECK_REPORTS)
	@rtl=0; netlist=0; \
	$(call SIM_RUN,xcheck_tb,$(addprefix -I,$(RTL_INCLUDES)) tb/xcheck_tb.sv $(CELL_MODELS) $(MACRO_MODELS) \
	    $(RTL_FILES),$(XCHECK_DIR)/rtl.log) || rtl=$$?; \
	$(call SIM_RUN,xcheck_tb,tb/xcheck_tb.sv $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST),$(XCHECK_DIR)/netlist.log) \
	    || netlist=$$?; \
	$(CHECK_JUDGE) simulation --name xcheck --report $(CHECK_REPORTS)/xcheck.txt \
	    --run "rtl" $$rtl $(XCHECK_DIR)/rtl.log "XCHECK PASS" \
	    --run "netlist $(CHECK_NETLIST)" $$netlist $(XCHECK_DIR)/netlist.log "XCHECK PASS" \
	    --keep "^XCHECK" --detail "no control output unknown after reset, on the RTL and $(CHECK_NETLIST)" \
	    --detail-from "[0-9]+ micro-ops accepted.*"

# LAYOUT FIGURES
OWN_DIR = $(CHECK_DIR)/own
own-checks: $(CHECK_STAGE)
	@rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR) $(CHECK_REPORTS)
	@$(call CHECK_SESSION,slow,$(LAYOUT_LIB_FILES),$(CHECK_SPEF_SLOW),$(OWN_DIR)/slow.txt) > $(OWN_DIR)/slow.log 2>&1 \
	    || echo "own checks: the slow session failed, see $(OWN_DIR)/slow.log"
	@$(call CHECK_SESSION,fast,$(FAST_LIB_FILES),$(CHECK_SPEF_FAST),$(OWN_DIR)/fast.txt) > $(OWN_DIR)/fast.log 2>&1 \
	    || echo "own checks: the fast session failed, see $(OWN_DIR)/fast.log"
	@failed=0; \
	$(CHECK_JUDGE) slvt --netlist $(CHECK_NETLIST) --figures $(OWN_DIR)/slow.txt \
	    --report $(CHECK_REPORTS)/slvt_share.txt || failed=1; \
	$(CHECK_JUDGE) utilization --figures $(OWN_DIR)/slow.txt --report $(CHECK_REPORTS)/utilization.txt || failed=1; \
	$(CHECK_JUDGE) skew --figures $(OWN_DIR)/slow.txt $(OWN_DIR)/fast.txt \
	    --report $(CHECK_REPORTS)/clock_skew.txt || failed=1; \
	exit $$failed

# NEGATIVE CASES
# Each check runs on a bad input and must fail for the reason given. The bad inputs are made
# from the inputs of the checks, and the checks write into a folder of their own.
NEGATIVE_DIR = $(CHECK_DIR)/negative
NEGATIVE_RUN = $(MAKE) --no-print-directory CHECK_STAGE= CHECK_REPORTS=$(NEGATIVE_DIR)/reports
TALLY = && caught=$$((caught + 1)) || missed=$$((missed + 1))
checks-negative: $(CHECK_STAGE) $(CELL_MODELS)
	@rm -rf $(NEGATIVE_DIR) && mkdir -p $(NEGATIVE_DIR)
	@caught=0; missed=0; \
	$(PYTHON) tests/cases/break_scan_netlist.py bypass $(CHECK_NETLIST) $(NEGATIVE_DIR)/bypass.v --chains $(CHECK_CHAINS) || true; \
	$(EXPECT) --expect "CHECK scan-shift FAIL" --expect "MISMATCH chain 5 " -- $(NEGATIVE_RUN) scan-shift \
	    CHECK_DIR=$(NEGATIVE_DIR)/bypass CHECK_NETLIST=$(NEGATIVE_DIR)/bypass.v $(TALLY); \
	$(PYTHON) tests/cases/break_scan_netlist.py gate $(CHECK_NETLIST) $(NEGATIVE_DIR)/gate.v || true; \
	$(EXPECT) --expect "CHECK scan-shift FAIL" --expect "MISMATCH chain" -- $(NEGATIVE_RUN) scan-shift \
	    CHECK_DIR=$(NEGATIVE_DIR)/gate CHECK_NETLIST=$(NEGATIVE_DIR)/gate.v $(TALLY); \
	sed -f tests/cases/chain_list_short.sed $(CHECK_CHAINS) > $(NEGATIVE_DIR)/chains_short.txt || true; \
	$(EXPECT) --expect "CHECK scan-shift FAIL" --expect "are on no chain" -- $(NEGATIVE_RUN) scan-shift \
	    CHECK_DIR=$(NEGATIVE_DIR)/short CHECK_CHAINS=$(NEGATIVE_DIR)/chains_short.txt $(TALLY); \
	sed -f tests/cases/ring_reset_lost.sed rtl/cr_ring.sv > $(NEGATIVE_DIR)/cr_ring.sv || true; \
	$(EXPECT) --expect "CHECK xcheck FAIL" --expect "rtl: .*ring_out is x" -- $(NEGATIVE_RUN) xcheck \
	    CHECK_DIR=$(NEGATIVE_DIR)/rtl "RTL_FILES=$(subst rtl/cr_ring.sv,$(NEGATIVE_DIR)/cr_ring.sv,$(RTL_FILES))" \
	    $(TALLY); \
	$(PYTHON) tests/cases/break_scan_netlist.py ring_reset $(CHECK_NETLIST) $(NEGATIVE_DIR)/ring_reset.v || true; \
	$(EXPECT) --expect "CHECK xcheck FAIL" --expect "netlist .*ring_out is x" -- $(NEGATIVE_RUN) xcheck \
	    CHECK_DIR=$(NEGATIVE_DIR)/netlist CHECK_NETLIST=$(NEGATIVE_DIR)/ring_reset.v $(TALLY); \
	$(EXPECT) --expect "CHECK clock-skew FAIL: slow: cannot measure" --expect "fast: cannot measure" \
	    -- $(NEGATIVE_RUN) own-checks CHECK_DIR=$(NEGATIVE_DIR)/placed CHECK_DB=$(PLACED).odb \
	    CHECK_NETLIST=$(BUILD)/placed.v $(TALLY); \
	$(EXPECT) --expect "CHECK slvt-share FAIL: SLVT share [0-9.]+% is over 25%" \
	    -- $(CHECK_JUDGE) slvt --netlist tests/cases/netlist_slvt_heavy.v $(TALLY); \
	$(EXPECT) --expect "CHECK slvt-share FAIL: the netlist and the database hold different cells" \
	    -- $(CHECK_JUDGE) slvt --netlist $(CHECK_NETLIST) --figures tests/cases/own_checks/figures_routed.txt \
	    $(TALLY); \
	$(EXPECT) --expect "CHECK clock-skew FAIL: slow: skew 96.4 ps over the flops of clk is over 80 ps" \
	    -- $(CHECK_JUDGE) skew --figures tests/cases/own_checks/figures_routed.txt $(TALLY); \
	$(EXPECT) --expect "CHECK utilization FAIL: no figure for core_area_um2, cell_area_um2" \
	    -- $(CHECK_JUDGE) utilization --figures tests/cases/own_checks/figures_truncated.txt $(TALLY); \
	$(EXPECT) --expect "CHECK clock-skew FAIL: the layout session did not finish" \
	    -- $(CHECK_JUDGE) skew --figures tests/cases/own_checks/figures_truncated.txt $(TALLY); \
	echo "checks-negative: $$caught caught, $$missed missed"; \
	exit $$missed
