# Scan flop swap

# Replace every DFFHQN by the SDFH of the same drive and threshold voltage.
# The scan flop has two more pins, which a master swap refuses, so each flop is
# rebuilt under its own name with its nets, place and status.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no net scan_en"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      lappend refused "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Record the connections and place
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  set group [$inst getGroup]

  # Rebuild the flop as a scan flop
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

puts "scan swap: $swapped flops now SDFH"
if {[llength $refused]} {
  puts "scan swap: [llength $refused] registers have no scan twin:"
  foreach line [lrange $refused 0 19] {
    puts "  $line"
  }
  error "scan swap: registers without a scan twin remain"
}
