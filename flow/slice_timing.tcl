# Slice timing at placement

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_kit.tcl]
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set mode $::env(FLOW_MODE)
set report [open $::env(FLOW_TIMING) w]
puts $report "Mode $mode, slow corner, placement parasitics"
puts $report [format "Setup worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "Hold worst slack %.1f ps" [sta::worst_slack -min]]

# Worst setup slack by unit of the endpoint
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count $timing(endpoints) -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [[$path_end vertex] pin]]
  set parts [split $name .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  if {[llength $parts] > 2} {
    append unit . [lindex $parts 1]
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}
puts $report "\nWorst setup slack by unit, over the $timing(endpoints) worst endpoints"
foreach entry [lsort -real -index 1 [lmap {unit value} $worst {list $unit [lindex $value 0] [lindex $value 1]}]] {
  puts $report [format "%-40s %9.1f  %s" {*}$entry]
}
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(FLOW_TIMING)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(FLOW_TIMING)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(FLOW_TIMING)
