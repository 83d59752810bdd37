# Netlist from a layout database

read_db $::env(FLOW_INPUT)

# Find the cells without signal pins, such as taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Leaving out the instances of [llength $physical] masters without signal pins"

# Write the netlist without them
write_verilog -remove_cells $physical $::env(FLOW_NETLIST)
puts "Wrote $::env(FLOW_NETLIST)"
