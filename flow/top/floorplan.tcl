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
source $::env(PLATFORM_DIR)/setRC.tcl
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
set spine 5.0
set edge_x [expr {45 * $site_width}]
set edge_y [expr {3 * $row_height}]
set halo 2.0
set east_region 15.0

# Size the logic strip from the top's own cell area. About four fifths of
# it lies west of the tiles (the merger is the rest), repair and buffers add
# about 15%, and timing-driven placement packs the cells near the tiles, so
# the strip starts half full over the core height.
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
set start_utilization 0.5
set strip_height [expr {2 * $tile_height + $spine}]
set least_strip 19.0
set strip [expr {max($least_strip, ceil($west_share * $growth * $cell_area / ($start_utilization * $strip_height) / $column_grid) * $column_grid)}]
puts [format "floorplan: %.0f um2 of the top's own cells, logic strip %.3f um" $cell_area $strip]
set west_region [expr {2 * $sram_width + 2 * $halo + $strip}]
set tile_pitch [expr {ceil(($tile_width + $channel) / $column_grid) * $column_grid}]
set channel [expr {$tile_pitch - $tile_width}]
set first_column [expr {ceil(($edge_x + $west_region + $channel) / $column_grid) * $column_grid}]
set tiles_east [expr {$first_column + ($columns - 1) * $tile_pitch + $tile_width}]
set die_width [expr {ceil(($tiles_east + $channel + $east_region + $edge_x) / $column_grid) * $column_grid}]
set core_rows [expr {int(ceil((2 * $tile_height + $spine) / $row_height - 1e-6))}]
set spine [expr {$core_rows * $row_height - 2 * $tile_height}]
set die_height [expr {$core_rows * $row_height + 2 * $edge_y}]
set core_box [list $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), west region %.2f um, tile pitch %.3f um, channel %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $west_region $tile_pitch $channel]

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
