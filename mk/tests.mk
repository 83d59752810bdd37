# Scan shift and four-state reset simulations

include tools/sim.mk

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-broken scan-sim-broken-slice scan-sim-broken-top \
  reset-sim reset-sim-slice reset-sim-top reset-sim-broken reset-sim-netlist

TESTS := $(BUILD)/tests
SLICE_NETLIST ?= $(SLICE)/final.v
TOP_NETLIST ?= $(TOP)/final.v
SLICE_CHAINS ?= $(SLICE)/scan_chains.txt
TOP_CHAINS ?= $(TOP)/scan_chains.txt
TEST_SEED ?= 1
TEST_TIMEOUT ?= 900

RUN_SIM = tests/scan/sim_run.sh --timeout $(TEST_TIMEOUT)
SIM_COMMAND = $(SIM_RUN) $(SIM_SEED) $(TEST_SEED)
SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

# Cell models. The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are copies with the cell suffix changed.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_NAMES := asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020
KIT_CELL_MODELS := $(foreach name,$(CELL_MODEL_NAMES),$(CELL_MODEL_DIR)/$(name).v)
THRESHOLD_CELL_MODELS := $(foreach name,$(CELL_MODEL_NAMES),$(TESTS)/cells/$(name).lvt.v $(TESTS)/cells/$(name).slvt.v)
CELL_MODELS := $(KIT_CELL_MODELS) $(THRESHOLD_CELL_MODELS)

$(TESTS)/cells/%.lvt.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(TESTS)/cells/%.slvt.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Write a file list: $1 list, $2 sources, $3 libraries
define file_list
	@mkdir -p $(dir $1)
	@printf '%s\n' $2 > $1
	@printf -- '$(SIM_LIBRARY) %s\n' $3 >> $1
endef

# Stop with a FAILED line when an input file is missing: $1 target, $2 files
define require
	@for file in $2; do \
	  test -f $$file || { echo "FAILED $1: missing $$file"; exit 1; }; \
	done
endef

# Scan flush through every chain of the netlists
scan-sim: scan-sim-slice scan-sim-top
	@echo "PASSED scan-sim: every chain of gw_slice and ermenek_gw shifts as its chain order says"

scan-sim-slice: $(CELL_MODELS)
	$(call require,$@,$(SLICE_NETLIST) $(SLICE_CHAINS))
	@mkdir -p $(TESTS)/scan/gw_slice
	@tclsh tests/scan/chain_params.tcl $(TESTS)/scan/gw_slice/chains.svh $(SLICE_CHAINS) $(SLICE_NETLIST) \
	  || { echo "FAILED $@: no chain parameters"; exit 1; }
	$(call file_list,$(TESTS)/scan/gw_slice/files.f,$(SLICE_NETLIST) $(SRAM_MODELS) tests/scan/scan_flush.sv \
	  tests/scan/gw_slice_scan_tb.sv,$(CELL_MODELS))
	@$(RUN_SIM) $@ $(TESTS)/scan/gw_slice/sim.log "SCAN PASS" -- $(SIM_COMMAND) $(SIM_NO_TIMING) \
	  $(SIM_INCLUDE) $(TESTS)/scan/gw_slice $(SIM_FILES) $(TESTS)/scan/gw_slice/files.f $(SIM_TOP) gw_slice_scan_tb

scan-sim-top: $(CELL_MODELS)
	$(call require,$@,$(TOP_NETLIST) $(SLICE_NETLIST) $(TOP_CHAINS) $(SLICE_CHAINS))
	@mkdir -p $(TESTS)/scan/ermenek_gw
	@tclsh tests/scan/chain_params.tcl $(TESTS)/scan/ermenek_gw/chains.svh $(SLICE_CHAINS) $(SLICE_NETLIST) \
	  $(TOP_CHAINS) $(TOP_NETLIST) \
	  || { echo "FAILED $@: no chain parameters"; exit 1; }
	$(call file_list,$(TESTS)/scan/ermenek_gw/files.f,$(TOP_NETLIST) $(SLICE_NETLIST) $(SRAM_MODELS) \
	  tests/scan/scan_flush.sv tests/scan/ermenek_gw_scan_tb.sv,$(CELL_MODELS))
	@$(RUN_SIM) $@ $(TESTS)/scan/ermenek_gw/sim.log "SCAN PASS" -- $(SIM_COMMAND) $(SIM_NO_TIMING) \
	  $(SIM_INCLUDE) $(TESTS)/scan/ermenek_gw $(SIM_FILES) $(TESTS)/scan/ermenek_gw/files.f $(SIM_TOP) ermenek_gw_scan_tb

# The flush on copies with one flop bypassed must fail on that chain alone
BROKEN_SLICE_CHAIN := 5
BROKEN_SLICE_POSITION := 400
BROKEN_TOP_CHAIN := 50
BROKEN_TOP_POSITION := 600

scan-sim-broken: scan-sim-broken-slice scan-sim-broken-top
	@echo "PASSED scan-sim-broken: the flush failed on the broken chain at both levels"

scan-sim-broken-slice: $(CELL_MODELS)
	$(call require,$@,$(SLICE_NETLIST) $(SLICE_CHAINS))
	@mkdir -p $(TESTS)/scan/gw_slice_broken
	@tclsh tests/scan/chain_params.tcl $(TESTS)/scan/gw_slice_broken/chains.svh $(SLICE_CHAINS) $(SLICE_NETLIST) > /dev/null \
	  || { echo "FAILED $@: no chain parameters"; exit 1; }
	@tclsh tests/scan/break_chain.tcl $(SLICE_NETLIST) $(SLICE_CHAINS) $(BROKEN_SLICE_CHAIN) $(BROKEN_SLICE_POSITION) \
	  $(TESTS)/scan/gw_slice_broken/gw_slice.v || { echo "FAILED $@: no broken netlist"; exit 1; }
	$(call file_list,$(TESTS)/scan/gw_slice_broken/files.f,$(TESTS)/scan/gw_slice_broken/gw_slice.v $(SRAM_MODELS) \
	  tests/scan/scan_flush.sv tests/scan/gw_slice_scan_tb.sv,$(CELL_MODELS))
	@$(RUN_SIM) --expect-fail '^SCAN FAIL 1 of ' \
	  --expect-fail '^SCAN chain $(BROKEN_SLICE_CHAIN): measured length [0-9]+( inverting)?, chain order gives' \
	  $@ $(TESTS)/scan/gw_slice_broken/sim.log "SCAN PASS" -- $(SIM_COMMAND) $(SIM_NO_TIMING) \
	  $(SIM_INCLUDE) $(TESTS)/scan/gw_slice_broken $(SIM_FILES) $(TESTS)/scan/gw_slice_broken/files.f $(SIM_TOP) gw_slice_scan_tb

scan-sim-broken-top: $(CELL_MODELS)
	$(call require,$@,$(TOP_NETLIST) $(SLICE_NETLIST) $(TOP_CHAINS) $(SLICE_CHAINS))
	@mkdir -p $(TESTS)/scan/ermenek_gw_broken
	@tclsh tests/scan/chain_params.tcl $(TESTS)/scan/ermenek_gw_broken/chains.svh $(SLICE_CHAINS) $(SLICE_NETLIST) \
	  $(TOP_CHAINS) $(TOP_NETLIST) > /dev/null \
	  || { echo "FAILED $@: no chain parameters"; exit 1; }
	@tclsh tests/scan/break_chain.tcl $(TOP_NETLIST) $(TOP_CHAINS) $(BROKEN_TOP_CHAIN) $(BROKEN_TOP_POSITION) \
	  $(TESTS)/scan/ermenek_gw_broken/ermenek_gw.v || { echo "FAILED $@: no broken netlist"; exit 1; }
	$(call file_list,$(TESTS)/scan/ermenek_gw_broken/files.f,$(TESTS)/scan/ermenek_gw_broken/ermenek_gw.v \
	  $(SLICE_NETLIST) $(SRAM_MODELS) tests/scan/scan_flush.sv tests/scan/ermenek_gw_scan_tb.sv,$(CELL_MODELS))
	@$(RUN_SIM) --expect-fail '^SCAN FAIL 1 of ' \
	  --expect-fail '^SCAN chain $(BROKEN_TOP_CHAIN): measured length [0-9]+( inverting)?, chain order gives' \
	  $@ $(TESTS)/scan/ermenek_gw_broken/sim.log "SCAN PASS" -- $(SIM_COMMAND) $(SIM_NO_TIMING) \
	  $(SIM_INCLUDE) $(TESTS)/scan/ermenek_gw_broken $(SIM_FILES) $(TESTS)/scan/ermenek_gw_broken/files.f \
	  $(SIM_TOP) ermenek_gw_scan_tb

# Four-state reset of the RTL at both levels, with data idle and with data left unknown after reset
RESET_SOURCES = $(RTL) $(SRAM_MODELS) tests/reset/reset_watch.sv

reset-sim: reset-sim-slice reset-sim-top
	@echo "PASSED reset-sim: no control output of gw_slice or ermenek_gw unknown after reset"

reset-sim-slice reset-sim-top: reset-sim-%:
	$(call file_list,$(TESTS)/reset/$(LEVEL_$*)/files.f,$(RESET_SOURCES) tests/reset/$(LEVEL_$*)_reset_tb.sv,$(KIT_CELL_MODELS))
	@$(RUN_SIM) $@ $(TESTS)/reset/$(LEVEL_$*)/idle.log "RESET PASS" -- $(SIM_COMMAND) \
	  $(SIM_FILES) $(TESTS)/reset/$(LEVEL_$*)/files.f $(SIM_TOP) $(LEVEL_$*)_reset_tb
	@$(RUN_SIM) $@-data-unknown $(TESTS)/reset/$(LEVEL_$*)/data_unknown.log "RESET PASS" -- $(SIM_COMMAND) \
	  $(SIM_FILES) $(TESTS)/reset/$(LEVEL_$*)/files.f $(SIM_TOP) $(LEVEL_$*)_reset_tb +data_unknown

LEVEL_slice := gw_slice
LEVEL_top := ermenek_gw

# The same benches on the netlists
reset-sim-netlist: $(CELL_MODELS)
	$(call require,$@,$(SLICE_NETLIST) $(TOP_NETLIST))
	$(call file_list,$(TESTS)/reset/gw_slice_netlist/files.f,$(SLICE_NETLIST) $(SRAM_MODELS) tests/reset/reset_watch.sv \
	  tests/reset/gw_slice_reset_tb.sv,$(CELL_MODELS))
	$(call file_list,$(TESTS)/reset/ermenek_gw_netlist/files.f,$(TOP_NETLIST) $(SLICE_NETLIST) $(SRAM_MODELS) \
	  tests/reset/reset_watch.sv tests/reset/ermenek_gw_reset_tb.sv,$(CELL_MODELS))
	@for level in gw_slice ermenek_gw; do \
	  $(RUN_SIM) reset-sim-netlist-$$level $(TESTS)/reset/$${level}_netlist/idle.log "RESET PASS" -- $(SIM_COMMAND) \
	    $(SIM_NO_TIMING) $(SIM_FILES) $(TESTS)/reset/$${level}_netlist/files.f $(SIM_TOP) $${level}_reset_tb || exit 1; \
	  $(RUN_SIM) reset-sim-netlist-$$level-data-unknown $(TESTS)/reset/$${level}_netlist/data_unknown.log "RESET PASS" -- \
	    $(SIM_COMMAND) $(SIM_NO_TIMING) $(SIM_FILES) $(TESTS)/reset/$${level}_netlist/files.f $(SIM_TOP) $${level}_reset_tb \
	    +data_unknown || exit 1; \
	done
	@echo "PASSED reset-sim-netlist: no control output unknown after reset in either netlist"

# The reset check on a copy of the RTL whose rewrite valid flop has no reset must fail on rw_valid
BROKEN_RTL := $(TESTS)/reset/broken/gw_encap.sv

reset-sim-broken:
	@mkdir -p $(dir $(BROKEN_RTL))
	@sed "/^ *rw_valid <= 1'b0;$$/d" rtl/gw_encap.sv > $(BROKEN_RTL)
	@! cmp -s rtl/gw_encap.sv $(BROKEN_RTL) || { echo "FAILED $@: no reset of rw_valid found in rtl/gw_encap.sv"; exit 1; }
	@echo "Removed the reset of rw_valid in $(BROKEN_RTL)"
	$(call file_list,$(TESTS)/reset/broken/gw_slice.f,$(subst rtl/gw_encap.sv,$(BROKEN_RTL),$(RESET_SOURCES)) \
	  tests/reset/gw_slice_reset_tb.sv,$(KIT_CELL_MODELS))
	$(call file_list,$(TESTS)/reset/broken/ermenek_gw.f,$(subst rtl/gw_encap.sv,$(BROKEN_RTL),$(RESET_SOURCES)) \
	  tests/reset/ermenek_gw_reset_tb.sv,$(KIT_CELL_MODELS))
	@$(RUN_SIM) --expect-fail '^RESET FAIL control output rw_valid ' $@-slice $(TESTS)/reset/broken/gw_slice.log \
	  "RESET PASS" -- $(SIM_COMMAND) $(SIM_FILES) $(TESTS)/reset/broken/gw_slice.f $(SIM_TOP) gw_slice_reset_tb
	@$(RUN_SIM) --expect-fail '^RESET FAIL control output rw0_valid ' $@-top $(TESTS)/reset/broken/ermenek_gw.log \
	  "RESET PASS" -- $(SIM_COMMAND) $(SIM_FILES) $(TESTS)/reset/broken/ermenek_gw.f $(SIM_TOP) ermenek_gw_reset_tb
	@echo "PASSED reset-sim-broken: the reset check failed on rw_valid at both levels"
