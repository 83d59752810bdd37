# Own sign-off checks

CHECKS := $(BUILD)/checks
CHECK_LOGS ?= $(CHECKS)
CHECK_CASES := tests/cases/checks
PYTHON ?= python3
STANDIN := $(CHECKS)/standin

# Placed stand-ins, for the time before the final layout exists. Their parasitics
# come from the placement, the same for both corners, and their clocks stay ideal
# because no tree is built yet.
ifeq ($(CHECK_DATA),placed)
CHECK_SLICE_DEF := $(SLICE)/placed.def
CHECK_TOP_DEF := $(TOP)/placed.def
CHECK_TOP_CHAINS := $(TOP)/scan_chains.placed.txt
FLAT_SLICE_NETLIST := $(STANDIN)/gw_slice.v
FLAT_TOP_NETLIST := $(STANDIN)/ermenek_gw.v
FLAT_SLICE_SPEF_slow := $(STANDIN)/gw_slice.spef
FLAT_SLICE_SPEF_fast := $(STANDIN)/gw_slice.spef
FLAT_TOP_SPEF_slow := $(STANDIN)/ermenek_gw.spef
FLAT_TOP_SPEF_fast := $(STANDIN)/ermenek_gw.spef
FLAT_CLOCKS := ideal
endif

# Final layout of each level
CHECK_SLICE_DEF ?= $(SLICE)/final.def
CHECK_TOP_DEF ?= $(TOP)/final.def
CHECK_SLICE_CHAINS ?= $(SLICE)/scan_chains.txt
CHECK_TOP_CHAINS ?= $(TOP)/scan_chains.txt
CHECK_SLICE_ODB ?= $(SLICE)/final.odb
CHECK_TOP_ODB ?= $(TOP)/final.odb
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/gw_slice/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/ermenek_gw/report.json
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_SLICE_SPEF_slow ?= $(SLICE)/final.spef
FLAT_SLICE_SPEF_fast ?= $(SLICE)/final.spef
FLAT_TOP_SPEF_slow ?= $(TOP)/final.spef
FLAT_TOP_SPEF_fast ?= $(TOP)/final.spef
FLAT_SDC_func ?= constraints/ermenek_gw.func.sdc
FLAT_SDC_mbist ?= constraints/ermenek_gw.mbist.sdc
FLAT_SDC_shift ?= constraints/ermenek_gw.shift.sdc
FLAT_LIBS_slow = $(LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)
FLAT_CLOCKS ?= propagated
FLAT ?= $(CHECKS)/flat_timing
FLAT_PENDING ?= signoff/pending
FLAT_MODES := func mbist shift
FLAT_CORNERS := slow fast

# Name the top makefile in each recursion, which also serves a makefile that includes this one
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The spine's scan check reads the hclk registers that flat timing lists, so it comes last.
# The placed stand-ins have no wires, so the routing checks are left out for them.
FLAT_CHECKS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-$(mode)-$(corner)))
ROUTING_CHECKS := check-routing-slice check-routing-top
OWN_CHECKS := check-utilization check-slvt-slice check-slvt-top check-ir-drop check-scan-slice $(FLAT_CHECKS) check-scan-top
ifneq ($(CHECK_DATA),placed)
OWN_CHECKS += $(ROUTING_CHECKS)
endif

.PHONY: own-checks own-checks-placed own-checks-broken check-standins check-flat $(OWN_CHECKS) $(ROUTING_CHECKS)

# Run every check, go on past a failure, and fail at the end
own-checks:
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(CHECK_LOGS)/failed.txt
	@for check in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) $$check || echo $$check >> $(CHECK_LOGS)/failed.txt; \
	done
	@failed=$$(cat $(CHECK_LOGS)/failed.txt 2>/dev/null | wc -l); \
	  echo "Own checks: $$(( $(words $(OWN_CHECKS)) - failed )) of $(words $(OWN_CHECKS)) passed"; \
	  if [ $$failed -gt 0 ]; then echo "Failed:"; sed 's/^/  /' $(CHECK_LOGS)/failed.txt; exit 1; fi

# Slice utilization, and the SLVT share at each level
check-utilization:
	@mkdir -p $(CHECK_LOGS)
	FLOW_LEFS="$(LEFS)" CHECK_DEF=$(CHECK_SLICE_DEF) $(PNR_RUN) scripts/checks/utilization.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/utilization.log | grep -v '^\[INFO'
	@grep -q '^PASSED utilization' $(CHECK_LOGS)/utilization.log
check-slvt-slice:
	@mkdir -p $(CHECK_LOGS)
	FLOW_LEFS="$(LEFS)" CHECK_DEF=$(CHECK_SLICE_DEF) $(PNR_RUN) scripts/checks/slvt.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/slvt_slice.log | grep -v '^\[INFO'
	@grep -q '^PASSED slvt' $(CHECK_LOGS)/slvt_slice.log
check-slvt-top:
	@mkdir -p $(CHECK_LOGS)
	FLOW_LEFS="$(LEFS) $(VIEWS)/gw_slice.lef" CHECK_DEF=$(CHECK_TOP_DEF) $(PNR_RUN) scripts/checks/slvt.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/slvt_top.log | grep -v '^\[INFO'
	@grep -q '^PASSED slvt' $(CHECK_LOGS)/slvt_top.log

# Router markers, opens and unrouted nets of each finished level
ROUTING_CHECK = $(PNR_RUN) scripts/checks/routing.tcl
check-routing-slice:
	@mkdir -p $(CHECK_LOGS)
	CHECK_LEVEL=gw_slice CHECK_ODB=$(CHECK_SLICE_ODB) CHECK_REPORTS=$(CHECK_LOGS) CHECK_WIRING_HOOK=$(CHECK_WIRING_HOOK) \
	  $(ROUTING_CHECK) 2>&1 | tee $(CHECK_LOGS)/routing_slice.log | grep -v '^\[INFO'
	@grep -q '^PASSED routing' $(CHECK_LOGS)/routing_slice.log
check-routing-top:
	@mkdir -p $(CHECK_LOGS)
	CHECK_LEVEL=ermenek_gw CHECK_ODB=$(CHECK_TOP_ODB) CHECK_REPORTS=$(CHECK_LOGS) CHECK_WIRING_HOOK=$(CHECK_WIRING_HOOK) \
	  $(ROUTING_CHECK) 2>&1 | tee $(CHECK_LOGS)/routing_top.log | grep -v '^\[INFO'
	@grep -q '^PASSED routing' $(CHECK_LOGS)/routing_top.log

# Static IR drop of both levels together
check-ir-drop:
	$(PYTHON) scripts/checks/ir_drop.py --slice $(CHECK_SLICE_REPORT) --top $(CHECK_TOP_REPORT)

# Scan chains of each level. The spine's synchronizers are the slice's two-flop
# wrapper, so the slice's pattern for their first stage serves both levels.
SCAN_CHECK = $(PYTHON) scripts/checks/scan_chains.py --count 12 --max-length 1500 --settings flow/gw_slice.settings.tcl
check-scan-slice:
	$(SCAN_CHECK) --level gw_slice --format slice --chains $(CHECK_SLICE_CHAINS)
check-scan-top:
	$(SCAN_CHECK) --level ermenek_gw --format top --chains $(CHECK_TOP_CHAINS) \
	  --fabric-registers $(FLAT)/func_slow.hclk_registers.txt

# Flat timing of both levels, one run a mode and corner. On the final layouts
# each run waits for the final netlists and parasitics, so that a new layout is
# never timed with the netlists of the one before.
ifneq ($(CHECK_DATA),placed)
FLAT_INPUTS := $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(SLICE)/final.spef $(TOP)/final.spef
endif
define flat_check
check-flat-$1-$2: $(FLAT_INPUTS)
	@mkdir -p $$(FLAT)
	@echo "Flat timing in mode $1 at the $2 corner"
	@rm -f $$(FLAT)/$1_$2.*
	-FLOW_LEFS="$$(LEFS)" FLOW_LIBS="$$(FLAT_LIBS_$2)" FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_REPORTS=$$(FLAT) \
	  FLAT_SDC=$$(FLAT_SDC_$1) FLAT_CLOCKS=$$(FLAT_CLOCKS) FLOW_SIGNOFF_TIMING_HOOK=$$(FLOW_SIGNOFF_TIMING_HOOK) \
	  FLAT_SLICE_NETLIST=$$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$$(FLAT_SLICE_SPEF_$2) FLAT_TOP_SPEF=$$(FLAT_TOP_SPEF_$2) \
	  $$(PNR_RUN) flow/flat_timing.tcl > $$(FLAT)/$1_$2.log 2>&1
	$$(PYTHON) scripts/checks/flat_timing.py --log $$(FLAT)/$1_$2.log --reports $$(FLAT) --mode $1 --corner $2 \
	  --pending $$(FLAT_PENDING)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_check,$(mode),$(corner)))))

# Every mode at both corners, going on past a failure
check-flat:
	@$(CHECKS_MAKE) -k $(FLAT_CHECKS)

# The same checks on the placed levels
own-checks-placed: check-standins
	$(CHECKS_MAKE) own-checks CHECK_DATA=placed

# The placed databases are read here, never made, so that these targets rebuild no stage of the flow.
check-standins: $(STANDIN)/gw_slice.spef $(STANDIN)/ermenek_gw.spef $(STANDIN)/gw_slice.v $(STANDIN)/ermenek_gw.v
$(STANDIN)/%.v: FORCE
	@test -f $(BUILD)/$*/placed.odb || { echo "FAILED standins: $(BUILD)/$*/placed.odb is missing"; exit 1; }
	@mkdir -p $(STANDIN)
	FLOW_INPUT=$(BUILD)/$*/placed.odb FLOW_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(STANDIN)/$*.netlist.log 2>&1 \
	  || { tail -20 $(STANDIN)/$*.netlist.log; exit 1; }
$(STANDIN)/gw_slice.spef: FORCE
	@test -f $(SLICE)/placed.odb || { echo "FAILED standins: $(SLICE)/placed.odb is missing"; exit 1; }
	@mkdir -p $(STANDIN)
	$(FLOW_ENV) FLOW_INPUT=$(SLICE)/placed.odb FLOW_SPEF=$@ $(PNR_RUN) scripts/checks/placed_spef.tcl \
	  > $(STANDIN)/gw_slice.log 2>&1 || { tail -20 $(STANDIN)/gw_slice.log; exit 1; }
$(STANDIN)/ermenek_gw.spef: FORCE
	@test -f $(TOP)/placed.odb || { echo "FAILED standins: $(TOP)/placed.odb is missing"; exit 1; }
	@mkdir -p $(STANDIN)
	$(TOP_FLOW_ENV) FLOW_INPUT=$(TOP)/placed.odb FLOW_SPEF=$@ \
	  $(PNR_RUN) scripts/checks/placed_spef.tcl > $(STANDIN)/ermenek_gw.log 2>&1 || { tail -20 $(STANDIN)/ermenek_gw.log; exit 1; }

# Every check on a bad input, each of which must fail with its own reason.
# Flat timing runs on the netlists and parasitics that the variables name,
# and the routing check on damaged copies of the slice's final database.
BROKEN := $(CHECKS)/broken
EXPECT_FAILURE = scripts/checks/expect_failure.sh $(BROKEN)
own-checks-broken:
	@rm -rf $(BROKEN)
	@mkdir -p $(BROKEN)
	@$(EXPECT_FAILURE) utilization "of the core outside the SRAMs (allowed" \
	  $(CHECKS_MAKE) check-utilization CHECK_LOGS=$(BROKEN) CHECK_SLICE_DEF=$(CHECK_CASES)/overfull_slice.def
	@$(EXPECT_FAILURE) slvt "gw_slice 50.0% SLVT, 2 of 4 cells" \
	  $(CHECKS_MAKE) check-slvt-slice CHECK_LOGS=$(BROKEN) CHECK_SLICE_DEF=$(CHECK_CASES)/slvt_heavy.def
	@$(EXPECT_FAILURE) ir_drop "VSS 3.20% (per rail" \
	  $(CHECKS_MAKE) check-ir-drop CHECK_SLICE_REPORT=$(CHECK_CASES)/ir_slice/report.json \
	  CHECK_TOP_REPORT=$(CHECK_CASES)/ir_top/report.json
	@$(EXPECT_FAILURE) scan_chains "chain 11 ends on the synchronizer stage" \
	  $(CHECKS_MAKE) check-scan-slice CHECK_SLICE_CHAINS=$(CHECK_CASES)/sync_end_chains.txt
	@$(EXPECT_FAILURE) scan_chains "fabric chain 59 holds 1 flops that are not on hclk" \
	  $(CHECKS_MAKE) check-scan-top CHECK_TOP_CHAINS=$(CHECK_CASES)/mixed_fabric_chains.txt \
	  FLAT=$(CHECK_CASES)/fabric_registers
	@$(EXPECT_FAILURE) flat_timing_func_slow "warnings or errors while reading the constraints" \
	  $(CHECKS_MAKE) check-flat-func-slow FLAT=$(BROKEN)/flat_sdc FLAT_SDC_func=$(CHECK_CASES)/missing_port.sdc
	@$(EXPECT_FAILURE) flat_timing_func_slow "drivers lack parasitics" \
	  $(CHECKS_MAKE) check-flat-func-slow FLAT=$(BROKEN)/flat_spef FLAT_TOP_SPEF_slow=$(CHECK_CASES)/one_net.spef
	@$(EXPECT_FAILURE) flat_timing_func_slow "negative setup slack" \
	  $(CHECKS_MAKE) check-flat-func-slow FLAT=$(BROKEN)/flat_slack FLAT_SDC_func=$(CHECK_CASES)/tight_setup.sdc \
	  FLAT_PENDING=$(CHECK_CASES)/no_pending
	@echo "Damaging copies of $(CHECK_SLICE_ODB)"
	@for damage in cut_wire stray_wire; do \
	  FLOW_INPUT=$(CHECK_SLICE_ODB) FLOW_OUTPUT=$(BROKEN)/$$damage.odb $(PNR_RUN) $(CHECK_CASES)/$$damage.tcl \
	    > $(BROKEN)/$$damage.log 2>&1 || { tail -5 $(BROKEN)/$$damage.log; exit 1; }; \
	done
	@$(EXPECT_FAILURE) routing "unrouted nets 1" \
	  $(CHECKS_MAKE) check-routing-slice CHECK_LOGS=$(BROKEN) CHECK_SLICE_ODB=$(BROKEN)/cut_wire.odb
	@$(EXPECT_FAILURE) routing "router markers" \
	  $(CHECKS_MAKE) check-routing-slice CHECK_LOGS=$(BROKEN) CHECK_SLICE_ODB=$(BROKEN)/stray_wire.odb
	@echo "Own checks on bad inputs: each failed as it should"
