# Read-back of the hand-off views

set level $::env(READBACK_LEVEL)
set folder $::env(READBACK_DIR)
set name read_back_$level

proc fail {reason} {
  puts "FAILED $::name: $reason"
  exit 1
}

# Run a read and fail on an error or on a warning that is not allowed
proc read_view {what command {allowed {}}} {
  puts "read-back: reading $what"
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $command} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    regexp {\[ERROR [^\n]*} $text message
    fail "$what: [string trim $message]"
  }
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind id] && $id ni $allowed} {
      fail "$what: [string trim $line]"
    }
  }
  return $text
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

proc same_names {what expected found} {
  set missing [lmap item $expected {expr {$item in $found ? [continue] : $item}}]
  set extra [lmap item $found {expr {$item in $expected ? [continue] : $item}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] ports missing ([lrange $missing 0 2]), [llength $extra] extra ([lrange $extra 0 2])"
  }
}

# Kit views, with the hardened blocks that the level holds
source [file join [file dirname [info script]] .. read_kit.tcl]

# Netlist
set netlist [require_file $folder/$level.v]
read_view "netlist $netlist" [list read_verilog $netlist]
read_view "link of $netlist" [list link_design $level]
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set cells [sta::network_leaf_instance_count]
if {$cells == 0 || [llength $ports] == 0} {
  fail "netlist $netlist: $cells cells and [llength $ports] ports"
}
set tied 0
foreach port [get_ports -filter "direction == output"] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    incr tied
  }
}
puts "read-back: $level links with $cells cells and [llength $ports] ports, $tied outputs tied"

# Constraints of one mode, which must name only what the netlist holds and no file of this machine
if {$::env(READBACK_PART) eq "constraints"} {
  set sdc [require_file $folder/$level.$::env(READBACK_MODE).sdc]
  set handle [open $sdc]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {^\s*source\s} $line] || [regexp {(^|[\s\{\"\[])/[A-Za-z]} $line]} {
      fail "$sdc line $number reads or names a file: [string range $line 0 80]"
    }
  }
  close $handle
  read_view "constraints $sdc" [list read_sdc $sdc]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    fail "$sdc: no clock"
  }
  puts "read-back: $sdc defines [join $clocks {, }]"
  puts "PASSED $name: $::env(READBACK_MODE) constraints"
  exit 0
}

# Loads of a driver, a port or a pin: input pins and output ports on its net
proc driver_loads {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set pin [sta::get_port_pin $port]
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "parasitics: the unannotated driver $name is neither a port nor a pin"
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

# Parasitics of the corner, which must reach every driver with a load. A
# driver that nothing reads, such as an input left unread, has no wire, so
# the extraction writes no net for it; it is named in the log.
set corner $::env(READBACK_CORNER)
set spef [require_file $folder/${level}_$corner.spef]
read_view "parasitics $spef" [list read_spef $spef]
set report [read_view "parasitics $spef" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail "parasitics $spef: no annotation count"
}
# The unannotated drivers follow their count, a name a line
set unloaded {}
set loaded {}
set listing 0
foreach line [split $report \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set driver [string trim $line]
    if {[driver_loads $driver]} {
      lappend loaded $driver
    } else {
      lappend unloaded $driver
    }
  }
}
if {[llength $loaded] + [llength $unloaded] != $unannotated} {
  fail "parasitics $spef: $unannotated unannotated drivers counted, [expr {[llength $loaded] + [llength $unloaded]}] named"
}
if {[llength $loaded] || $partial} {
  fail "parasitics $spef: [llength $loaded] drivers with a load without parasitics ([join [lrange $loaded 0 2] {, }]), $partial in part"
}
if {[llength $unloaded]} {
  puts "read-back: $spef has no net for [llength $unloaded] drivers without a load: [join $unloaded {, }]"
}
puts "read-back: $spef reaches every driver with a load"

# Timing view of the corner. The timer warns of each output without an arc,
# and only the outputs that the netlist ties to a constant may lack one.
set liberty [require_file $folder/${level}_$corner.lib]
set text [read_view "timing view $liberty" [list read_liberty $liberty] {STA-9716}]
set without 0
foreach line [split $text \n] {
  if {[regexp {STA-9716} $line]} {
    incr without [expr {[regexp {same holds in (\d+) more} $line -> more] ? $more + 1 : 1}]
  }
}
if {$without != $tied} {
  fail "timing view $liberty: $without outputs without an arc, $tied tied in the netlist"
}
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$cell eq ""} {
  fail "timing view $liberty: no cell $level in library ${level}_$corner"
}
same_names "timing view $liberty" $ports [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
puts "read-back: $liberty has the cell $level with every port"

# Abstract
set lef [require_file $folder/$level.lef]
read_view "abstract $lef" [list read_lef $lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "abstract $lef: no block $level"
}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend signals [$mterm getName]
  }
}
same_names "abstract $lef" $ports [lsort $signals]
if {[lsort $supplies] ne {VDD VSS}} {
  fail "abstract $lef: supply pins [lsort $supplies], not VDD and VSS"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts "read-back: $lef is a block of $width by $height um with every port and VDD and VSS"
puts "PASSED $name: $corner views"
