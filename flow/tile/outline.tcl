# OUTLINE
# The tile is TILE_WIDTH wide, set by its pin edge, and as tall as the cells need at TILE_UTILIZATION.
# Flops count at the size of their scan twin, since they are swapped right after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site_width 0.054
set row_height 0.270
set margin $::env(TILE_MARGIN)
set core_sites [expr {int(floor(($::env(TILE_WIDTH) - 2 * $margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_rows [expr {int(ceil($cell_area / $::env(TILE_UTILIZATION) / $core_width / $row_height / 4.0)) * 4}]
set core_height [expr {$core_rows * $row_height}]
set die_width $::env(TILE_WIDTH)
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Tile outline: cells %.1f um2 with scan flops, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
    $cell_area $core_width $core_height $core_rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
