# Scan chain parameters

if {[llength $argv] != 3 && [llength $argv] != 5} {
  puts stderr "usage: chain_params.tcl OUTPUT SLICE_CHAINS SLICE_NETLIST \[TOP_CHAINS TOP_NETLIST\]"
  exit 1
}
lassign $argv output slice_file slice_netlist top_file top_netlist

proc fail {message} {
  puts stderr "chain_params: $message"
  exit 1
}

proc numbers {first count} {
  set list {}
  for {set index 0} {$index < $count} {incr index} {
    lappend list [expr {$first + $index}]
  }
  return $list
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

# Hold a chain order to the scan flops of its netlist, so that a stale order fails
proc match_netlist {netlist order_file names} {
  set flops [dict create]
  foreach line [read_lines $netlist] {
    if {[regexp {^\s*SDFH\S*\s+\\?(\S+)\s*\(} $line -> name]} {
      dict set flops $name 0
    }
  }
  foreach name $names {
    if {![dict exists $flops $name]} {
      fail "$order_file names $name, which is no scan flop of $netlist"
    }
    dict incr flops $name
    if {[dict get $flops $name] > 1} {
      fail "$order_file names $name twice"
    }
  }
  set unchained [dict size [dict filter $flops value 0]]
  if {$unchained > 0} {
    fail "$unchained scan flops of $netlist are on no chain of $order_file"
  }
  puts "chain_params: every one of the [dict size $flops] scan flops of $netlist is on a chain of $order_file"
}

# Hold each chain's order to the netlist's wiring, from its scan_in port through
# buffers, delay cells and inverters to SI and on from QN, so that a stale order fails too
proc match_order {netlist order_file chains} {
  set text [join [read_lines $netlist] " "]
  set through [dict create]
  set scan_input [dict create]
  set scan_output [dict create]
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} {
      continue
    }
    set nets [dict create]
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s)]+)\s*\)} $pins] {
      dict set nets $pin $net
    }
    if {[string match SDFH* $cell] && [dict exists $nets SI] && [dict exists $nets QN]} {
      dict lappend scan_input [dict get $nets SI] $name
      dict set scan_output $name [dict get $nets QN]
    } elseif {[regexp {^(BUF|HB|INV)} $cell] && [dict exists $nets A] && [dict exists $nets Y]} {
      dict lappend through [dict get $nets A] [dict get $nets Y]
    }
  }
  dict for {chain names} $chains {
    set net "scan_in\[$chain\]"
    set position 0
    foreach name $names {
      set found {}
      set frontier [list $net]
      set seen [dict create]
      while {[llength $frontier] && [llength $found] == 0} {
        set next {}
        foreach candidate $frontier {
          if {[dict exists $seen $candidate]} {
            continue
          }
          dict set seen $candidate 1
          if {[dict exists $scan_input $candidate]} {
            lappend found {*}[dict get $scan_input $candidate]
          }
          if {[dict exists $through $candidate]} {
            lappend next {*}[dict get $through $candidate]
          }
        }
        set frontier $next
      }
      if {$found ne [list $name]} {
        fail "chain $chain of $order_file has $name at position $position, where $netlist wires [expr {$found eq {} ? {no scan flop} : [join $found {, }]}]"
      }
      set net [dict get $scan_output $name]
      incr position
    }
  }
  puts "chain_params: every chain of $order_file runs in $netlist as it says"
}

# Read the slice order: chain, position, inversions before the flop, instance
set slice_names {}
set slice_order [dict create]
set slice_length [dict create]
set slice_invert [dict create]
foreach line [read_lines $slice_file] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[scan $line "%d %d %d %s" chain position inversions name] != 4} {
    fail "unparsed line in $slice_file: $line"
  }
  set expected [expr {[dict exists $slice_length $chain] ? [dict get $slice_length $chain] : 0}]
  if {$position != $expected} {
    fail "chain $chain of $slice_file has position $position where $expected was due"
  }
  if {$inversions != $position % 2} {
    fail "chain $chain of $slice_file gives $inversions inversions before position $position"
  }
  lappend slice_names $name
  dict lappend slice_order $chain $name
  dict set slice_length $chain [expr {$position + 1}]
  dict set slice_invert $chain [expr {($inversions + 1) % 2}]
}
if {[dict size $slice_length] == 0} {
  fail "no chain in $slice_file"
}
set slice_chains [lsort -integer [dict keys $slice_length]]
if {$slice_chains ne [numbers 0 [llength $slice_chains]]} {
  fail "slice chains are not numbered from 0 without gaps: $slice_chains"
}
puts "chain_params: $slice_file holds [llength $slice_chains] chains"
match_netlist $slice_netlist $slice_file $slice_names
match_order $slice_netlist $slice_file $slice_order

set lengths {}
set inverts {}
set sources {}
if {$top_file eq ""} {
  foreach chain $slice_chains {
    lappend lengths [dict get $slice_length $chain]
    lappend inverts [dict get $slice_invert $chain]
    lappend sources "slice chain $chain"
  }
} else {
  # Read the spine's order: a header line for each chain, then its instances
  set top_length [dict create]
  set top_invert [dict create]
  set top_count [dict create]
  set top_names {}
  set top_order [dict create]
  set current ""
  foreach line [read_lines $top_file] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) (\w+) length (\d+) inverting ([01])$} $line -> chain kind length invert]} {
      set current $chain
      dict set top_length $chain $length
      dict set top_invert $chain $invert
      dict set top_count $chain 0
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $current ne ""} {
      lappend top_names $name
      dict lappend top_order $current $name
      dict incr top_count $current
    } else {
      fail "unparsed line in $top_file: $line"
    }
  }
  if {[dict size $top_length] == 0} {
    fail "no chain in $top_file"
  }
  dict for {chain length} $top_length {
    if {[dict get $top_count $chain] != $length} {
      fail "chain $chain of $top_file lists [dict get $top_count $chain] flops under length $length"
    }
    if {[dict get $top_invert $chain] != $length % 2} {
      fail "chain $chain of $top_file has length $length but inverting [dict get $top_invert $chain]"
    }
  }
  puts "chain_params: $top_file holds [dict size $top_length] chains"
  match_netlist $top_netlist $top_file $top_names
  match_order $top_netlist $top_file $top_order

  # Number the chains as the top's scan ports do
  set per_slice [llength $slice_chains]
  set first_spine [expr {4 * $per_slice}]
  for {set slice 0} {$slice < 4} {incr slice} {
    foreach chain $slice_chains {
      lappend lengths [dict get $slice_length $chain]
      lappend inverts [dict get $slice_invert $chain]
      lappend sources "slice $slice chain $chain"
    }
  }
  set spine_chains [lsort -integer [dict keys $top_length]]
  if {$spine_chains ne [numbers $first_spine [llength $spine_chains]]} {
    fail "spine chains $spine_chains do not follow the slices' $first_spine chains"
  }
  foreach chain $spine_chains {
    lappend lengths [dict get $top_length $chain]
    lappend inverts [dict get $top_invert $chain]
    lappend sources "spine chain $chain"
  }
}

# Write the parameters
set channel [open $output w]
puts $channel "// Scan chain parameters from $slice_file[expr {$top_file eq {} ? {} : " and $top_file"}]"
puts $channel "localparam int CHAINS = [llength $lengths];"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
close $channel
foreach length $lengths invert $inverts source $sources index [numbers 0 [llength $lengths]] {
  puts "chain_params: chain $index ($source) length $length[expr {$invert ? { inverting} : {}}]"
}
puts "chain_params: wrote [llength $lengths] chains to $output"
