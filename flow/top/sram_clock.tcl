# SRAM clock taps

# Group the SRAM clock pins into the stacked pairs, by set and height
set pair_reach 60.0
set pins_by_set [dict create]
foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    dict lappend pins_by_set $x [list [expr {$y / 1000.0}] $pin]
}
set pairs {}
dict for {x members} $pins_by_set {
    set group {}
    set last -1e9
    foreach member [lsort -real -index 0 $members] {
        if {[llength $group] && [lindex $member 0] - $last > $pair_reach} {
            lappend pairs [list [expr {$x / 1000.0}] $group]
            set group {}
        }
        lappend group $member
        set last [lindex $member 0]
    }
    lappend pairs [list [expr {$x / 1000.0}] $group]
}

# Collect the buffered nets of the register tree, from the port down
set tree_nets {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend queue [$output getNet]
        lassign [$output getAvgXY] found x y
        lappend tree_nets [list [$output getNet] [get_pins [$inst getName]/Y] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}

proc sram_arrival {pins} {
    clock_arrival [get_pins [[[lindex $pins 0] getInst] getName]/clk] slow
}

# Hang the pair's clock gates on a tap through one buffer, and return the buffer
proc hang_pair {pins tap_net buffer_cell location name} {
    set gates [lmap pin $pins { dict get $::sram_gate_pins $pin }]
    foreach gate $gates {
        if {[$gate getNet] ne "NULL"} { $gate disconnect }
        $gate connect $tap_net
    }
    set load_pins [lmap gate $gates { get_pins [[$gate getInst] getName]/CLK }]
    set buffer [insert_buffer -load_pins $load_pins -buffer_cell $buffer_cell -location $location \
        -buffer_name sram_clock_buffer_$name -net_name sram_clock_$name]
    estimate_parasitics -placement
    return $buffer
}

set sram_lead 60.0
set mean [mean_clock_arrival clk_core slow]
set target [expr {$mean - $sram_lead}]
puts [format "sram_clock: flops' mean arrival %.1f ps at SS, SRAM target %.1f ps" $mean $target]

# The buffer stands beside the pair, and only a tap near it serves. Hung
# on a far tap such as the spine, the pair's wire slowed every register
# behind that tap, by 60 ps in one run. The taps nearest the target are
# each tried, and the one that lands nearest is kept.
set sram_buffer BUFx12_ASAP7_75t_R
set tap_reach 70.0
set trials 6
set buffer_delay 40.0
set index 0
foreach pair $pairs {
    lassign $pair pin_x group
    set pins [lmap member $group { lindex $member 1 }]
    set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
    # Place the buffer 3 um off the pair's pin edge, towards the logic strip
    set box [[[lindex $pins 0] getInst] getBBox]
    set side [expr {$pin_x > [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] ? 3.0 : -3.0}]
    set location [list [expr {$pin_x + $side}] $middle]

    # Collect the taps within reach, with their arrivals
    set near {}
    foreach entry $tree_nets {
        lassign $entry net pin net_x net_y
        if {abs($net_x - [lindex $location 0]) + abs($net_y - $middle) > $tap_reach} continue
        lappend near [list [clock_arrival $pin slow] $net]
    }
    if {![llength $near]} { error "sram_clock: no tree net within $tap_reach um of the SRAMs at $location" }

    # Each trial measures the way from tap to SRAM, which ranks the next
    set best ""
    set best_miss 1e9
    for {set trial 0} {$trial < $trials && [llength $near]} {incr trial} {
        set ranked [lmap entry $near { list [expr {abs([lindex $entry 0] + $buffer_delay - $target)}] $entry }]
        set near [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
        lassign [lindex $near 0] tap_arrival tap_net
        set near [lrange $near 1 end]
        set buffer [hang_pair $pins $tap_net $sram_buffer $location $index]
        set arrival [sram_arrival $pins]
        set buffer_delay [expr {$arrival - $tap_arrival}]
        if {abs($arrival - $target) < $best_miss} {
            set best_miss [expr {abs($arrival - $target)}]
            set best $tap_net
        }
        # Take the trial buffer out by its exact cell. Given nothing that
        # matches, remove_buffers strips every buffer, the clock tree too.
        set trial_cell [get_cells [get_full_name $buffer]]
        if {[llength $trial_cell] != 1} { error "sram_clock: trial buffer [get_full_name $buffer] not found" }
        remove_buffers $trial_cell
        foreach pin $pins { [dict get $sram_gate_pins $pin] disconnect }
    }
    set buffer [hang_pair $pins $best $sram_buffer $location $index]
    set_dont_touch $buffer
    set arrival [sram_arrival $pins]
    puts [format "sram_clock: %s on %s, arrival %.1f ps, %.1f ps ahead of the mean" \
        [join [lmap pin $pins { [$pin getInst] getName }] " and "] [$best getName] $arrival [expr {$mean - $arrival}]]
    incr index
}
