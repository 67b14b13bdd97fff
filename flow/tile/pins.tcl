# PIN EDGE
# Every pin is on M5 along the north edge, at the M7 pitch, so that each of the top's wires over the tile
# drops onto its pin. The node bus sits in the middle, with node0 bit i beside node1 bit i. After every
# bus_group_size bus pins the next one stands bus_gap_tracks M7 tracks on. The top runs a VDD and a VSS
# strap on M7 in each gap and stacks down to the tile's M6 stripes there, so the stripes are fed along their
# length and not only beyond the pin edge's ends. The edge starts half a micron from the west corner, and
# about 8 um stay free at the east end, where the far tile's result wires pass over the near tile.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set m5_offset 0.012
set m5_pitch 0.048
set m7_offset 0.016
set m7_pitch 0.064
set side_pitch $m7_pitch
set edge_start 0.5
set group_gap 0.480
set bus_group_size 80
set bus_gap_tracks 10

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
set bus_gaps [expr {([llength $bus_pins] - 1) / $bus_group_size}]
set x $edge_start
set places {}
foreach name $west_pins {
    lappend places $name $x
    set x [expr {$x + $side_pitch}]
}
set first_bus_track [expr {int(ceil(($x + $group_gap - $m7_offset) / $m7_pitch))}]
set track $first_bus_track
set index 0
foreach name $bus_pins {
    if {$index > 0 && $index % $bus_group_size == 0} {
        incr track [expr {$bus_gap_tracks - 1}]
    }
    lappend places $name [expr {$m7_offset + $track * $m7_pitch}]
    incr track
    incr index
}
set x [expr {$m7_offset + $track * $m7_pitch + $group_gap}]
foreach name $east_pins {
    lappend places $name $x
    set x [expr {$x + $side_pitch}]
}

foreach {name x} $places {
    set track [expr {round(($x - $m5_offset) / $m5_pitch)}]
    set x [expr {$m5_offset + $track * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.384} -force_to_die_boundary
}
if {[lindex $places 1] < 0.5 || [lindex $places end] > $die_width - 0.5} {
    error "pins.tcl: the pin edge does not fit the tile's width of $die_width um"
}
puts "Pin edge: [expr {[llength $places] / 2}] pins, $bus_gaps supply gaps in the bus, from x = [format %.3f [lindex $places 1]] to [format %.3f [lindex $places end]] um"
