# Output ports off a netlist copy

# Usage: tclsh drop_ports.tcl NETLIST COPY TOP PORT...
lassign $argv source target top
set ports [lrange $argv 3 end]

# Read the netlist
set channel [open $source r]
set text [read $channel]
close $channel

# Take the ports out of the module header
set pattern "module[string map {. \\.} " $top "]\\(\[^;\]*\\);"
if {![regexp -indices $pattern $text header]} {
  error "no module $top in $source"
}
set head [string range $text {*}$header]
regexp {^module\s+\S+\s*\(([^)]*)\);$} $head -> list
set kept {}
set dropped {}
foreach entry [split $list ,] {
  set name [string trim $entry]
  if {$name in $ports} {
    lappend dropped $name
  } else {
    lappend kept $name
  }
}
foreach port $ports {
  if {$port ni $dropped} {
    error "module $top has no port $port"
  }
}
set text [string replace $text {*}$header "module $top ([join $kept {, }]);"]

# Keep each dropped port as a wire, so that its drivers stay
foreach port $ports {
  set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]
  if {$count != 1} {
    error "found $count declarations of output $port"
  }
  puts "Dropped output $port"
}

# Write the copy
set channel [open $target w]
puts -nonewline $channel $text
close $channel
