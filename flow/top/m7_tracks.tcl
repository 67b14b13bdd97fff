# M7 TRACKS OVER THE NEAR TILES
# Over a tile the top has M7 alone for signals, and every wire of a far tile crosses its near tile there
# or runs round it through a channel. The procs below count the M7 tracks over each near tile that a
# straight wire can take along the tile's whole height, and the far tile's nets that must get past it.
# Run on its own in the router, with M7_TRACKS_ODB naming a layout database, this file writes the table
# to M7_TRACKS_OUT (or stdout).

# Tile pairs {near far} of each column of an arm: the far tile's pin edge faces the near tile.
proc m7_tile_pairs {block master} {
    set columns {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        dict lappend columns [list [[$inst getBBox] xMin] [$inst getOrient]] $inst
    }
    set pairs {}
    dict for {key insts} $columns {
        if {[llength $insts] != 2} {
            error "m7_tracks.tcl: the tile column at x = [lindex $key 0] dbu ([lindex $key 1]) holds [llength $insts] tiles, not 2"
        }
        lassign $insts first second
        set first_box [$first getBBox]
        set second_box [$second getBBox]
        set pin_y [lindex [[$first findITerm clk] getAvgXY] 2]
        set first_centre [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
        set second_centre [expr {([$second_box yMin] + [$second_box yMax]) / 2}]
        if {($pin_y - $first_centre) * ($second_centre - $first_centre) > 0} {
            lappend pairs [list $second $first]
        } else {
            lappend pairs [list $first $second]
        }
    }
    return $pairs
}

# Stretches along the tile, in the master's x (dbu): the ray and configuration pins at the west end, the
# node bus pins, the result pins and the free strip beyond them.
proc m7_stretches {master} {
    set bus_low [$master getWidth]
    set bus_high 0
    set pins_high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set pins_high [expr {max($pins_high, [$box xMax])}]
        if {![regexp {^(node[01]_|take[01]$)} [$mterm getName]]} continue
        set bus_low [expr {min($bus_low, [$box xMin])}]
        set bus_high [expr {max($bus_high, [$box xMax])}]
    }
    if {$bus_high == 0} {
        error "m7_tracks.tcl: the tile has no node bus pins"
    }
    dict create ray [list 0 $bus_low] bus [list $bus_low $bus_high] result [list $bus_high $pins_high] \
        strip [list $pins_high [$master getWidth]]
}

# Tile-relative x of a point, for the orientations that keep or flip x
proc m7_tile_x {inst x} {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        return [expr {$x - [$box xMin]}]
    }
    if {[$inst getOrient] in {R180 MY}} {
        return [expr {[$box xMax] - $x}]
    }
    error "m7_tracks.tcl: tile [$inst getName] in orientation [$inst getOrient]"
}

# M7 shapes of the supply and of blockages, as {x_low x_high y_low y_high kind}: the supply's wires
# (strap), the M7 enclosures of its via stacks (via) and blockages (obstruction)
proc m7_shapes {block layer} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[$sbox getTechLayer] eq $layer} {
                        lappend shapes [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax] strap]
                    }
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
                lassign [$sbox getViaXY] via_x via_y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne $layer} continue
                    lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}] \
                        [expr {$via_y + [$via_box yMin]}] [expr {$via_y + [$via_box yMax]}] via]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] obstruction]
    }
    return $shapes
}

# Those over one tile, with the tile's own M7 obstructions, as {x_low x_high kind}
proc m7_obstacles {inst layer shapes} {
    set box [$inst getBBox]
    set result {}
    foreach shape $shapes {
        lassign $shape low_x high_x low_y high_y kind
        if {$high_y <= [$box yMin] || $low_y >= [$box yMax] || $high_x <= [$box xMin] - 1000 || $low_x >= [$box xMax] + 1000} continue
        lappend result [list $low_x $high_x $kind]
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getLocation]
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] ne $layer} continue
        set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        $transform apply $rect
        lappend result [list [$rect xMin] [$rect xMax] obstruction]
    }
    return $result
}

# Track states over a tile, as {x state}: free, or the kind of the first shape within spacing of a
# straight wire on it. Wide shapes keep the spacing of their width.
proc m7_track_states {block inst layer shapes} {
    set box [$inst getBBox]
    set half_width [expr {[$layer getWidth] / 2}]
    set tracks {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            lappend tracks $x
        }
    }
    set blocked {}
    foreach shape [m7_obstacles $inst $layer $shapes] {
        lassign $shape low high kind
        set spacing [$layer findV55Spacing [expr {$high - $low}] 0]
        set spacing [expr {max($spacing, [$layer getSpacing])}]
        foreach x $tracks {
            if {$x - $half_width < $high + $spacing && $x + $half_width > $low - $spacing} {
                if {![dict exists $blocked $x] || $kind eq "strap"} {
                    dict set blocked $x $kind
                }
            }
        }
    }
    lmap x $tracks { list $x [expr {[dict exists $blocked $x] ? [dict get $blocked $x] : "free"}] }
}

# Far tile's nets that must get past the near tile, by the stretch of their pin on the far tile. A net
# counts when it has a terminal outside both tiles of the column.
proc m7_crossing_nets {far near stretches} {
    set column_low [expr {min([[$far getBBox] yMin], [[$near getBBox] yMin])}]
    set column_high [expr {max([[$far getBBox] yMax], [[$near getBBox] yMax])}]
    set counts [dict map {name range} $stretches { expr 0 }]
    foreach iterm [$far getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set outside 0
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $far || $other_inst eq $near} continue
            lassign [$other getAvgXY] found x y
            if {$y < $column_low || $y > $column_high} {
                set outside 1
                break
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            set outside 1
        }
        if {!$outside} continue
        set pin_x [m7_tile_x $far [lindex [$iterm getAvgXY] 1]]
        dict for {name range} $stretches {
            lassign $range low high
            if {$pin_x >= $low && $pin_x <= $high} {
                dict incr counts $name
                break
            }
        }
    }
    return $counts
}

# Tracks that the near tile's own pins take, as a dict of x. A pin's wire leaves on the M7 track nearest
# to it, so that track carries none of the far tile's wires past the pin edge. A net that reaches both
# tiles (the node bus, the ray bus) runs on from one pin to the other on the same track, and takes none.
proc m7_pin_tracks {block near far layer} {
    set grid [[$block findTrackGrid $layer] getGridX]
    set taken {}
    foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set shared 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $far} {
                set shared 1
                break
            }
        }
        if {$shared} continue
        set pin_x [lindex [$iterm getAvgXY] 1]
        set nearest [lindex $grid 0]
        foreach x $grid {
            if {abs($x - $pin_x) < abs($nearest - $pin_x)} {
                set nearest $x
            }
        }
        dict set taken $nearest 1
    }
    return $taken
}

# Count of one near tile by stretch: nominal, lost to straps, lost to via stacks alone, lost to
# obstructions, lost to the near tile's own pins, usable, nets, margin
proc m7_tile_count {block near far layer shapes} {
    set stretches [m7_stretches [$near getMaster]]
    set nets [m7_crossing_nets $far $near $stretches]
    set pins [m7_pin_tracks $block $near $far $layer]
    set rows {}
    set states [m7_track_states $block $near $layer $shapes]
    dict for {name range} $stretches {
        lassign $range low high
        set counts [dict create nominal 0 strap 0 via 0 obstruction 0 pin 0 free 0]
        foreach track $states {
            lassign $track x state
            if {$state eq "free" && [dict exists $pins $x]} {
                set state pin
            }
            set tile_x [m7_tile_x $near $x]
            if {$tile_x < $low || $tile_x >= $high} {
                if {!($name eq "strip" && $tile_x == $high)} continue
            }
            dict incr counts nominal
            dict incr counts $state
        }
        set crossing [dict get $nets $name]
        lappend rows [list $name [dict get $counts nominal] [dict get $counts strap] [dict get $counts via] \
            [dict get $counts obstruction] [dict get $counts pin] [dict get $counts free] $crossing \
            [expr {[dict get $counts free] - $crossing}]]
    }
    return $rows
}

# REPORT
if {![info exists ::env(M7_TRACKS_ODB)]} {
    error "m7_tracks.tcl: M7_TRACKS_ODB must name a layout database"
}
read_db $::env(M7_TRACKS_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster obt_tile]
if {$master eq "NULL"} {
    error "m7_tracks.tcl: no obt_tile in $::env(M7_TRACKS_ODB)"
}
set layer [[ord::get_db_tech] findLayer M7]
set shapes [m7_shapes $block $layer]
set out [expr {[info exists ::env(M7_TRACKS_OUT)] ? [open $::env(M7_TRACKS_OUT) w] : "stdout"}]
puts $out [join {tile far stretch nominal lost_straps lost_vias lost_obstructions lost_pins usable nets margin} \t]
set pairs [lsort -dictionary -index 0 [lmap pair [m7_tile_pairs $block $master] {
    lmap inst $pair { $inst getName }
}]]
foreach pair $pairs {
    lassign [lmap name $pair { $block findInst $name }] near far
    set total [lrepeat 8 0]
    foreach row [m7_tile_count $block $near $far $layer $shapes] {
        puts $out [join [concat [list [$near getName] [$far getName]] $row] \t]
        set total [lmap sum $total value [lrange $row 1 end] { expr {$sum + $value} }]
    }
    puts $out [join [concat [list [$near getName] [$far getName] tile] $total] \t]
}
if {$out ne "stdout"} {
    close $out
}
