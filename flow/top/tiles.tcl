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
