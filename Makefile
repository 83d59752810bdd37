# Ermenek-GW build

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
SLICE := $(BUILD)/gw_slice
TOP := $(BUILD)/ermenek_gw
VIEWS := $(SLICE)/views

.PHONY: all slice-synth slice-floorplan slice-place slice-timing slice-cts slice-route slice-repair slice-scan-repair slice-eco slice-recover slice-eco-timing slice-finish top-synth top-views top-floorplan top-place top-timing top-cts top-route top-repair top-recover top-eco top-eco-timing top-slew-size top-finish slice-gds top-gds \
  check-floorplan check-floorplan-top pictures drop-maps signoff-csv handoff signoff release ci clean FORCE
all: slice-place slice-timing top-views top-place top-timing check-floorplan check-floorplan-top slice-equiv top-equiv

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-place: $(SLICE)/placed.odb
slice-timing: $(SLICE)/timing.func.txt $(SLICE)/timing.mbist.txt
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/routed.odb
slice-repair: $(SLICE)/repaired.odb
slice-scan-repair: $(SLICE)/scan_repaired.odb
slice-recover: $(SLICE)/recovered.odb
slice-eco-timing: $(SLICE)/eco_timed.odb
slice-eco: $(SLICE)/eco.odb
slice-finish: $(SLICE)/final.odb
top-synth: $(TOP)/synth.v
check-floorplan: $(SLICE)/floorplan.checked
top-views: $(VIEWS)/gw_slice_slow.lib $(VIEWS)/gw_slice_fast.lib $(VIEWS)/gw_slice_typical.lib
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/placed.odb
top-timing: $(TOP)/timing.func.txt $(TOP)/timing.mbist.txt
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/routed.odb
top-repair: $(TOP)/repaired.odb
top-recover: $(TOP)/recovered.odb
top-eco: $(TOP)/eco.odb
top-eco-timing: $(TOP)/eco_timed.odb
top-slew-size: $(TOP)/sized.odb
top-finish: $(TOP)/final.odb
check-floorplan-top: $(TOP)/floorplan.checked

# Kit views at the slow corner, for the threshold voltages in use
VT := RVT LVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,$(VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
LIBS := $(CELL_LIBS) $(SRAM_LIBS)
KIT := $(LEFS) $(LIBS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Flops without a scan twin, latches, and the cells that the kit keeps out to ease routing.
# FAx1 is barred too, because its sum output drives weakly (270 ps at the slow corner into 7 fF).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* FAx1*
SYNTH_DONT_USE := $(DONT_USE) SDFH* ICG*
PNR_DONT_USE := $(DONT_USE) DFFHQN*

# The package goes first
RTL := rtl/gw_pkg.sv $(filter-out rtl/gw_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Write a stamp of the inputs' contents, and leave its date alone when nothing changed
define stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@echo '$3' >> $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "Inputs of $(basename $(notdir $1)) changed"; fi
endef

SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DERATE=$(SYNTH_DERATE) SYNTH_LIBS="$(CELL_LIBS)" \
  SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)"
FLOW_ENV = FLOW_LEFS="$(LEFS)" FLOW_LIBS="$(LIBS)" FLOW_DONT_USE="$(PNR_DONT_USE)" \
  FLOW_SETTINGS=flow/gw_slice.settings.tcl

# Slice synthesis
SLICE_SDC := constraints/gw_slice.func.sdc constraints/gw_slice.common.sdc constraints/gw_slice.core.sdc constraints/gw_slice.budgets.sdc constraints/gw_slice.loads.sdc
$(SLICE)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL) $(SYNTH_SCRIPT) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	@echo "Synthesizing gw_slice"
	@mkdir -p $(SLICE)/logs
	$(SYNTH_ENV) SYNTH_TOP=gw_slice SYNTH_BLACKBOXES="" SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(word 1,$(SLICE_SDC)) \
	  SYNTH_REPORTS=$(SLICE)/reports/synth SYNTH_NETLIST=$@ $(SYNTH_RUN) > $(SLICE)/logs/synth.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/synth.log; exit 1; }

# Slice floorplan: outline, SRAM columns, pins, taps, power grid and scan flops
SLICE_FLOORPLAN := flow/slice_floorplan.tcl flow/slice_grid.tcl flow/read_kit.tcl flow/gw_slice.settings.tcl
$(SLICE)/floorplan.stamp: $(SLICE)/synth.v FORCE
	$(call stamp,$@,$(SLICE)/synth.v $(SLICE_FLOORPLAN) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	@echo "Floorplanning gw_slice"
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(FLOW_ENV) FLOW_NETLIST=$(SLICE)/synth.v FLOW_REPORTS=$(SLICE)/reports FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/slice_floorplan.tcl > $(SLICE)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/floorplan.log; exit 1; }

# Slice placement: first placement, scan chains, timing-driven placement and repair
SLICE_PLACE := flow/slice_place.tcl flow/scan_stitch.tcl flow/keep_port_buffers.tcl flow/read_kit.tcl flow/gw_slice.settings.tcl
$(SLICE)/place.stamp: $(SLICE)/floorplan.odb FORCE
	$(call stamp,$@,$(SLICE)/floorplan.odb $(SLICE_PLACE) $(FLOW_ESTIMATE_HOOK) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/placed.odb: $(SLICE)/place.stamp
	@echo "Placing gw_slice"
	$(FLOW_ENV) FLOW_INPUT=$(SLICE)/floorplan.odb FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_OUTPUT=$@ \
	  FLOW_DEF=$(SLICE)/placed.def FLOW_CHAINS=$(SLICE)/scan_chains.txt FLOW_ESTIMATE_HOOK=$(FLOW_ESTIMATE_HOOK) \
	  $(PNR_RUN) flow/slice_place.tcl > $(SLICE)/logs/place.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/place.log; exit 1; }
$(SLICE)/placed.def $(SLICE)/scan_chains.txt: $(SLICE)/placed.odb ;

# Slice timing at placement, one report a mode
$(SLICE)/timing.%.stamp: $(SLICE)/placed.odb FORCE
	$(call stamp,$@,$(SLICE)/placed.odb flow/slice_timing.tcl constraints/gw_slice.$*.sdc $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS))
$(SLICE)/timing.%.txt: $(SLICE)/timing.%.stamp
	@echo "Timing gw_slice in mode $*"
	$(FLOW_ENV) FLOW_INPUT=$(SLICE)/placed.odb FLOW_SDC=constraints/gw_slice.$*.sdc FLOW_MODE=$* FLOW_TIMING=$@ \
	  $(PNR_RUN) flow/slice_timing.tcl > $(SLICE)/logs/timing.$*.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/timing.$*.log; exit 1; }

# Floorplan and scan targets of the placed slice
$(SLICE)/check.stamp: $(SLICE)/placed.def FORCE
	$(call stamp,$@,$(SLICE)/placed.def scripts/check_floorplan.tcl flow/gw_slice.settings.tcl $(LEFS),$(TOOL_VERSIONS))
$(SLICE)/floorplan.checked: $(SLICE)/check.stamp
	@echo "Checking the floorplan of gw_slice"
	$(FLOW_ENV) FLOW_DEF=$(SLICE)/placed.def $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/logs/check_floorplan.log
	@grep -q "^Floorplan check passed" $(SLICE)/logs/check_floorplan.log
	@touch $@

# Slice clock tree, routing and finish, timed at the slow and fast corners
STAGE_ENV = $(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_REPORTS=$(SLICE)/reports FLOW_ROUTE_SETTINGS=flow/gw_slice.route_settings.tcl
SLICE_CTS := flow/clock_tree.tcl flow/read_corners.tcl flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/cts.stamp: $(SLICE)/placed.odb FORCE
	$(call stamp,$@,$(SLICE)/placed.odb $(SLICE_CTS) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	@echo "Building the clock tree of gw_slice"
	@$(STAGE_ENV) FLOW_INPUT=$(SLICE)/placed.odb FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/clock_tree.tcl > $(SLICE)/logs/cts.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/cts.log; exit 1; }

SLICE_SHIFT_HOLD := flow/shift_hold.tcl flow/read_corners.tcl flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/shift_hold.stamp: $(SLICE)/cts.odb FORCE
	$(call stamp,$@,$(SLICE)/cts.odb $(SLICE_SHIFT_HOLD) constraints/gw_slice.shift.sdc $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/shift_held.odb: $(SLICE)/shift_hold.stamp
	@echo "Repairing the shift hold of gw_slice"
	@$(STAGE_ENV) FLOW_INPUT=$(SLICE)/cts.odb FLOW_SDC=constraints/gw_slice.shift.sdc FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/shift_hold.tcl > $(SLICE)/logs/shift_hold.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/shift_hold.log; exit 1; }

SLICE_ROUTE := flow/route.tcl flow/read_corners.tcl flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/route.stamp: $(SLICE)/shift_held.odb FORCE
	$(call stamp,$@,$(SLICE)/shift_held.odb $(SLICE_ROUTE) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/routed.odb: $(SLICE)/route.stamp
	@echo "Routing gw_slice"
	@$(STAGE_ENV) FLOW_INPUT=$(SLICE)/shift_held.odb FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_OUTPUT=$@ FLOW_GLOBAL=$(SLICE)/global_routed.odb \
	  $(PNR_RUN) flow/route.tcl > $(SLICE)/logs/route.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/route.log; exit 1; }

SLICE_REPAIR := flow/route_repair.tcl $(FLOW_REPAIR_HOOK) flow/read_corners.tcl flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/repair.stamp: $(SLICE)/routed.odb FORCE
	$(call stamp,$@,$(SLICE)/routed.odb $(SLICE_REPAIR) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/repaired.odb: $(SLICE)/repair.stamp
	@echo "Repairing the timing of the routed gw_slice"
	@$(STAGE_ENV) FLOW_REPAIR_HOOK=$(FLOW_REPAIR_HOOK) FLOW_INPUT=$(SLICE)/routed.odb FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/route_repair.tcl > $(SLICE)/logs/repair.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/repair.log; exit 1; }

# Slew and capacitance of the scan enable's tree on routed wires. The
# functional modes hold scan_en constant, so their repairs leave its tree
# unrepaired; here the shift constraints, with scan_en released, time it.
# On run t11 two of its pins came out at 328.7 and 326.5 ps against 320 ps.
SLICE_SCAN_REPAIR := flow/route_repair.tcl $(FLOW_DESIGN_REPAIR_HOOK) flow/read_corners.tcl flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/scan_repair.stamp: $(SLICE)/repaired.odb FORCE
	$(call stamp,$@,$(SLICE)/repaired.odb $(SLICE_SCAN_REPAIR) constraints/gw_slice.shift.sdc $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/scan_repaired.odb: $(SLICE)/scan_repair.stamp
	@echo "Repairing the scan enable tree of the routed gw_slice"
	@$(STAGE_ENV) FLOW_REPAIR_HOOK=$(FLOW_DESIGN_REPAIR_HOOK) FLOW_FREE_PORTS=scan_en FLOW_INPUT=$(SLICE)/repaired.odb \
	  FLOW_SDC=constraints/gw_slice.shift.sdc FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/route_repair.tcl > $(SLICE)/logs/scan_repair.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/scan_repair.log; exit 1; }

SLICE_ECO := flow/eco_slew.tcl flow/read_corners.tcl flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/eco.stamp: $(SLICE)/scan_repaired.odb FORCE
	$(call stamp,$@,$(SLICE)/scan_repaired.odb $(SLICE_ECO) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS))
$(SLICE)/eco.odb: $(SLICE)/eco.stamp
	@echo "Slew ECO on gw_slice"
	@$(STAGE_ENV) FLOW_INPUT=$(SLICE)/scan_repaired.odb FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/eco_slew.tcl > $(SLICE)/logs/eco.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/eco.log; exit 1; }
	@grep "^eco: .* swapped" $(SLICE)/logs/eco.log

# Hold buffers that the routed wires no longer need, taken out where every
# mode keeps the routing margins, and their nets routed again. It follows the
# ECO, whose swaps to faster flavours take hold slack: on run t13 they took
# the slice's hold at FF from 8.4 to 4.0 ps behind the recovery.
SLICE_MODE_SDCS := func constraints/gw_slice.func.sdc mbist constraints/gw_slice.mbist.sdc shift constraints/gw_slice.shift.sdc
SLICE_RECOVER := flow/hold_recover.tcl flow/read_modes.tcl $(FLOW_TRIAL_HOOK) flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/recover.stamp: $(SLICE)/eco.odb FORCE
	$(call stamp,$@,$(SLICE)/eco.odb $(SLICE_RECOVER) $(filter %.sdc,$(SLICE_MODE_SDCS)) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/recovered.odb: $(SLICE)/recover.stamp
	@echo "Recovering hold buffers of gw_slice"
	@$(STAGE_ENV) FLOW_TRIAL_HOOK=$(FLOW_TRIAL_HOOK) FLOW_MODE_SDCS="$(SLICE_MODE_SDCS)" FLOW_INPUT=$(SLICE)/eco.odb \
	  FLOW_OUTPUT=$@ $(PNR_RUN) flow/hold_recover.tcl > $(SLICE)/logs/recover.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/recover.log; exit 1; }
	@grep "^recover: .* removed" $(SLICE)/logs/recover.log

# Endpoints under the hold margin in the level's own timing, each given a
# buffer; the stage fails on any that stays under
SLICE_ECO_TIMING := flow/eco_timing.tcl flow/read_modes.tcl flow/parasitics.tcl flow/extract.tcl $(FLOW_TRIAL_HOOK) flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/eco_timing.stamp: $(SLICE)/recovered.odb FORCE
	$(call stamp,$@,$(SLICE)/recovered.odb $(SLICE_ECO_TIMING) $(filter %.sdc,$(SLICE_MODE_SDCS)) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(SLICE)/eco_timed.odb: $(SLICE)/eco_timing.stamp
	@echo "Timing ECO on gw_slice"
	@$(STAGE_ENV) FLOW_TRIAL_HOOK=$(FLOW_TRIAL_HOOK) FLOW_MODE_SDCS="$(SLICE_MODE_SDCS)" FLOW_INPUT=$(SLICE)/recovered.odb FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/eco_timing.tcl > $(SLICE)/logs/eco_timing.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/eco_timing.log; exit 1; }
	@grep "^eco: .* hold buffers" $(SLICE)/logs/eco_timing.log | tail -1

SLICE_FINISH := flow/finish.tcl flow/parasitics.tcl flow/extract.tcl flow/read_corners.tcl flow/gw_slice.settings.tcl flow/gw_slice.route_settings.tcl
$(SLICE)/finish.stamp: $(SLICE)/eco_timed.odb FORCE
	$(call stamp,$@,$(SLICE)/eco_timed.odb $(SLICE_FINISH) $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS))
$(SLICE)/final.odb: $(SLICE)/finish.stamp
	@echo "Filling and extracting gw_slice"
	@$(STAGE_ENV) FLOW_INPUT=$(SLICE)/eco_timed.odb FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_OUTPUT=$@ FLOW_DEF=$(SLICE)/final.def \
	  FLOW_SPEF=$(SLICE)/final.spef \
	  $(PNR_RUN) flow/finish.tcl > $(SLICE)/logs/finish.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/finish.log; exit 1; }
$(SLICE)/final.def $(SLICE)/final.spef: $(SLICE)/final.odb ;

# Top synthesis, with the slice as a black box
TOP_SDC := constraints/ermenek_gw.func.sdc constraints/ermenek_gw.common.sdc constraints/ermenek_gw.core.sdc
$(TOP)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(KIT),$(TOOL_VERSIONS) $(VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))
$(TOP)/synth.v: $(TOP)/synth.stamp
	@echo "Synthesizing ermenek_gw without its slices"
	@mkdir -p $(TOP)/logs
	$(SYNTH_ENV) SYNTH_TOP=ermenek_gw SYNTH_BLACKBOXES=gw_slice SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(word 1,$(TOP_SDC)) \
	  SYNTH_REPORTS=$(TOP)/reports/synth SYNTH_NETLIST=$@ $(SYNTH_RUN) > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/synth.log; exit 1; }

# Slice views for the top, from the routed slice: abstract and one timing view a corner
FAST_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS)) $(SRAM_LIBS)
TYPICAL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS)) $(SRAM_LIBS)
TOP_FLOW_ENV = $(FLOW_ENV) FLOW_SLICE_LEF=$(VIEWS)/gw_slice.lef FLOW_SLICE_LIB=$(VIEWS)/gw_slice_slow.lib
$(VIEWS)/views.stamp: $(SLICE)/final.odb FORCE
	$(call stamp,$@,$(SLICE)/final.odb $(SLICE)/final.spef flow/top/slice_views.tcl flow/read_kit.tcl $(SLICE_SDC) $(KIT),$(TOOL_VERSIONS))
$(VIEWS)/gw_slice_slow.lib: $(VIEWS)/views.stamp
	@echo "Writing the slice abstract and slow view"
	@mkdir -p $(SLICE)/logs
	$(FLOW_ENV) FLOW_INPUT=$(SLICE)/final.odb FLOW_SPEF=$(SLICE)/final.spef FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_CORNER=slow FLOW_LIB=$@ \
	  FLOW_LEF=$(VIEWS)/gw_slice.lef $(PNR_RUN) flow/top/slice_views.tcl > $(SLICE)/logs/views.slow.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/views.slow.log; exit 1; }
$(VIEWS)/gw_slice.lef: $(VIEWS)/gw_slice_slow.lib ;
$(VIEWS)/gw_slice_fast.lib: $(VIEWS)/views.stamp
	@echo "Writing the slice fast view"
	@mkdir -p $(SLICE)/logs
	$(FLOW_ENV) FLOW_LIBS="$(FAST_LIBS)" FLOW_INPUT=$(SLICE)/final.odb FLOW_SPEF=$(SLICE)/final.spef FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_CORNER=fast \
	  FLOW_LIB=$@ $(PNR_RUN) flow/top/slice_views.tcl > $(SLICE)/logs/views.fast.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/views.fast.log; exit 1; }
$(VIEWS)/gw_slice_typical.lib: $(VIEWS)/views.stamp
	@echo "Writing the slice typical view"
	@mkdir -p $(SLICE)/logs
	$(FLOW_ENV) FLOW_LIBS="$(TYPICAL_LIBS)" FLOW_INPUT=$(SLICE)/final.odb FLOW_SPEF=$(SLICE)/final.spef FLOW_SDC=$(word 1,$(SLICE_SDC)) FLOW_CORNER=typical \
	  FLOW_LIB=$@ $(PNR_RUN) flow/top/slice_views.tcl > $(SLICE)/logs/views.typical.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/views.typical.log; exit 1; }

# Top floorplan: outline, slices, pins, regions, power grid and scan flops
TOP_FLOORPLAN := flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl flow/top/pins.tcl \
  flow/top/regions.tcl flow/top/settings.tcl flow/read_kit.tcl
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(VIEWS)/gw_slice_slow.lib $(VIEWS)/gw_slice_fast.lib $(VIEWS)/gw_slice_typical.lib FORCE
	$(call stamp,$@,$(TOP)/synth.v $(VIEWS)/gw_slice.lef $(VIEWS)/gw_slice_slow.lib $(TOP_FLOORPLAN) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	@echo "Floorplanning ermenek_gw"
	@mkdir -p $(TOP)/logs
	$(TOP_FLOW_ENV) FLOW_NETLIST=$(TOP)/synth.v FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/top/floorplan.tcl > $(TOP)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/logs/floorplan.log; exit 1; }
$(TOP)/bumps.csv $(TOP)/power_sources.toml: $(TOP)/floorplan.odb ;

# Top placement: first placement, scan chains, timing-driven placement and repair
TOP_PLACE := flow/top/place.tcl flow/top/scan_stitch.tcl flow/keep_port_buffers.tcl flow/top/settings.tcl flow/read_kit.tcl
$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$@,$(TOP)/floorplan.odb $(TOP_PLACE) $(TOP_SDC) $(VIEWS)/gw_slice_slow.lib $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/placed.odb: $(TOP)/place.stamp
	@echo "Placing ermenek_gw"
	$(TOP_FLOW_ENV) FLOW_INPUT=$(TOP)/floorplan.odb FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_OUTPUT=$@ \
	  FLOW_DEF=$(TOP)/placed.def FLOW_CHAINS=$(TOP)/scan_chains.placed.txt \
	  $(PNR_RUN) flow/top/place.tcl > $(TOP)/logs/place.log 2>&1 \
	  || { tail -20 $(TOP)/logs/place.log; exit 1; }
$(TOP)/placed.def $(TOP)/scan_chains.placed.txt: $(TOP)/placed.odb ;

# Top timing at placement, one report a mode
$(TOP)/timing.%.stamp: $(TOP)/placed.odb FORCE
	$(call stamp,$@,$(TOP)/placed.odb flow/top/timing.tcl $(FLOW_ESTIMATE_HOOK) constraints/ermenek_gw.$*.sdc $(TOP_SDC) $(VIEWS)/gw_slice_slow.lib $(KIT),$(TOOL_VERSIONS))
$(TOP)/timing.%.txt: $(TOP)/timing.%.stamp
	@echo "Timing ermenek_gw in mode $*"
	$(TOP_FLOW_ENV) FLOW_INPUT=$(TOP)/placed.odb FLOW_SDC=constraints/ermenek_gw.$*.sdc FLOW_MODE=$* FLOW_TIMING=$@ \
	  FLOW_ESTIMATE_HOOK=$(FLOW_ESTIMATE_HOOK) \
	  $(PNR_RUN) flow/top/timing.tcl > $(TOP)/logs/timing.$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/timing.$*.log; exit 1; }

# Floorplan and scan targets of the placed top
$(TOP)/check.stamp: $(TOP)/placed.def FORCE
	$(call stamp,$@,$(TOP)/placed.def scripts/check_floorplan_top.tcl flow/top/settings.tcl $(TOP_SDC) $(VIEWS)/gw_slice.lef $(VIEWS)/gw_slice_slow.lib $(LEFS),$(TOOL_VERSIONS))
$(TOP)/floorplan.checked: $(TOP)/check.stamp
	@echo "Checking the floorplan of ermenek_gw"
	$(TOP_FLOW_ENV) FLOW_DEF=$(TOP)/placed.def FLOW_SDC=$(word 1,$(TOP_SDC)) \
	  $(PNR_RUN) scripts/check_floorplan_top.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log
	@grep -q "^Floorplan check passed" $(TOP)/logs/check_floorplan.log
	@touch $@

# Top clock tree, routing and finish, with the slices by their slow and fast views
# PORT_SKEW=1 (the default) clocks the top's input port registers ahead of the others
# (flow/port_skew.tcl); PORT_SKEW=0 builds the tree without it
PORT_SKEW ?= 1
TOP_STAGE_ENV = $(FLOW_ENV) FLOW_SETTINGS=flow/top/settings.tcl FLOW_ROUTE_SETTINGS=flow/top/route_settings.tcl \
  FLOW_PORT_SKEW=$(PORT_SKEW) FLOW_FANOUT_HOOK=$(FLOW_FANOUT_HOOK) FLOW_LIBS="$(LIBS) $(VIEWS)/gw_slice_slow.lib" FLOW_FAST_LIBS="$(FAST_LIBS) $(VIEWS)/gw_slice_fast.lib" \
  FLOW_REPORTS=$(TOP)/reports
TOP_VIEWS := $(VIEWS)/gw_slice.lef $(VIEWS)/gw_slice_slow.lib $(VIEWS)/gw_slice_fast.lib
TOP_STAGE := flow/read_corners.tcl flow/top/settings.tcl flow/top/route_settings.tcl
$(TOP)/cts.stamp: $(TOP)/placed.odb $(TOP_VIEWS) FORCE
	$(call stamp,$@,$(TOP)/placed.odb $(TOP)/scan_chains.placed.txt flow/clock_tree.tcl flow/port_skew.tcl flow/scan_order.tcl $(FLOW_FANOUT_HOOK) $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE) port_skew=$(PORT_SKEW))
$(TOP)/cts.odb: $(TOP)/cts.stamp
	@echo "Building the clock trees of ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_INPUT=$(TOP)/placed.odb FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_OUTPUT=$@ \
	  FLOW_CHAINS_PLACED=$(TOP)/scan_chains.placed.txt FLOW_CHAINS=$(TOP)/scan_chains.txt \
	  $(PNR_RUN) flow/clock_tree.tcl > $(TOP)/logs/cts.log 2>&1 \
	  || { tail -20 $(TOP)/logs/cts.log; exit 1; }
$(TOP)/scan_chains.txt: $(TOP)/cts.odb ;

$(TOP)/shift_hold.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$@,$(TOP)/cts.odb flow/shift_hold.tcl constraints/ermenek_gw.shift.sdc $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/shift_held.odb: $(TOP)/shift_hold.stamp
	@echo "Repairing the shift hold of ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_INPUT=$(TOP)/cts.odb FLOW_SDC=constraints/ermenek_gw.shift.sdc FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/shift_hold.tcl > $(TOP)/logs/shift_hold.log 2>&1 \
	  || { tail -20 $(TOP)/logs/shift_hold.log; exit 1; }

$(TOP)/route.stamp: $(TOP)/shift_held.odb FORCE
	$(call stamp,$@,$(TOP)/shift_held.odb flow/route.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/routed.odb: $(TOP)/route.stamp
	@echo "Routing ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_INPUT=$(TOP)/shift_held.odb FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_OUTPUT=$@ FLOW_GLOBAL=$(TOP)/global_routed.odb \
	  $(PNR_RUN) flow/route.tcl > $(TOP)/logs/route.log 2>&1 \
	  || { tail -20 $(TOP)/logs/route.log; exit 1; }

$(TOP)/repair.stamp: $(TOP)/routed.odb FORCE
	$(call stamp,$@,$(TOP)/routed.odb flow/route_repair.tcl $(FLOW_REPAIR_HOOK) $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/repaired.odb: $(TOP)/repair.stamp
	@echo "Repairing the timing of the routed ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_REPAIR_HOOK=$(FLOW_REPAIR_HOOK) FLOW_INPUT=$(TOP)/routed.odb FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/route_repair.tcl > $(TOP)/logs/repair.log 2>&1 \
	  || { tail -20 $(TOP)/logs/repair.log; exit 1; }

# The same repair in shift, for hold alone. At placement the top's shift hold
# got a margin for routing (cts(shift_hold_margin)); one scan input of the bus
# clock's chain still came out 9.4 ps short in flat timing on run t5.
$(TOP)/shift_repair.stamp: $(TOP)/repaired.odb FORCE
	$(call stamp,$@,$(TOP)/repaired.odb flow/route_repair.tcl $(FLOW_HOLD_REPAIR_HOOK) constraints/ermenek_gw.shift.sdc $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/shift_repaired.odb: $(TOP)/shift_repair.stamp
	@echo "Repairing the shift timing of the routed ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_REPAIR_HOOK=$(FLOW_HOLD_REPAIR_HOOK) FLOW_INPUT=$(TOP)/repaired.odb FLOW_SDC=constraints/ermenek_gw.shift.sdc FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/route_repair.tcl > $(TOP)/logs/shift_repair.log 2>&1 \
	  || { tail -20 $(TOP)/logs/shift_repair.log; exit 1; }

# Hold buffers that the routed wires no longer need, as in the slice
TOP_MODE_SDCS := func constraints/ermenek_gw.func.sdc mbist constraints/ermenek_gw.mbist.sdc shift constraints/ermenek_gw.shift.sdc
$(TOP)/recover.stamp: $(TOP)/shift_repaired.odb FORCE
	$(call stamp,$@,$(TOP)/shift_repaired.odb flow/hold_recover.tcl flow/read_modes.tcl $(FLOW_TRIAL_HOOK) $(filter %.sdc,$(TOP_MODE_SDCS)) $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/recovered.odb: $(TOP)/recover.stamp
	@echo "Recovering hold buffers of ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_TRIAL_HOOK=$(FLOW_TRIAL_HOOK) FLOW_MODE_SDCS="$(TOP_MODE_SDCS)" FLOW_INPUT=$(TOP)/shift_repaired.odb \
	  FLOW_OUTPUT=$@ $(PNR_RUN) flow/hold_recover.tcl > $(TOP)/logs/recover.log 2>&1 \
	  || { tail -20 $(TOP)/logs/recover.log; exit 1; }
	@grep "^recover: .* removed" $(TOP)/logs/recover.log

$(TOP)/eco.stamp: $(TOP)/recovered.odb FORCE
	$(call stamp,$@,$(TOP)/recovered.odb flow/eco_slew.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS))
$(TOP)/eco.odb: $(TOP)/eco.stamp
	@echo "Slew ECO on ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_INPUT=$(TOP)/recovered.odb FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/eco_slew.tcl > $(TOP)/logs/eco.log 2>&1 \
	  || { tail -20 $(TOP)/logs/eco.log; exit 1; }
	@grep "^eco: .* swapped" $(TOP)/logs/eco.log

# Endpoints under the routing margins in the level's own timing, mended by
# faster flavours and buffers; the stage fails on any that stays under
$(TOP)/eco_timing.stamp: $(TOP)/eco.odb FORCE
	$(call stamp,$@,$(TOP)/eco.odb flow/eco_timing.tcl flow/read_modes.tcl flow/parasitics.tcl flow/extract.tcl $(FLOW_TRIAL_HOOK) $(filter %.sdc,$(TOP_MODE_SDCS)) $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/eco_timed.odb: $(TOP)/eco_timing.stamp
	@echo "Timing ECO on ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_TRIAL_HOOK=$(FLOW_TRIAL_HOOK) FLOW_MODE_SDCS="$(TOP_MODE_SDCS)" FLOW_INPUT=$(TOP)/eco.odb FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/eco_timing.tcl > $(TOP)/logs/eco_timing.log 2>&1 \
	  || { tail -20 $(TOP)/logs/eco_timing.log; exit 1; }
	@grep "^eco: .* cells swapped" $(TOP)/logs/eco_timing.log | tail -1

# The timing ECO must fail where an endpoint stays under its margin: one round
# on the top against a setup margin longer than the core period
ECO_BROKEN := $(BUILD)/eco_broken
.PHONY: eco-broken
eco-broken: $(TOP)/eco.odb
	@rm -rf $(ECO_BROKEN)
	@mkdir -p $(ECO_BROKEN)
	@$(TOP_STAGE_ENV) FLOW_TRIAL_HOOK=$(FLOW_TRIAL_HOOK) FLOW_MODE_SDCS="$(TOP_MODE_SDCS)" FLOW_INPUT=$(TOP)/eco.odb \
	  FLOW_OUTPUT=$(ECO_BROKEN)/eco_timed.odb FLOW_ECO_MARGINS="800 12 1" \
	  scripts/checks/expect_failure.sh $(ECO_BROKEN) eco_timing "under 800 ps of setup" $(PNR_RUN) flow/eco_timing.tcl

# Drivers whose nets stay over the slew limit with no faster flavour left,
# one drive strength up
TOP_SLEW_SIZE := flow/top/slew_size.tcl flow/read_corners.tcl flow/parasitics.tcl flow/extract.tcl $(FLOW_TRIAL_HOOK)
$(TOP)/slew_size.stamp: $(TOP)/eco_timed.odb FORCE
	$(call stamp,$@,$(TOP)/eco_timed.odb $(TOP_SLEW_SIZE) $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS) $(PNR_DONT_USE))
$(TOP)/sized.odb: $(TOP)/slew_size.stamp
	@echo "Slew sizing on ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_TRIAL_HOOK=$(FLOW_TRIAL_HOOK) FLOW_INPUT=$(TOP)/eco_timed.odb FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/top/slew_size.tcl > $(TOP)/logs/slew_size.log 2>&1 \
	  || { tail -20 $(TOP)/logs/slew_size.log; exit 1; }
	@grep "^slew: .* sized up" $(TOP)/logs/slew_size.log

$(TOP)/finish.stamp: $(TOP)/sized.odb FORCE
	$(call stamp,$@,$(TOP)/sized.odb flow/finish.tcl flow/parasitics.tcl flow/extract.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_VIEWS) $(KIT),$(TOOL_VERSIONS))
$(TOP)/final.odb: $(TOP)/finish.stamp
	@echo "Filling and extracting ermenek_gw"
	@$(TOP_STAGE_ENV) FLOW_INPUT=$(TOP)/sized.odb FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_OUTPUT=$@ FLOW_DEF=$(TOP)/final.def \
	  FLOW_SPEF=$(TOP)/final.spef \
	  $(PNR_RUN) flow/finish.tcl > $(TOP)/logs/finish.log 2>&1 \
	  || { tail -20 $(TOP)/logs/finish.log; exit 1; }
$(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb ;

# GDS of each level, streamed with the cells' own layouts. The kit's SRAM
# models have an abstract only, so they stay empty cells.
GDS_MERGE = python3 scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --empty 'fakeram_*'
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE)/gds.stamp: $(SLICE)/final.def FORCE
	$(call stamp,$@,$(SLICE)/final.def scripts/gds_merge.py $(LEFS) $(CELL_GDS),$(TOOL_VERSIONS))
$(SLICE)/final.gds: $(SLICE)/gds.stamp
	@echo "Writing the GDS of gw_slice"
	$(GDS_MERGE) --def $(SLICE)/final.def --lef $(LEFS) --gds $(CELL_GDS) --out $@ > $(SLICE)/logs/gds.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/gds.log; exit 1; }
$(TOP)/gds.stamp: $(TOP)/final.def $(SLICE)/final.gds FORCE
	$(call stamp,$@,$(TOP)/final.def $(SLICE)/final.gds $(VIEWS)/gw_slice.lef scripts/gds_merge.py $(LEFS) $(CELL_GDS),$(TOOL_VERSIONS))
$(TOP)/final.gds: $(TOP)/gds.stamp
	@echo "Writing the GDS of ermenek_gw"
	$(GDS_MERGE) --def $(TOP)/final.def --lef $(LEFS) $(VIEWS)/gw_slice.lef --gds $(CELL_GDS) --blocks $(SLICE)/final.gds --out $@ \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
slice-gds: $(SLICE)/final.gds
top-gds: $(TOP)/final.gds

# Layout pictures of the routed levels, for the README. The top is drawn
# wider before it is scaled down, since rows under about two pixels are not drawn.
PICTURE_TOOL := openroad -no_splash -exit
PICTURE_ENV = PICTURE_LEFS="$(LEFS) $(VIEWS)/gw_slice.lef" QT_QPA_PLATFORM=offscreen
pictures: $(SLICE)/final.def $(TOP)/final.def
	@mkdir -p doc/images
	$(PICTURE_ENV) PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=$(abspath $(BUILD))/gw_slice.png PICTURE_WIDTH=1600 \
	  $(PICTURE_TOOL) scripts/layout_picture.tcl > $(SLICE)/logs/picture.log 2>&1
	$(PICTURE_ENV) PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(abspath $(BUILD))/ermenek_gw.png PICTURE_WIDTH=4800 \
	  $(PICTURE_TOOL) scripts/layout_picture.tcl > $(TOP)/logs/picture.log 2>&1
	convert $(BUILD)/gw_slice.png -resize 400x doc/images/gw_slice_routed.png
	convert $(BUILD)/ermenek_gw.png -resize 400x doc/images/ermenek_gw_routed.png

# Drop maps of the top's rails from a sign-off run's IR results, for the run records
IR_RUN ?= $(BUILD)/signoff/ermenek_gw
IR_TAG ?= top
drop-maps:
	@mkdir -p doc/images
	for net in VDD VSS; do \
	  python3 scripts/drop_map.py --voltage $(IR_RUN)/ir/$$net.voltage.csv --current $(IR_RUN)/ir/$$net.current.csv \
	    --def $(TOP)/final.def --net $$net --out doc/images/ir_$(IR_TAG)_$$net.png || exit 1; \
	done

# Figures of both levels' whole sign-off runs, for the run records
signoff-csv:
	python3 scripts/signoff_csv.py --out runs/signoff.csv $(BUILD)/signoff/gw_slice/report.json $(BUILD)/signoff/ermenek_gw/report.json

# Hand-off views of both levels: GDS, abstract, a timing view and parasitics for
# each corner, the netlist proven equal to the RTL, and one resolved SDC for each
# mode. Every view is read back into the tool that uses it.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift
HANDOFF_LIBS_slow = $(LIBS)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
HANDOFF_SLICE := $(HANDOFF)/gw_slice
HANDOFF_TOP := $(HANDOFF)/ermenek_gw
handoff_views = $(addprefix $(HANDOFF)/$1/,$1.gds $1.lef $1.v $1.scan_chains.txt $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib \
  $1_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$1.$(mode).sdc))

.PHONY: handoff-broken
handoff: $(SLICE)/handoff.read_back $(TOP)/handoff.read_back
	@echo "Hand-off views are in $(HANDOFF), each read back"

# Layouts, netlists and parasitics as the flow wrote them. The kit has one set of
# extraction rules, so every corner gets the same parasitics.
define copy_view
	@mkdir -p $(dir $@)
	cp $< $@
endef
$(HANDOFF_SLICE)/gw_slice.gds: $(SLICE)/final.gds
	$(copy_view)
$(HANDOFF_SLICE)/gw_slice.v: $(SLICE)/final.v $(SLICE)/equiv.passed
	$(copy_view)
$(HANDOFF_SLICE)/gw_slice.lef: $(VIEWS)/gw_slice.lef
	$(copy_view)
$(HANDOFF_SLICE)/gw_slice.scan_chains.txt: $(SLICE)/scan_chains.txt
	$(copy_view)
$(HANDOFF_SLICE)/gw_slice_%.lib: $(VIEWS)/gw_slice_%.lib
	$(copy_view)
$(HANDOFF_SLICE)/gw_slice_%.spef: $(SLICE)/final.spef
	$(copy_view)
$(HANDOFF_TOP)/ermenek_gw.gds: $(TOP)/final.gds
	$(copy_view)
$(HANDOFF_TOP)/ermenek_gw.v: $(TOP)/final.v $(TOP)/equiv.passed
	$(copy_view)
$(HANDOFF_TOP)/ermenek_gw_%.spef: $(TOP)/final.spef
	$(copy_view)
$(HANDOFF_TOP)/ermenek_gw.scan_chains.txt: $(TOP)/scan_chains.txt
	$(copy_view)
$(HANDOFF_TOP)/bumps.csv: $(TOP)/bumps.csv
	$(copy_view)

# The top's abstract, from the routed database
$(HANDOFF_TOP)/ermenek_gw.lef: $(TOP)/final.odb flow/handoff/abstract.tcl
	@echo "Writing the abstract of ermenek_gw"
	@mkdir -p $(dir $@) $(TOP)/logs
	FLOW_INPUT=$(TOP)/final.odb FLOW_OUTPUT=$@ $(PNR_RUN) flow/handoff/abstract.tcl > $(TOP)/logs/handoff.abstract.log 2>&1 \
	  || { tail -20 $(TOP)/logs/handoff.abstract.log; exit 1; }

# The top's timing view of each corner, with the slices by their views of that
# corner. The slice's views come from the top's own stages.
$(HANDOFF_TOP)/ermenek_gw_%.lib: $(TOP)/final.v $(TOP)/final.spef $(VIEWS)/gw_slice.lef $(VIEWS)/gw_slice_%.lib \
  flow/handoff/timing_view.tcl flow/read_kit.tcl $(TOP_SDC)
	@echo "Writing the $* timing view of ermenek_gw"
	@mkdir -p $(dir $@) $(TOP)/logs
	FLOW_LEFS="$(LEFS) $(VIEWS)/gw_slice.lef" FLOW_LIBS="$(HANDOFF_LIBS_$*) $(VIEWS)/gw_slice_$*.lib" FLOW_NETLISTS=$(TOP)/final.v \
	  FLOW_BLOCK=ermenek_gw FLOW_SPEF=$(TOP)/final.spef FLOW_SDC=$(word 1,$(TOP_SDC)) FLOW_CORNER=$* FLOW_OUTPUT=$@ \
	  $(PNR_RUN) flow/handoff/timing_view.tcl > $(TOP)/logs/handoff.$*.log 2>&1 || { tail -20 $(TOP)/logs/handoff.$*.log; exit 1; }

# One resolved SDC for each mode, written on the routed layout at the slow and fast corners
HANDOFF_SDC_ENV = FLOW_LEFS="$(LEFS) $(VIEWS)/gw_slice.lef" FLOW_SPEF=$(BUILD)/$(LEVEL)/final.spef FLOW_NETLISTS=$(BUILD)/$(LEVEL)/final.v \
  FLOW_BLOCK=$(LEVEL) FLOW_SDC=constraints/$(LEVEL).$*.sdc FLOW_MODE=$* FLOW_OUTPUT=$@
$(HANDOFF_SLICE)/gw_slice.%.sdc: LEVEL := gw_slice
$(HANDOFF_SLICE)/gw_slice.%.sdc: $(SLICE)/final.v $(SLICE)/final.spef constraints/gw_slice.%.sdc $(SLICE_SDC) \
  flow/handoff/constraints.tcl flow/read_corners.tcl
	@echo "Writing the $* constraints of gw_slice"
	@mkdir -p $(dir $@) $(SLICE)/logs
	$(HANDOFF_SDC_ENV) FLOW_LIBS="$(LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" \
	  $(PNR_RUN) flow/handoff/constraints.tcl > $(SLICE)/logs/handoff.$*.log 2>&1 || { tail -20 $(SLICE)/logs/handoff.$*.log; exit 1; }
$(HANDOFF_TOP)/ermenek_gw.%.sdc: LEVEL := ermenek_gw
$(HANDOFF_TOP)/ermenek_gw.%.sdc: $(TOP)/final.v $(TOP)/final.spef constraints/ermenek_gw.%.sdc $(TOP_SDC) $(TOP_VIEWS) \
  flow/handoff/constraints.tcl flow/read_corners.tcl
	@echo "Writing the $* constraints of ermenek_gw"
	@mkdir -p $(dir $@) $(TOP)/logs
	$(HANDOFF_SDC_ENV) FLOW_LIBS="$(LIBS) $(VIEWS)/gw_slice_slow.lib" FLOW_FAST_LIBS="$(FAST_LIBS) $(VIEWS)/gw_slice_fast.lib" \
	  $(PNR_RUN) flow/handoff/constraints.tcl > $(TOP)/logs/handoff.$*.log 2>&1 || { tail -20 $(TOP)/logs/handoff.$*.log; exit 1; }

# Read every view back, the top with the slice's hand-off views
READ_BACK = env READBACK_RUN="$(PNR_RUN)" PYTHON=$(PYTHON) READBACK_CORNERS="$(HANDOFF_CORNERS)" READBACK_MODES="$(HANDOFF_MODES)" \
  READBACK_EMPTY='fakeram_*' READBACK_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt scripts/read_back.sh
READ_BACK_SCRIPTS := scripts/read_back.sh scripts/read_back_gds.py flow/handoff/read_back.tcl flow/read_kit.tcl
$(SLICE)/handoff.read_back: $(call handoff_views,gw_slice) $(READ_BACK_SCRIPTS)
	@rm -f $@
	@FLOW_LEFS="$(LEFS)" READBACK_LIBS_slow="$(LIBS)" READBACK_LIBS_typical="$(TYPICAL_LIBS)" READBACK_LIBS_fast="$(FAST_LIBS)" \
	  READBACK_CHAINS="$(HANDOFF_SLICE)/gw_slice.scan_chains.txt $(HANDOFF_SLICE)/gw_slice.v" $(READ_BACK) gw_slice $(HANDOFF_SLICE) $(SLICE)/logs
	@touch $@
$(TOP)/handoff.read_back: $(call handoff_views,ermenek_gw) $(HANDOFF_TOP)/bumps.csv $(call handoff_views,gw_slice) $(READ_BACK_SCRIPTS)
	@rm -f $@
	@FLOW_LEFS="$(LEFS) $(HANDOFF_SLICE)/gw_slice.lef" READBACK_LIBS_slow="$(LIBS) $(HANDOFF_SLICE)/gw_slice_slow.lib" \
	  READBACK_LIBS_typical="$(TYPICAL_LIBS) $(HANDOFF_SLICE)/gw_slice_typical.lib" \
	  READBACK_LIBS_fast="$(FAST_LIBS) $(HANDOFF_SLICE)/gw_slice_fast.lib" \
	  READBACK_CHAINS="$(HANDOFF_SLICE)/gw_slice.scan_chains.txt $(HANDOFF_SLICE)/gw_slice.v $(HANDOFF_TOP)/ermenek_gw.scan_chains.txt \
	  $(HANDOFF_TOP)/ermenek_gw.v" $(READ_BACK) ermenek_gw $(HANDOFF_TOP) $(TOP)/logs
	@touch $@

# The read-back on copies of the slice's views with one view broken must fail on that view
HANDOFF_BROKEN := $(BUILD)/handoff_broken
HANDOFF_BREAKS := layout:'layout build/' abstract:'abstract build/' timing:'timing view build/' netlist:'netlist build/' \
  parasitics:'parasitics build/' parasitics_net:'drivers with a load without parasitics' chains:'scan chain order:' \
  constraints:'reads or names a file'
handoff-broken: $(SLICE)/handoff.read_back
	@rm -rf $(HANDOFF_BROKEN)
	@mkdir -p $(HANDOFF_BROKEN)/logs
	@for pair in $(HANDOFF_BREAKS); do \
	  view=$${pair%%:*}; \
	  tests/handoff/break_view.sh $$view gw_slice $(HANDOFF_SLICE) $(HANDOFF_BROKEN)/$$view/gw_slice > /dev/null || exit 1; \
	  FLOW_LEFS="$(LEFS)" READBACK_LIBS_slow="$(LIBS)" READBACK_LIBS_typical="$(TYPICAL_LIBS)" READBACK_LIBS_fast="$(FAST_LIBS)" \
	    READBACK_CHAINS="$(HANDOFF_BROKEN)/$$view/gw_slice/gw_slice.scan_chains.txt $(HANDOFF_BROKEN)/$$view/gw_slice/gw_slice.v" \
	    scripts/checks/expect_failure.sh $(HANDOFF_BROKEN)/logs read_back_gw_slice "$${pair#*:}" \
	    $(READ_BACK) gw_slice $(HANDOFF_BROKEN)/$$view/gw_slice $(HANDOFF_BROKEN)/$$view/logs || exit 1; \
	done
	@echo "Read-back on broken views: each failed on its view"

# Both levels to GDS, the whole sign-off of each, and the project's own checks
signoff: slice-gds top-gds top-views slice-equiv top-equiv
	scripts/signoff.sh

# A release: the whole sign-off of each level with the release bars (every
# check; nothing may be open), the own checks, then the hand-off views. The
# views are built and read back even when a check fails, and the target fails.
release: slice-gds top-gds top-views slice-equiv top-equiv
	SIGNOFF_ARGS=--release scripts/signoff.sh; status=$$?; \
	  $(MAKE) handoff || status=1; \
	  echo "release: $$( [ $$status -eq 0 ] && echo passed || echo FAILED )"; exit $$status

# Checks that continuous integration runs on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(SLICE) $(TOP) $(BUILD)/equiv

.PRECIOUS: $(SLICE)/timing.%.stamp $(TOP)/timing.%.stamp

FORCE:

include tools/equiv.mk
include mk/tests.mk
include mk/checks.mk
include mk/correlate.mk
include mk/classes.mk
