# Endpoint slacks of a finished level, one mode and corner

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# Read the layout at this corner alone, as sign-off times it
source [file join [file dirname [info script]] read_kit.tcl]
read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)
if {[info exists ::env(FLOW_SIGNOFF_TIMING_HOOK)] && $::env(FLOW_SIGNOFF_TIMING_HOOK) ne ""} {
  source $::env(FLOW_SIGNOFF_TIMING_HOOK)
}

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again. The constraints ask for clock arrivals before
# their loads are set, and the timer keeps the nets' reduced models from then on.
read_spef $::env(FLOW_SPEF)

# Write the register that each clock's port delays count from, then the worst
# path to every endpoint, for setup and for hold
set out [open $::env(FLOW_OUTPUT) w]
puts $out "# mode $mode corner $corner"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set reference [lindex [at_mean_arrival [get_name $clock]] end]
    if {$reference ne [get_name $clock]} {
      puts $out "# reference [get_name $clock] [get_full_name $reference]"
    }
  }
}
puts $out "# side\tcheck\tslack_ps\tendpoint\tstartpoint"
set count 0
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [$path_end check_role]
    set endpoint [get_full_name [$path_end pin]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts $out [format "%s\t%s\t%.3f\t%s\t%s" $side $role $slack $endpoint $startpoint]
    incr count
  }
}
close $out
puts [format "correlate: %s %s, %d endpoints, setup %.1f ps, hold %.1f ps" $mode $corner $count \
  [sta::worst_slack -max] [sta::worst_slack -min]]
