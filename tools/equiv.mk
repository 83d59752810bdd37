# Equivalence of the last netlist with the RTL

EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET := 600

# The last stage of the flow, whose database is proved
EQUIV_STAGE := final

# Scan outputs are tied off in the RTL and stitched by the layout, so both sides lose them
EQUIV_DROP := scan_out

# Clocks and black boxes of each level
EQUIV_CLOCKS_gw_slice := core_clk
EQUIV_CLOCKS_ermenek_gw := core_clk hclk scan_clk
EQUIV_BOXES_ermenek_gw := gw_slice

# The control rule leaves the top, with its three clocks, without an answer, so it is off there.
# Glitches on the clock muxes and the crossings of the top are then unchecked by this proof.
EQUIV_CONTROL_gw_slice := on
EQUIV_CONTROL_ermenek_gw := off

comma := ,
equiv_list = $(subst ' ','$(comma) ',$(strip $(foreach word,$1,'$(word)')))

.PHONY: slice-equiv top-equiv
slice-equiv: $(SLICE)/equiv.passed
top-equiv: $(TOP)/equiv.passed

# Netlist of the last stage, without taps, fill and decaps
$(BUILD)/%/netlist.stamp: $(BUILD)/%/$(EQUIV_STAGE).odb FORCE
	$(call stamp,$@,$(BUILD)/$*/$(EQUIV_STAGE).odb flow/write_netlist.tcl,$(TOOL_VERSIONS))
$(BUILD)/%/$(EQUIV_STAGE).v: $(BUILD)/%/netlist.stamp
	@echo "Writing the $(EQUIV_STAGE) netlist of $*"
	@mkdir -p $(BUILD)/$*/logs
	FLOW_INPUT=$(BUILD)/$*/$(EQUIV_STAGE).odb FLOW_NETLIST=$@ \
	  $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/$*/logs/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/netlist.log; exit 1; }

# Proof against the RTL, with the stages of the same synthesis run as hints
$(BUILD)/%/equiv.stamp: $(BUILD)/%/$(EQUIV_STAGE).v $(BUILD)/%/synth.v FORCE
	$(call stamp,$@,$(BUILD)/$*/$(EQUIV_STAGE).v $(BUILD)/$*/synth.v $(RTL) $(LIBS) tools/equiv.mk tools/equiv.job.in \
	  tools/drop_ports.tcl,$(EQUIV_VERSION) $(TOOL_VERSIONS) $(EQUIV_CLOCKS_$*) $(EQUIV_BOXES_$*) $(EQUIV_CONTROL_$*) $(EQUIV_DROP))
$(BUILD)/%/equiv.passed: $(BUILD)/%/equiv.stamp
	@echo "Proving the $(EQUIV_STAGE) netlist of $* equal to the RTL"
	@test -d $(BUILD)/$*/stages || { echo "$(BUILD)/$*/stages is missing: synthesize $* again"; exit 1; }
	@rm -rf $@ $(EQUIV_DIR)/$*
	@mkdir -p $(EQUIV_DIR)/$*/in

# Write the reference and the netlist copy without the scan outputs
	@echo "Writing the reference of $* from the RTL"
	@$(SYNTH) ref --top $* $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) $(addprefix --lib ,$(LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_DROP)) -o $(EQUIV_DIR)/$*/in/ref.v --findings $(EQUIV_DIR)/$*/in/ref.findings \
	  $(RTL) > $(EQUIV_DIR)/$*/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/ref.log; exit 1; }
	@tclsh tools/drop_ports.tcl $(BUILD)/$*/$(EQUIV_STAGE).v $(EQUIV_DIR)/$*/in/net.v $* $(EQUIV_DROP)
	@cp -r $(BUILD)/$*/stages $(EQUIV_DIR)/$*/in/stages

# Fill in the job
	@sed -e "s|@TOP@|$*|" -e "s|@LIBS@|$(call equiv_list,$(LIBS))|" -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$*))|" \
	  -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_$*)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/equiv.job.in > $(EQUIV_DIR)/$*/job.yaml

# Run it in the real folder, since the checker refuses a path through a symbolic link
	cd "$$(readlink -f $(EQUIV_DIR)/$*)" && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; echo "No proof for $*: see $(EQUIV_DIR)/$*/run.log"; exit 1; }
	@grep -h -o "Verdict: .*" $(EQUIV_DIR)/$*/run.log
	@touch $@

.PRECIOUS: $(BUILD)/%/netlist.stamp $(BUILD)/%/$(EQUIV_STAGE).v $(BUILD)/%/equiv.stamp
