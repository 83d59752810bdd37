# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros over the outline, without the grid or the wires
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/*} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
