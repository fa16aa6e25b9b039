# Fences for global placement

# The merger goes east and all the rest west. Left to itself, global
# placement strands cells over the tiles and spills west logic into the
# east region.

proc fence {block name x1 y1 x2 y2} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    return $region
}

# Find the merger as the fan-in cone of the east ports, back to the tiles
set east_cells [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    if {[string match clus_* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "OUTPUT" || [[$inst getMaster] isBlock] || [dict exists $east_cells [$inst getName]]} continue
        dict set east_cells [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}

# Fence each cell on its side
set west_fence [fence $block west_logic $edge_x $edge_y $first_column $core_top]
set east_fence [fence $block east_logic $tiles_east $edge_y [expr {$die_width - $edge_x}] $core_top]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[dict exists $east_cells [$inst getName]]} { $east_fence addInst $inst } else { $west_fence addInst $inst }
}
puts "floorplan: [dict size $east_cells] cells fenced east, the rest west"
