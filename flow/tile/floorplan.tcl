# egc_tile floorplan

# read the netlist and constraints
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/read_kit.tcl
read_verilog $::env(NETLIST)
link_design $design
set ::scan_en_free 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/common/wire_rc.tcl

# add up the cell area, each plain flop as the scan flop that replaces it
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The outline is frozen at RTL freeze. A new netlist moves the starting
# utilization, never the die, which the top's rows of tiles are built on.
set die_width 76.896
set site_width 0.054
set row_height 0.27
if {abs($die_width / $width_step - round($die_width / $width_step)) > 1e-6} {
  error "floorplan: die width $die_width um is not a whole number of $width_step um steps"
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
set start_utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$start_utilization > $max_utilization} {
  error [format "floorplan: cells fill %.1f%% of the frozen core, over the %.0f%% limit" \
    [expr {100 * $start_utilization}] [expr {100 * $max_utilization}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $rows $sites $die_width $die_height [expr {100 * $start_utilization}]]

# place well taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# build the grid, then place the pins clear of its straps
source $::env(FLOW_DIR)/tile/pdn.tcl
source $::env(FLOW_DIR)/tile/pins.tcl

# swap in the scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(OUT_DB)
