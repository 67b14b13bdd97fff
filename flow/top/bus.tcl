source [file join [file dirname [info script]] outline.tcl]

# NODE BUS REPEATERS
# Every node bus wire reaches all tiles. Left to itself, the global router joins the tiles of neighbouring
# columns along the channels between tile rows, where only a few tracks cross. Each column therefore gets
# its own repeater for every bus wire, at the spine's edge above the column's pins, so the wire runs
# straight down that column on M7 and the spine carries the only horizontal trunk. The repeaters are
# dont_touch, so that the timing-driven placement does not take them out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster obt_tile]
set geometry [top_geometry [expr {[$tile getWidth] / double($dbu)}] [expr {[$tile getHeight] / double($dbu)}]]
set pitch_x [dict get $geometry pitch_x]
set repeater BUFx4f_ASAP7_75t_L

set groups {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    lassign [$inst getLocation] x y
    set arm [expr {[$inst getOrient] eq "R0" ? "south" : "west"}]
    set column [expr {int(round($x / double($dbu) / $pitch_x))}]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^node[01]_(data|slot)\[} $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend groups [list [$net getName] $arm $column] $iterm
    }
}

set count 0
dict for {key iterms} $groups {
    lassign $key net_name arm column
    set pins {}
    set sum 0.0
    foreach iterm $iterms {
        lappend pins [sta::find_pin [$iterm getName]]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sum [expr {$sum + $pin_x / double($dbu)}]
    }
    set x [expr {$sum / [llength $iterms]}]
    set y [expr {$arm eq "south" ? [dict get $geometry spine_low] + 1.5 : [dict get $geometry spine_high] - 1.5}]
    set buffer [insert_buffer -buffer_cell $repeater -load_pins $pins -location [list $x $y] \
        -buffer_name bus_${arm}_${column} -net_name bus_${arm}_${column}]
    set_dont_touch $buffer
    incr count
}
puts "Node bus: $count column repeaters"
