# SRAM and tile placement

set block [ord::get_db_block]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# A mirrored row of tiles goes on track only if the tile's chain pins are on
# one horizontal layer. M4 and M6 tracks start 12 and 16 nm from the origin,
# and mirroring moves one of the two layers off its grid.
proc fix_macro {inst x y orient} {
    if {[catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient} message]} {
        error "macros: [$inst getName] does not go $orient at $x $y: $message"
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-36s %-3s at %8.3f %8.3f" [$inst getName] $orient \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc soft_blockage {block x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setSoft
}

# Order the SRAMs as banks 0 to 7 by instance name
set srams [lsort -dictionary [lmap inst [instances_of $block fakeram_256x64] { $inst getName }]]
if {[llength $srams] != 8} { error "macros: expected 8 SRAMs, found [llength $srams]" }

# Stack each set as two pairs, one beside each row of tiles, so that the
# spine channel runs on to the west edge between the pairs. Set A is
# mirrored to turn its pins east, towards the logic strip. The heights are
# whole M4 pitches, which keeps the SRAM pins on track without a shift.
set pair_gap 2.0
set m4_pitch 0.048
set core_top [expr {$die_height - $edge_y}]
set low [expr {ceil($edge_y / $m4_pitch) * $m4_pitch}]
set high [expr {floor(($core_top - 2 * $sram_height - $pair_gap) / $m4_pitch) * $m4_pitch}]
set sram_rows [list $low [expr {$low + $sram_height + $pair_gap}] $high [expr {$high + $sram_height + $pair_gap}]]
set set_a_x $edge_x
set set_b_x [expr {$edge_x + $west_region - $sram_width}]
foreach name $srams bank {0 1 2 3 4 5 6 7} {
    set inst [$block findInst $name]
    set y [lindex $sram_rows [expr {$bank % 4}]]
    if {$bank < 4} {
        fix_macro $inst $set_a_x $y MY
    } else {
        fix_macro $inst $set_b_x $y R0
    }
}

# Keep a strip beside the SRAM pins for the hold buffers of their inputs.
# Global placement stays out of these soft blockages, while repair may use them.
set buffer_room 1.5
set set_a_pins [expr {$set_a_x + $sram_width + $halo}]
set set_b_pins [expr {$set_b_x - $halo}]
foreach y [list [lindex $sram_rows 0] [lindex $sram_rows 2]] {
    set pair_top [expr {$y + 2 * $sram_height + $pair_gap}]
    soft_blockage $block $set_a_pins $y [expr {$set_a_pins + $buffer_room}] $pair_top
    soft_blockage $block [expr {$set_b_pins - $buffer_room}] $y $set_b_pins $pair_top
}

# Follow each tile chain from the tile that feeds it
set tiles [instances_of $block egc_tile]
if {[llength $tiles] != 2 * $columns} { error "macros: expected [expr {2 * $columns}] tiles, found [llength $tiles]" }
set successor [dict create]
set has_predecessor [dict create]
foreach tile $tiles {
    set votes [dict create]
    foreach iterm [$tile getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            set other [$sink getInst]
            if {$other ne $tile && [[$other getMaster] getName] eq "egc_tile"} { dict incr votes [$other getName] }
        }
    }
    if {[dict size $votes]} {
        set next [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set successor [$tile getName] $next
        dict set has_predecessor $next 1
    }
}
set heads {}
foreach tile $tiles {
    if {![dict exists $has_predecessor [$tile getName]]} { lappend heads [$tile getName] }
}
if {[llength $heads] != 2} { error "macros: expected 2 tile chains, found heads $heads" }

# The chain whose first tile comes first by name is row 0
set heads [lsort -dictionary $heads]

# Row 0 lies south, mirrored, and row 1 north, so that both rows turn their
# clock pins to the spine between them. Each row stays inside the core on
# whole M4 pitches, and place_macro moves it onto the tracks from there.
set row_y [list [expr {ceil($edge_y / $m4_pitch) * $m4_pitch}] \
    [expr {floor(($core_top - $tile_height) / $m4_pitch) * $m4_pitch}]]
set row_orient {MX R0}
foreach head $heads row {0 1} {
    set name $head
    for {set column 0} {$column < $columns} {incr column} {
        if {$name eq ""} { error "macros: chain of $head ends after $column tiles" }
        set x [expr {$first_column + $column * $tile_pitch}]
        set inst [$block findInst $name]
        fix_macro $inst $x [lindex $row_y $row] [lindex $row_orient $row]
        if {[ord::dbu_to_microns [[$inst getBBox] yMax]] > $core_top || [ord::dbu_to_microns [[$inst getBBox] yMin]] < $edge_y} {
            error "macros: $name lies outside the core after it went on track"
        }
        set name [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
    }
}
set south_top [ord::dbu_to_microns [[[$block findInst [lindex $heads 0]] getBBox] yMax]]
set north_bottom [ord::dbu_to_microns [[[$block findInst [lindex $heads 1]] getBBox] yMin]]
puts [format "macros: spine %.3f um between the rows" [expr {$north_bottom - $south_top}]]
