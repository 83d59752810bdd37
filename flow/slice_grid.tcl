# Slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) -pitch $grid(m5_pitch) -offset [expr {$grid(m5_pitch) / 2}]
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) -pitch $grid(m6_pitch) -offset [expr {$grid(m6_pitch) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over every SRAM reach its supply pins on M4
define_pdn_grid -name sram -macro -cells [list $floorplan(sid_master) $floorplan(table_master)] -halo $floorplan(macro_halo)
add_pdn_stripe -grid sram -layer M5 -width $grid(sram_m5_width) -pitch $grid(sram_m5_pitch) -offset [expr {$grid(sram_m5_pitch) / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
