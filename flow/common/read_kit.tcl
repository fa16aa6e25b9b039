# Kit views

# read the technology, cells and timing
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
