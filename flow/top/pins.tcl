# Pins by edge

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# West: cell stream and the core reset, on M6 over SRAM set A
set_io_pin_constraint -region left:* \
    -pin_names [port_names {cell_valid[*] cell_data[*] cell_first cell_last rst_core_n}]

# East: cluster stream
set_io_pin_constraint -region right:* -pin_names [port_names {clus_valid clus_data[*] clus_last}]

# North, west end: register port over the logic strip
set strip_west [expr {$set_a_x + $sram_width + $halo}]
set strip_east [expr {$set_b_x - $halo}]
set_io_pin_constraint -region top:$strip_west-$strip_east -pin_names [port_names {clk_cfg rst_cfg_n cfg_*}]

# The core clock enters at mid height, where the spine runs out between the
# SRAM pairs. Placed at x = 0 without the force, half its shape lay outside the die.
place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

# Scan pins go on M7, the only layer that crosses the tiles, each above the
# column of tiles that it serves. The top's own chains and scan_en sit
# above the first column.
set scan_pitch 0.256
set west_scan [expr {$first_column + 1.0}]
set scan_ports [lsort -dictionary [port_names {scan_en scan_in[*] scan_out[*]}]]
set above_tile [dict create]
foreach name $scan_ports {
    set net [[$block findBTerm $name] getNet]
    set tile ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "egc_tile" && $name ne "scan_en"} { set tile [$iterm getInst] }
        }
    }
    if {$tile eq ""} {
        set x $west_scan
        set west_scan [expr {$west_scan + $scan_pitch}]
    } else {
        set box [$tile getBBox]
        set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set count [expr {[dict exists $above_tile $middle] ? [dict get $above_tile $middle] : 0}]
        dict set above_tile $middle [expr {$count + 1}]
        set x [expr {$middle + ($count - 3.5) * $scan_pitch}]
    }
    place_pin -pin_name $name -layer M7 -location [list $x $die_height] -force_to_die_boundary
}

# Place the rest for short wires within their regions
place_pins -hor_layers M6 -ver_layers {M5 M7}
