# Kit views at the slow and fast corners

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
