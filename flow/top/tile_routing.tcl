# The node bus fills the M7 tracks over a tile between its pins' ends. When the far tile's result outputs
# were led over the near tile's result pins, detailed routing left up to four tracks doubly used along a
# whole tile (555 and 732 shorts in two routes). M7 over each tile's result pins, from half a micron past
# its last bus pin to half a micron past its last pin, is cut by 90% for the global route, which leads those
# outputs over the free 8 um beyond the pins instead. A cut over that free strip as well sent them round
# through the spine and the channels, up to 300 um out of their way.
# The tiles are placed only after the floorplan, where the layer derates are set, so this runs before
# the global route.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster obt_tile]
set bus_end 0
set pins_end 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pins_end [expr {max($pins_end, [[$mterm getBBox] xMax])}]
    if {![regexp {^(node[01]_|take[01]$)} [$mterm getName]]} continue
    set bus_end [expr {max($bus_end, [[$mterm getBBox] xMax])}]
}
if {$bus_end == 0} {
    error "tile_routing.tcl: the tile has no node bus pins"
}
set result_start [expr {$bus_end / double($dbu) + 0.5}]
set result_end [expr {$pins_end / double($dbu) + 0.5}]

# TOP_STRIP_ADJUSTMENT cuts M7 over the free strip beyond the result pins as well. At sixteen tiles the global
# route put up to 11 wires in a gcell of 9 tracks there, and detailed routing stopped at about 10,400 shorts
# on M7, each track doubly used along a whole near tile.
set strip_adjustment [expr {[info exists ::env(TOP_STRIP_ADJUSTMENT)] ? $::env(TOP_STRIP_ADJUSTMENT) : 0}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    set low_x [expr {[$box xMin] / double($dbu)}]
    set_global_routing_region_adjustment [list [expr {$low_x + $result_start}] [expr {[$box yMin] / double($dbu)}] \
        [expr {$low_x + $result_end}] [expr {[$box yMax] / double($dbu)}]] -layer M7 -adjustment 0.9
    if {$strip_adjustment > 0} {
        set_global_routing_region_adjustment [list [expr {$low_x + $result_end}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer M7 -adjustment $strip_adjustment
    }
}
