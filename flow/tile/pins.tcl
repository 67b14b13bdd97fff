# PIN EDGE
# Every pin is on M5 along the north edge. The node bus sits in the middle at the M7 pitch, so each wire of the
# top's bus over the tile drops onto its pin, with node0 bit i beside node1 bit i. Other pins are two M5 tracks apart.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set m5_offset 0.012
set m5_pitch 0.048
set m7_offset 0.016
set m7_pitch 0.064
set side_pitch [expr {2 * $m5_pitch}]
set group_gap 0.480

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# PIN ORDER
set west_pins [list {scan_in[0]} {scan_out[0]} scan_en rst_n cfg_sort cfg_closed {*}[bits cfg_miss 32] \
    ray_valid {*}[bits ray_slot 3] {*}[bits ray_beat 2] {*}[bits ray_data 64] ray_done clk]
set bus_pins [list take0 take1]
for {set i 0} {$i < 3} {incr i} { lappend bus_pins "node0_slot\[$i\]" "node1_slot\[$i\]" }
for {set i 0} {$i < 576} {incr i} { lappend bus_pins "node0_data\[$i\]" "node1_data\[$i\]" }
set east_pins [list res_ready res_valid {*}[bits res_slot 3] {*}[bits res_hit 8] {*}[bits res_order 24] \
    {*}[bits res_dist 32] slot_done {*}[bits slot_done_slot 3] {scan_out[1]} {scan_in[1]}]

set placed [concat $west_pins $bus_pins $east_pins]
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "pins.tcl: ports without a place on the pin edge: $missing"
}

# PLACES
set span [expr {([llength $west_pins] + [llength $east_pins]) * $side_pitch + [llength $bus_pins] * $m7_pitch + 2 * $group_gap}]
set x [expr {($die_width - $span) / 2}]
set places {}
foreach name $west_pins {
    lappend places $name $x
    set x [expr {$x + $side_pitch}]
}
set first_bus_track [expr {int(ceil(($x + $group_gap - $m7_offset) / $m7_pitch))}]
set index 0
foreach name $bus_pins {
    lappend places $name [expr {$m7_offset + ($first_bus_track + $index) * $m7_pitch}]
    incr index
}
set x [expr {$m7_offset + ($first_bus_track + $index) * $m7_pitch + $group_gap}]
foreach name $east_pins {
    lappend places $name $x
    set x [expr {$x + $side_pitch}]
}

foreach {name x} $places {
    set track [expr {round(($x - $m5_offset) / $m5_pitch)}]
    set x [expr {$m5_offset + $track * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.384} -force_to_die_boundary
}
puts "Pin edge: [expr {[llength $places] / 2}] pins from x = [format %.3f [lindex $places 1]] to [format %.3f [lindex $places end]] um"
