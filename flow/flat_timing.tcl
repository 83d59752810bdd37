# Flat timing of the top with its slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set name ${mode}_${corner}
file mkdir $reports

# Stop at once on a missing input
foreach input [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC) \
  $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF)] {
  if {![file exists $input]} {
    puts "Error: missing input $input"
    exit 1
  }
}

# Link the top to the slice's netlist, keeping the hierarchy for the slice parasitics
source [file join [file dirname [info script]] read_kit.tcl]
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier ermenek_gw

# Annotate each slice and then the spine. The constraints pick the register
# that port delays count from by its clock arrival, so the wires come first,
# as in sign-off.
proc read_flat_parasitics {} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    puts "Reading $::env(FLAT_SLICE_SPEF) into $slice"
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  puts "Reading $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
}
read_flat_parasitics
if {[info exists ::env(FLOW_SIGNOFF_TIMING_HOOK)] && $::env(FLOW_SIGNOFF_TIMING_HOOK) ne ""} {
  source $::env(FLOW_SIGNOFF_TIMING_HOOK)
}

# Read the mode's constraints, and stop on an error. Behind a built tree the
# port delays count from the mean arrival at the registers.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
puts "Reading constraints $::env(FLAT_SDC)"
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  puts "Constraint error: $message"
  exit 1
}
puts "Constraints read"

# List the registers on hclk, for the check that one spine chain holds them alone
if {$mode eq "func"} {
  set registers [open $reports/$name.hclk_registers.txt w]
  foreach cell [all_registers -clock [get_clocks hclk] -cells] {
    puts $registers [get_full_name $cell]
  }
  close $registers
}

# The placed stand-ins have no clock tree, so their clocks stay ideal.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Annotate again, since the constraints set port loads after the first reading
read_flat_parasitics
report_parasitic_annotation -report_unannotated > $reports/$name.annotation.txt

# Sort the drivers without full parasitics into constant ones, whose nets carry no timing, and the rest
set drivers {}
set constant 0
set annotation [open $reports/$name.annotation.txt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found (\d+) } $line]} {
    continue
  }
  set driver [string trim $line]
  set object [get_pins -quiet $driver]
  if {$object eq "" && [get_ports -quiet $driver] ne ""} {
    set object [sta::get_port_pin [get_ports $driver]]
  }
  if {$object ne "" && [sta::pin_sim_logic_value $object] in {0 1}} {
    incr constant
  } else {
    lappend drivers $driver
  }
}
close $annotation
set open_list [open $reports/$name.unannotated.txt w]
puts $open_list [join $drivers \n]
close $open_list
puts "Drivers without full parasitics: $constant constant, [llength $drivers] others"

# Worst slacks and paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [open $reports/$name.summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks $::env(FLAT_CLOCKS)"
puts $summary "constant_drivers_unannotated $constant"
puts $summary "drivers_unannotated [llength $drivers]"
puts $summary [format "setup_worst_ps %.1f" $setup]
puts $summary [format "setup_total_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_worst_ps %.1f" $hold]
puts $summary [format "hold_total_ps %.1f" [sta::total_negative_slack -min]]
close $summary
puts [format "Flat timing %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/$name.setup.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/$name.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/$name.hold.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/$name.hold.txt
