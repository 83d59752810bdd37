# Parasitics by OpenROAD's extractor

set ::parasitics_script [file join [file dirname [info script]] extract.tcl]

# Extract the loaded layout with the extractor that sign-off runs, from its DEF
# and LEF in a folder beside the SPEF. The layout tool's own engine prices the
# spine's M7 wires up to 2.6 fF under it and the slice's nets about 8% over it
# (run record "Flow timing against sign-off's").
proc extract_as_signoff {def spef} {
  set folder [file join [file dirname $spef] extract]
  file delete -force $folder
  file mkdir $folder
  if {$def eq ""} {
    set def $folder/layout.def
    write_def $def
  }
  write_lef $folder/layout.lef
  set ::env(EXTRACT_LEFS) [lsort -dictionary [glob $folder/layout*.lef]]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads [sta::thread_count] -exit $::parasitics_script >@ stdout 2>@ stderr
}
