# Tools and their options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS := 8

# Synthesis runs one script for every level, steered by the SYNTH_ variables
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium
SYNTH_DERATE := 0.05
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout runs the OpenROAD Tcl of flow/
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Versions, which every stage stamp records
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(PNR) -version 2>/dev/null)

# The router's own repair of a routed database, which the repair stage sources
FLOW_REPAIR_HOOK := tools/hooks/repair_routed.tcl

# The same repair for hold alone, which the top's shift repair sources
FLOW_HOLD_REPAIR_HOOK := tools/hooks/repair_routed_hold.tcl

# The same repair for slew and capacitance alone, which the slice's scan enable repair sources
FLOW_DESIGN_REPAIR_HOOK := tools/hooks/repair_routed_design.tcl

# The router's trials of edits on a routed database, which the hold buffer recovery sources
FLOW_TRIAL_HOOK := tools/hooks/edit_trial.tcl

# Wire estimates from the extraction rules, for timing a placed level as the routed wires will time
FLOW_ESTIMATE_HOOK := tools/hooks/estimate_rules.tcl
# The registers that ports reach, by the layout tool's fan-out walk (clock plan of the top)
FLOW_FANOUT_HOOK := tools/hooks/fanout_registers.tcl

# The router's trace of the wires for opens and dead ends, which the routing check sources
CHECK_WIRING_HOOK := tools/hooks/check_wiring.tcl

# Timing as sign-off's timer reads it, which the correlation with sign-off sources
FLOW_SIGNOFF_TIMING_HOOK := tools/hooks/signoff_timing.tcl
