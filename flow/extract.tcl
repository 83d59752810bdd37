# Parasitics of a finished level, by OpenROAD's extractor

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance, which the kit sets by
# set_layer_rc in kilohms for estimates only
set tech [ord::get_db_tech]
set kit [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $kit line] >= 0} {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $kit

# Extract on the one process model of the kit's rules
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
