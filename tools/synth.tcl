# Synthesis of one level

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the cell libraries first, since the first one sets the units, then the SRAMs
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Keep flops that have a scan twin, and leave clock gates to the RTL
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name each cell after its module, while logic is still optimized across module borders
set_keep_hierarchy -all -across

# Read the design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $::env(SYNTH_SOURCES)
link_design

# Keep the clock gates that the RTL instantiates, also an always-enabled one
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Add a late derate beyond that of the SDC, since placement loses more than the estimate shows
set_layout_estimate -figures [list derate $::env(SYNTH_DERATE)]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the inner stages beside the netlist, as hints for the equivalence check
set stages [file join [file dirname $::env(SYNTH_NETLIST)] stages]
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# Write the reports and the flat netlist
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
