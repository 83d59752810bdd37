# Slice utilization check

# The plan sizes the outline at 63% of the core outside the SRAMs, for the synthesized
# cells with their scan flops and port buffers. Clock tree, hold and repair buffers may
# add up to six points, and a figure more than one point below 63% means a stale outline.
set target 0.63
set below 0.01
set above 0.06

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set def $::env(CHECK_DEF)
if {![file exists $def]} {
  puts "FAILED utilization: $def is missing"
  exit 1
}
puts "Reading $def"
if {[catch {read_def $def} message]} {
  puts "FAILED utilization: cannot read $def: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the cells, leaving out taps, fill and decaps, which the kit marks as
# well taps and spacers
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Core %.1f um2, %d SRAMs %.1f um2, %d cells %.1f um2, %d taps, fill and decaps left out" \
  $core_area $macros $macro_area $cells $cell_area $left_out]
if {$cells == 0 || $core_area <= $macro_area} {
  puts "FAILED utilization: no cells or no core outside the SRAMs in $def"
  exit 1
}

# Judge the cells over the core less the SRAMs, and print the whole core's share for reference
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set whole [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Cells and SRAMs over the whole core: %.1f%%" [expr {100 * $whole}]]
set low [expr {100 * ($target - $below)}]
set high [expr {100 * ($target + $above)}]
puts [format "Reading the 63%% target as cell area over the core outside the SRAMs, from %.0f%% to %.0f%%" $low $high]
set figure [format "%.1f%% of the core outside the SRAMs (allowed %.0f%% to %.0f%%)" [expr {100 * $utilization}] $low $high]
if {$utilization < $target - $below || $utilization > $target + $above} {
  puts "FAILED utilization: $figure"
  exit 1
}
puts "PASSED utilization: $figure"
