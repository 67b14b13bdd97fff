# The node bus fills the M7 tracks over a tile between its pins' ends, so a few bus wires spill onto the
# tracks beyond them, over the result pins. When the far tile's result outputs were also led over the near
# tile there, detailed routing left up to four tracks doubly used along a whole tile (555 and 732 shorts in
# two routes). M7 over each tile's result end, from half a micron past its last bus pin, is cut by 90% for
# the global route, which sends those outputs through the channels and leaves the tracks to the bus. A cut
# of 2 to 5% over the whole tile overflowed the bus region by about 20,000 tracks.
# The tiles are placed only after the floorplan, where the layer derates are set, so this runs before
# the global route.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster obt_tile]
set bus_end 0
foreach mterm [$master getMTerms] {
    if {![regexp {^(node[01]_|take[01]$)} [$mterm getName]]} continue
    set bus_end [expr {max($bus_end, [[$mterm getBBox] xMax])}]
}
if {$bus_end == 0} {
    error "tile_routing.tcl: the tile has no node bus pins"
}
set result_start [expr {$bus_end / double($dbu) + 0.5}]

foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    set low_x [expr {[$box xMin] / double($dbu)}]
    set_global_routing_region_adjustment [list [expr {$low_x + $result_start}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer M7 -adjustment 0.9
}
