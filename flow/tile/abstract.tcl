# egc_tile abstract views

# read the tile
source $::env(FLOW_DIR)/tile/settings.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# write the LEF, or the timing model of this session's corner
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
} else {
  # The model is written from a copy of the constraints without set_driving_cell,
  # which would otherwise add the driver's delay to every arc. scan_en stays free,
  # so that the model also holds the scan arcs that the top times in shift mode.
  set sdc_copy [file rootname $::env(OUT_VIEW)].sdc
  set source [open $::env(SDC_FUNC)]
  set copy [open $sdc_copy w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
  }
  close $source
  close $copy
  set ::scan_en_free 1

  # A routed tile is timed on its extracted wires with its tree propagated,
  # and a placed one on estimates with an ideal clock.
  source $::env(TIMING_TABLES)
  source $::env(FLOW_DIR)/common/wire_rc.tcl
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc_copy
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $sdc_copy
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_[string tolower $::env(VIEW)] $::env(OUT_VIEW)
}
