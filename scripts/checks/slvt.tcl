# SLVT share check

set limit 0.28

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set def $::env(CHECK_DEF)
if {![file exists $def]} {
  puts "FAILED slvt: $def is missing"
  exit 1
}
puts "Reading $def"
if {[catch {read_def $def} message]} {
  puts "FAILED slvt: cannot read $def: $message"
  exit 1
}
set block [ord::get_db_block]

# Count the standard cells, leaving out macros, slices, taps, fill and decaps
set cells 0
set slvt 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr left_out
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "[$block getName]: $cells cells, $slvt SLVT, $left_out macros, taps, fill and decaps left out"
if {$cells == 0} {
  puts "FAILED slvt: no standard cells in $def"
  exit 1
}

set share [expr {double($slvt) / $cells}]
set figure [format "%s %.1f%% SLVT, %d of %d cells (at most %.0f%%)" [$block getName] [expr {100 * $share}] $slvt $cells [expr {100 * $limit}]]
if {$share > $limit} {
  puts "FAILED slvt: $figure"
  exit 1
}
puts "PASSED slvt: $figure"
