# Every mode of a routed level at the slow and fast corners, on extracted wires

# Read the kit at both corners
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib [lsort -unique [concat $::env(FLOW_LIBS) $::env(FLOW_FAST_LIBS)]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Read every mode, and time each at the slow and fast corners. The scenes
# must stand before extraction, or a scene can miss the parasitics.
set ::clock_tree_built 1
set modes {}
foreach {mode sdc} $::env(FLOW_MODE_SDCS) {
  if {![file readable $sdc]} {
    error "cannot read $sdc"
  }
  set_mode $mode
  lappend modes $mode
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(FLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_FAST_LIBS)
}

# Extract, then read the constraints, then extract again. The port delays
# count from the register nearest the mean clock arrival, which the wires
# move, so the constraints are read on the wires as sign-off reads them; read
# before them, the slice's shift hold at FF read about 10 ps better than in
# sign-off, which found 144 input paths short by up to 2.5 ps. The second
# extraction gives the port loads that the constraints set.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
extract_for_timing
foreach {mode sdc} $::env(FLOW_MODE_SDCS) {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
extract_for_timing
set block [ord::get_db_block]

# Worst path through a pin over every scene, or "" where none is timed
proc worst_path {pin delay} {
  set worst ""
  foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Endpoints under a margin, each with its least slack over every scene and that path
proc under_margin {delay margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
      dict set ends $end [list $slack $path]
    }
  }
  return $ends
}

# Least setup and hold slack of each scene
proc report_scenes {label} {
  set line "$label:"
  foreach scene [get_scenes *] {
    set setup ""
    foreach path [find_timing_paths -path_delay max -scenes $scene] {
      set slack [get_property $path slack]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
      }
    }
    set hold ""
    foreach path [find_timing_paths -path_delay min -scenes $scene] {
      set slack [get_property $path slack]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
    }
    append line [format " %s %.1f/%.1f" [get_name $scene] $setup $hold]
  }
  puts "$line ps (setup/hold)"
}
