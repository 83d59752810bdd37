# Top constraints shared by every mode

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The slice ties the zero bits of the rewrite's fixed fields (TPID, EtherTypes,
# version, lengths, checksum, next header, UDP port, VXLAN flags and reserved
# bytes) low, so its timing view has no arc to them. Hold those slice pins at 0,
# or the north port registers behind them count as unconstrained.
set tied_pins {}
foreach {byte bytes value} {
  12 2 0x8100
  14 2 0xefff
  16 2 0x86dd
  18 2 0x6000
  22 2 0x0000
  24 1 0x11
  60 2 0x12b5
  62 4 0x00000000
  66 4 0x08000000
  73 1 0x00
  86 2 0x8edd
} {
  set width [expr {8 * $bytes}]
  for {set offset 0} {$offset < $width} {incr offset} {
    if {(($value >> ($width - 1 - $offset)) & 1) == 0} {
      lappend tied_pins [expr {703 - 8 * $byte - $offset}]
    }
  }
}
foreach slice_instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach bit $tied_pins {
    set_case_analysis 0 [get_pins $slice_instance/rw_data\[$bit\]]
  }
}
