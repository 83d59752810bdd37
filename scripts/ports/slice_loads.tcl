# Load on each slice output at the routed top
#
# Writes one line a slice output pin: the pin, the wire capacitance of its net
# at the top, the capacitance of the input pins that the net reaches, and their
# sum (fF). A pin without a net is left out.

foreach input [list $::env(LOADS_DB) $::env(LOADS_SPEF) $::env(LOADS_SLICE_LIB)] {
  if {![file exists $input]} {
    puts "Error: missing input $input"
    exit 1
  }
}
source [file join [file dirname [info script]] .. .. flow read_kit.tcl]
read_liberty $::env(LOADS_SLICE_LIB)
read_db $::env(LOADS_DB)
read_spef $::env(LOADS_SPEF)

set out [open $::env(LOADS_OUT) w]
set count 0
foreach pin [get_pins u_slice*/*] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  with_output_to_variable text { report_net -digits 3 $net }
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    puts "Error: no wire capacitance for [get_full_name $net]"
    exit 1
  }
  set loads 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+) input \S+ ([0-9.]+)-([0-9.]+)} $line -> name low high]} {
      set loads [expr {$loads + $high}]
    }
  }
  puts $out [format "%s %.3f %.3f %.3f" [get_full_name $pin] $wire $loads [expr {$wire + $loads}]]
  incr count
}
close $out
puts "loads: $count slice outputs written to $::env(LOADS_OUT)"
