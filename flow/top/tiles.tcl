source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILE INSTANCES
# The tiles are found by master, then sorted by the index of their generate block, so tile k takes site k.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "obt_tile"} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "tile instance [$inst getName] has no index"
    }
    lappend tiles [list $index [$inst getName] $inst]
}
set tiles [lsort -integer -index 0 $tiles]

set master [[lindex $tiles 0 2] getMaster]
set geometry [top_geometry [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set sites [dict get $geometry sites]
if {[llength $tiles] > [llength $sites]} {
    error "[llength $tiles] tiles for [llength $sites] sites"
}

# PLACEMENT
# Tiles 0 to 7 fill the south arm column by column from the die edge, tiles 8 to 11 the west arm. Each
# node bus group (tiles 4g to 4g+3) then holds two neighbouring columns.
foreach tile $tiles site $sites {
    if {$tile eq ""} break
    lassign $tile index name inst
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ARMS
# Top cells stay in the spine and the intake strip. Cells that the placer put into the channels (far
# column repeaters and repair buffers among them) pulled their wires sideways across the tiles on M2,
# M4 and M6, where the tiles' obstruction leaves no capacity, and filled the column channels' vertical
# layers. The arms therefore lose their rows, so that no tap or endcap lands there either, and keep a
# hard blockage for the global placer. A row that touches an arm goes, but for the part of a west arm
# row that reaches into the intake strip.
set south_arm [list 0 0 [dict get $geometry width] [dict get $geometry spine_low]]
set west_arm [list 0 [dict get $geometry spine_high] [dict get $geometry west_width] [dict get $geometry height]]
set arms [list $south_arm $west_arm]
foreach arm $arms {
    create_blockage -region $arm
}

set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [expr {[$box yMin] / double($dbu)}]
    set row_high [expr {[$box yMax] / double($dbu)}]
    foreach arm $arms {
        lassign $arm low_x low_y high_x high_y
        if {$row_high <= $low_y || $row_low >= $high_y || [$box xMin] / double($dbu) >= $high_x} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set end [$box xMax]
        lassign [$row getOrigin] origin_x origin_y
        odb::dbRow_destroy $row
        incr removed
        set start [expr {int(ceil(round($high_x * $dbu) / double($site_width))) * $site_width}]
        set sites [expr {($end - $start) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_width
        }
        break
    }
}
puts "Arms: $removed rows cut back"
