# Hold of the input port paths at one corner, against what their hold buffers give

source [file join [file dirname [info script]] .. .. flow read_kit.tcl]
read_db $::env(INPUT_DB)

# Read the wires before the mode, so that the budgets count from the
# register at the mean arrival with these wires, as sign-off's timing does
set ::clock_tree_built 1
read_spef $::env(INPUT_SPEF)
read_sdc $::env(INPUT_SDC)
set_propagated_clock [all_clocks]

# Write the worst path from each class to each endpoint it reaches
set output [open $::env(INPUT_OUT) w]
foreach {class patterns} {
  header_data {hdr*_data*}
  header_control {hdr*_valid hdr*_last}
  rewrite_ready {rw*_ready}
  pass {pass_in*}
} {
  set paths [find_timing_paths -from [get_ports $patterns] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $paths {
    set given 0.0
    set buffers 0
    set previous ""
    foreach point [get_property $path_end points] {
      set arrival [get_property $point arrival]
      if {[regexp {^(eco_)?hold[0-9]+/Y$} [get_full_name [get_property $point pin]]] && $previous ne ""} {
        set given [expr {$given + $arrival - $previous}]
        incr buffers
      }
      set previous $arrival
    }
    puts $output [format "%s %s %.2f %d %.2f" $class [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] $buffers $given]
  }
  puts "input hold: $class, [llength $paths] endpoints"
}
close $output
