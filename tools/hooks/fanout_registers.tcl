# Registers that ports reach, by the layout tool's own fan-out walk

# Returns the names of the instances whose checked data pins the given ports
# reach through logic. The layout tool has get_fanout in place of all_fanout.
proc flow_fanout_registers {ports} {
  set names [dict create]
  foreach pin [get_fanout -from $ports -endpoints_only] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0} {
      dict set names [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  return [dict keys $names]
}
