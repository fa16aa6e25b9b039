# egc_top placement

set flow_dir [file dirname [info script]]
set reports $::env(REPORTS_DIR)
file mkdir $reports
source $flow_dir/report_paths.tcl

# Read the floorplan and the slow corner
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(TIMING_TABLES)
source $::env(FLOW_DIR)/common/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Spread the cells round the fixed macros, for timing and room to route.
# The placer's own buffering is left out: it drops its buffers over the
# tiles, far from both ends of their nets, and repair_design does it below.
set density 0.60

# A first placement orders the scan chains by place, by clock domain
global_placement -density $density
source $flow_dir/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0

# Find the span of the tiles
set block [ord::get_db_block]
set span_west 1e12
set span_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "egc_tile"} {
        set span_west [expr {min($span_west, [[$inst getBBox] xMin])}]
        set span_east [expr {max($span_east, [[$inst getBBox] xMax])}]
    }
}

# Bring back any cell that global placement leaves over the tiles. Without
# the fences some 600 stayed there, beside the tile pins that they drive,
# and the legalizer then dragged them hundreds of microns. Each goes to the
# edge of the tile span on the side of most of its other pins, the west on
# a tie, since the west holds most of the logic.
set stranded {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $span_west && $x < $span_east} { lappend stranded $inst }
}
foreach inst $stranded {
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 64} continue
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {[$other getObjectType] eq "dbITerm" && [$other getInst] eq $inst} continue
            set pin [$other getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {$pin_x <= $span_west} { incr west } elseif {$pin_x >= $span_east} { incr east }
        }
    }
    set side [expr {$east > $west ? $span_east + 500 : $span_west - 500}]
    $inst setLocation $side [[$inst getBBox] yMin]
}
puts "place: [llength $stranded] cells brought back from over the tiles"

# Lift the fences of the floorplan, which served global placement only.
# Buffers added from here on belong to no fence and need the same rows.
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Put a buffer right behind each input port and ahead of each output
# port, as sign-off asks at every port that switches. An input that meets
# a register, as the reset inputs do, needs one too. Outputs driven by an
# inverter keep it, and the clocks and scan_en, whose tree and buffer
# chain come later, are left out.
proc port_needs_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![string match BUF* $master]} { return 1 }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master]} { return 1 }
    }
    return 0
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk_core clk_cfg scan_en} || [$bterm getSigType] ne "SIGNAL"} continue
    if {![port_needs_buffer $bterm]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $buffer
    incr port_buffers
}
puts "place: $port_buffers ports buffered"

# Legalize to the nearest free sites in any direction, then repair slew,
# capacitance and fanout on placement wires
detailed_placement -use_diamond_legalizer
estimate_parasitics -placement
repair_design

# Record the paths as the netlist gives them, before setup repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
write_worst_paths $reports/3_place_unrepaired.tsv unrepaired

# Repair setup on placement wires under ideal clocks, then legalize and
# anneal for wire length and timing
repair_timing -setup
detailed_placement -use_diamond_legalizer
improve_placement
check_placement
global_connect

# Save the placement
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# Report timing, depth, limits and area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
write_worst_paths $reports/3_place_worst.tsv worst
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/3_place_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt
report_design_area
