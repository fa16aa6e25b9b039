# egc_top floorplan

set flow_dir [file dirname [info script]]

# Read the views and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
# scan_en stays free in every layout step, so that the shift paths get
# their hold repair too
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Take the sizes of the tile and the SRAM from their LEF views
set db [ord::get_db]
set tile_master [$db findMaster egc_tile]
set sram_master [$db findMaster fakeram_256x64]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
puts "floorplan: tile $tile_width x $tile_height um, SRAM $sram_width x $sram_height um"

# Two rows of tiles, as many as the netlist holds
set tile_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $tile_master} { incr tile_count }
}
if {$tile_count < 2 || $tile_count % 2} { error "floorplan: $tile_count tiles do not make two rows" }
set columns [expr {$tile_count / 2}]
puts "floorplan: $tile_count tiles in two rows of $columns"

# Regions and channels, in um. Tile x positions step on a 0.432 um grid,
# the least common multiple of the site width and the M5 pitch, so that every
# channel of a row comes out the same width and the south pins stay on track.
# The margins outside the core hold the pins and are whole sites and rows.
set column_grid 0.432
set site_width 0.054
set row_height 0.27
set channel 5.0
set least_spine 5.0
set edge_x [expr {45 * $site_width}]
set edge_y [expr {3 * $row_height}]
set halo 2.0
set least_east_region 15.0

# The die and the logic strip are frozen at RTL freeze, so that a new netlist
# moves no macro, pin or strap. The east region takes what is left of the
# width east of the tiles.
set die_width 686.016
set die_height 216.270
set strip 48.384
set west_region [expr {2 * $sram_width + 2 * $halo + $strip}]
set tile_pitch [expr {ceil(($tile_width + $channel) / $column_grid) * $column_grid}]
set channel [expr {$tile_pitch - $tile_width}]
set first_column [expr {ceil(($edge_x + $west_region + $channel) / $column_grid) * $column_grid}]
set tiles_east [expr {$first_column + ($columns - 1) * $tile_pitch + $tile_width}]
set east_region [expr {$die_width - $edge_x - $tiles_east - $channel}]
if {$east_region < $least_east_region - 1e-6} {
    error [format "floorplan: %d columns leave an east region of %.3f um in the frozen die" $columns $east_region]
}
set core_rows [expr {int(round(($die_height - 2 * $edge_y) / $row_height))}]
if {abs($core_rows * $row_height + 2 * $edge_y - $die_height) > 1e-6} {
    error "floorplan: die height $die_height um is not a whole number of rows and margins"
}
set spine [expr {$core_rows * $row_height - 2 * $tile_height}]
if {$spine < $least_spine - 1e-6} {
    error [format "floorplan: the frozen die leaves a spine of %.3f um between the rows" $spine]
}
set core_box [list $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), west region %.2f um, tile pitch %.3f um, channel %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $west_region $tile_pitch $channel]

# Report how full the strip starts. About four fifths of the top's own cells
# lie west of the tiles (the merger is the rest), and repair and buffers add
# about 15%. The strip was sized to start half full over the core height.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # each plain flop counts as the scan flop that replaces it below
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set west_share 0.8
set growth 1.15
set strip_height [expr {2 * $tile_height + $spine}]
puts [format "floorplan: %.0f um2 of the top's own cells, logic strip %.3f um, %.0f%% full at the start" \
    $cell_area $strip [expr {100 * $west_share * $growth * $cell_area / ($strip * $strip_height)}]]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the SRAMs and the tiles
source $flow_dir/macros.tcl

# Cut rows round the macros, then taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y 1.0 -row_min_width 8

# Keep global placement out of the tile span. The spine, the channels and
# the margins there stay for the clock tree, scan and repair buffers. The
# blockage comes after the taps, which would drop the spine's rows under it.
soft_blockage $block [expr {$first_column - $channel}] 0 [expr {$tiles_east + $channel}] $die_height

# Give every constant input its own tie cell. Synthesis shares a few ties
# over the whole block, and one net then pulls registers across the die.
repair_tie_fanout

# Build the power grid
source $flow_dir/pdn.tcl

# Swap every register for its scan flop, with SE on scan_en. The chains are
# stitched after the first global placement.
set scan_enable_port scan_en
source $flow_dir/../common/scan_swap.tcl

# Place the pins
source $flow_dir/pins.tcl

# Fence the top's own cells into the west and east regions
source $flow_dir/fences.tcl

# Save the floorplan
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
report_design_area
