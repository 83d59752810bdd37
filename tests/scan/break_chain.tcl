# Broken scan chain for the flush check

if {[llength $argv] != 5} {
  puts stderr "usage: break_chain.tcl NETLIST CHAIN_ORDER CHAIN POSITION OUTPUT"
  exit 1
}
lassign $argv netlist_file order_file chain position output

proc fail {message} {
  puts stderr "break_chain: $message"
  exit 1
}

# Read the chain's flops from either form of chain order
set flops {}
set current ""
set channel [open $order_file]
foreach line [split [read -nonewline $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set current $number
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$current == $chain} {
      lappend flops $name
    }
  } elseif {[scan $line "%d %d %d %s" number index inversions name] == 4 && $number == $chain} {
    lappend flops $name
  }
}
close $channel
if {$position < 1 || $position >= [llength $flops]} {
  fail "chain $chain has [llength $flops] flops, so position $position cannot be bypassed"
}
set bypassed [lindex $flops [expr {$position - 1}]]
set target [lindex $flops $position]

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Find the scan input net of a flop in the netlist
proc scan_input {text name} {
  set escaped "\\$name "
  set start [string first " $escaped " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    fail "no instance $name in the netlist"
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {![regexp -indices {\.SI\(([^()]*)\)} $statement -> net]} {
    fail "instance $name has no SI connection"
  }
  lassign $net first last
  return [list [expr {$start + $first}] [expr {$start + $last}] [string range $statement $first $last]]
}

# Connect the flop's scan input to that of the flop before it, so that one flop drops out
lassign [scan_input $text $bypassed] - - bypassed_net
lassign [scan_input $text $target] first last target_net
set text [string replace $text $first $last $bypassed_net]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "break_chain: chain $chain loses $bypassed at position [expr {$position - 1}]: SI of $target moved from $target_net to $bypassed_net"
