source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster obt_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set geometry [top_geometry $tile_width [expr {[$tile getHeight] / double($dbu)}]]
set pitch_x [dict get $geometry pitch_x]
set sites [dict get $geometry sites]
set row_height [lindex $::top_site 1]

proc cell_area {insts dbu} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $area
}

proc fence {name insts box dbu} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    lassign $box low_x low_y high_x high_y
    puts [format "Fence %s: %d cells in %.1f x %.2f um at (%.1f, %.2f)" $name [llength $insts] \
        [expr {$high_x - $low_x}] [expr {$high_y - $low_y}] $low_x $low_y]
}

proc mean_x {iterms dbu} {
    set sum 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sum [expr {$sum + $pin_x / double($dbu)}]
    }
    expr {$sum / [llength $iterms]}
}

proc near_column_x {group_sites notch_x} {
    set best {}
    foreach site $group_sites {
        set x [lindex $site 0]
        if {$best eq "" || abs($x - $notch_x) < abs($best - $notch_x)} { set best $x }
    }
    return $best
}

# DISPATCH COPIES
# Every bus group (four tiles in two columns) has its own copy of the dispatch registers. Each copy is
# fenced into a band along the spine's edge, over the pins of the group's column nearer the intake
# strip, where its inputs come from. The band is placed once the column repeaters below have theirs.
set band_density 0.5
set band_clearance [expr {4 * $row_height}]
set notch_x [dict get $geometry notch_x]

# The names may carry the prefix of a wrapper's instance, as those of obt_top16 do (u_top.).
set groups {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {(?:^|\.)u_dispatch\.g_bus\[(\d+)\]\.(node[01]_(data|slot)_q|u_bus[01]_gate)} $name -> group]} continue
    dict lappend groups $group $inst
}
if {[dict size $groups] == 0} {
    error "no dispatch copies u_dispatch.g_bus\[*\] in the netlist"
}

# SKID REGISTERS
# With sixteen tiles the farthest node pins lie about 430 um from the farthest dispatch copy. The skid
# data registers of both node ports are gathered in a band under the notch's inner corner, so that the
# long pin runs fall in the port-to-skid cycle and the trunk to the copies starts from the middle of the
# die. The band is TOP_SKID_WIDTH um wide, east of the west arm, at the spine's north edge. The skids'
# tag, tile and slot registers stay free: in the band, the ray port's tag match to the dispatch's take
# registers ran through them and missed by 209 ps at placement.
if {[info exists ::env(TOP_SKID_WIDTH)] && $::env(TOP_SKID_WIDTH) > 0} {
    set skid {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {(?:^|\.)u_intake[01]\.(head|spare)_data_q} $name]} {
            lappend skid $inst
        }
    }
    if {[llength $skid] == 0} {
        error "no skid registers u_intake*.head_data_q or spare_data_q in the netlist"
    }
    set skid_width $::env(TOP_SKID_WIDTH)
    set skid_height [snap_up [expr {[cell_area $skid $dbu] / $skid_width / $band_density}] $row_height]
    set skid_x [snap_up [expr {[dict get $geometry west_width] + 2.0}] [lindex $::top_site 0]]
    set skid_y [expr {[dict get $geometry spine_high] - $band_clearance - $skid_height}]
    fence skid $skid [list $skid_x $skid_y [expr {$skid_x + $skid_width}] [expr {$skid_y + $skid_height}]] $dbu
}

# RAY BUS AND CONFIGURATION
# The ray bus register and the configuration registers drive all twelve tiles. Left free, they sit at
# the west edge beside their inputs, and the far tiles then miss the clock. They are fenced into the
# middle of the spine instead, which halves the longest run.
set centre {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(?:^|\.)u_ray_port\.bus_(data|slot|beat)_q\[|(?:^|\.)u_config\..*\$_DFF} $name]} {
        lappend centre $inst
    }
}
set centre_width 20.0
set centre_height [snap_up [expr {[cell_area $centre $dbu] / $centre_width / $band_density}] $row_height]
set centre_x [expr {[dict get $geometry width] / 2 - $centre_width / 2}]
set centre_y [snap_up [expr {([dict get $geometry spine_low] + [dict get $geometry spine_high] - $centre_height) / 2}] $row_height]
fence ray_bus $centre [list $centre_x $centre_y [expr {$centre_x + $centre_width}] [expr {$centre_y + $centre_height}]] $dbu

# Repeaters stand in the band's rows nearest the tiles, each as near as it fits to the x of the pins it drives, and
# are fixed there. Left to the placer, a near column's repeaters were drawn 60 um sideways towards their
# driver, and the wire to the pins grew to 48 fF.
proc place_at_pins {block insts targets box dbu from_top {first_row 0}} {
    set row_count 12
    lassign [lmap value $box { expr {round($value * $dbu)} }] low_x low_y high_x high_y
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $low_y && [$row_box yMax] <= $high_y} {
            lappend rows [list [$row_box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $rows]
    if {[llength $rows] < $first_row + $row_count} {
        error "bus.tcl: a repeater band holds [llength $rows] rows, fewer than [expr {$first_row + $row_count}]"
    }
    set rows [lrange $rows $first_row end]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] <= $low_x || [$inst_box xMin] >= $high_x || [$inst_box yMax] <= $low_y || [$inst_box yMin] >= $high_y} continue
        lappend fixed [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax]]
    }
    set ordered [lsort -real -index 1 [lmap inst $insts { list $inst [dict get $targets $inst] }]]
    set cursor [lrepeat $row_count $low_x]
    set index 0
    set worst 0
    foreach item $ordered {
        lassign $item inst target
        set slot [expr {$index % $row_count}]
        lassign [lindex $rows $slot] row_y row
        set site [[$row getSite] getWidth]
        set width [[$inst getMaster] getWidth]
        set origin [[$row getBBox] xMin]
        set x [expr {max([lindex $cursor $slot], round($target * $dbu) - $width / 2, $low_x)}]
        set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
        foreach obstacle [lsort -integer -index 0 $fixed] {
            lassign $obstacle obstacle_low obstacle_y obstacle_high
            if {$obstacle_y == $row_y && $x < $obstacle_high && $x + $width > $obstacle_low} {
                set x [expr {$origin + int(ceil(($obstacle_high - $origin) / double($site))) * $site}]
            }
        }
        if {$x + $width > $high_x} {
            error "bus.tcl: repeater [$inst getName] does not fit its band at x = [expr {$x / double($dbu)}] um"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lset cursor $slot [expr {$x + $width}]
        set worst [expr {max($worst, abs($x + $width / 2.0 - $target * $dbu) / $dbu)}]
        incr index
    }
    puts [format "Band rows %d to %d: %d repeaters, at most %.2f um from their pins' x" $first_row \
        [expr {$first_row + $row_count - 1}] $index $worst]
}

# COLUMN REPEATERS
# Every bus wire gets one repeater a tile column at the spine's edge, above that column's pins, so that
# the column's two tiles hang straight below it on M7, and the spine carries the only horizontal run, from
# the dispatch copy's launch inverter to the two repeaters. Left to itself, the global router joined the
# two columns of a group through the row channels, which then overflowed. With only the far column
# buffered, the near column hung on the copy's own wire, which ran up to 390 um with both columns' tiles on
# it and reached a slew of 949 ps. A chain from the near column's repeater to the far one crowded both
# columns' wires into the rows at the spine's edge, and the global router led them about 2.5 times their
# length. No run is now longer than the lengths that the plan derives for 320 ps at SS.
# The repeaters and both halves of every bus wire are dont_touch. Otherwise the timing-driven
# placement keeps them but strings about eight buffers of its own along every wire, because its
# estimate leads each wire around the tiles, whose lower layers are closed to it.
set repeater BUFx6f_ASAP7_75t_L
set loads {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    lassign [$inst getLocation] x y
    set column [expr {int(round($x / double($dbu) / $pitch_x))}]
    set arm [expr {[$inst getOrient] eq "R0" ? "south" : "west"}]
    foreach iterm [$inst getITerms] {
        if {![regexp {^node[01]_(data|slot)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend loads [$net getName] [list $arm $column $iterm]
    }
}

set count 0
set repeaters {}
set repeater_x {}
set drivers {}
dict for {net_name net_loads} $loads {
    set columns {}
    foreach load $net_loads {
        lassign $load arm column iterm
        dict lappend columns [list $arm $column] $iterm
    }
    set buffers {}
    dict for {key iterms} $columns {
        lassign $key arm column
        set x [mean_x $iterms $dbu]
        set y [expr {$arm eq "south" ? [dict get $geometry spine_low] + 1.5 : [dict get $geometry spine_high] - 1.5}]
        set buffer [insert_buffer -buffer_cell $repeater -load_pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }] \
            -location [list $x $y] -buffer_name bus_${arm}_${column} -net_name bus_${arm}_${column}]
        lappend buffers $buffer
        set inst [$block findInst [get_full_name $buffer]]
        dict lappend repeaters [list $arm $column] $inst
        dict set repeater_x $inst $x
        incr count
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
    }
    lappend drivers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [lindex $buffers 0] -filter "direction == input"]] -filter "direction == output"]]
}

# LAUNCH DRIVERS
# Repair cannot size the driver of a dont_touch net, so synthesis's inverters (down to INVx1) are raised
# to a size that drives the spine run to both repeaters.
set launch INVx11_ASAP7_75t_R
set resized 0
foreach driver $drivers {
    set cell [get_lib_cells -of_objects $driver]
    if {![string match INVx* [get_name $cell]]} {
        error "bus.tcl: the node bus driver [get_full_name $driver] is a [get_name $cell], not an inverter"
    }
    if {[regexp {INVx(\d+)_} [get_name $cell] -> size] && $size < 11} {
        replace_cell $driver $launch
        incr resized
    }
}
puts "Node bus: $resized launch inverters raised to $launch"
puts "Node bus: $count column repeaters"

# The repeaters are fenced into a band at the spine's edge over their column. Left free, the placer
# pulled them towards their far row's pins and down into the column channels, and their wires then
# crossed the tiles sideways. Each repeater band holds 1,158 cells with four wire ends each, so it is
# filled to 20% only. At 50% the band was 2.7 um high and global routing found twice the pin access
# that detailed routing can reach there.
set repeater_density 0.2
set band_top {}
dict for {key insts} $repeaters {
    lassign $key arm column
    set height [snap_up [expr {[cell_area $insts $dbu] / $tile_width / $repeater_density}] $row_height]
    set box_x [expr {$column * $pitch_x}]
    if {$arm eq "south"} {
        set box_y [expr {[dict get $geometry spine_low] + $band_clearance}]
    } else {
        set box_y [expr {[dict get $geometry spine_high] - $band_clearance - $height}]
    }
    fence repeaters_${arm}_$column $insts [list $box_x $box_y [expr {$box_x + $tile_width}] [expr {$box_y + $height}]] $dbu
    dict set band_top $key $height
    place_at_pins $block $insts $repeater_x [list $box_x $box_y [expr {$box_x + $tile_width}] [expr {$box_y + $height}]] $dbu \
        [expr {$arm eq "west"}]
}

# DISPATCH BANDS
# The dispatch copy of each group lies just inside its near column's repeater band, two rows apart. Its
# launch inverters were also tried fixed halfway between their two repeaters, in a band of their own. That
# shortened the runs, but it stacked three runs a wire into the same few rows, and the global route's
# horizontal overflow grew a hundredfold.
# A south copy named in TOP_NORTH_COPIES lies at the spine's north edge instead, beside the skid
# registers. With sixteen tiles the trunk to the third south copy otherwise ran along the south edge,
# over the second copy and its link to the fourth column, and overflowed there by about 13,000 tracks.
set north_copies [expr {[info exists ::env(TOP_NORTH_COPIES)] ? $::env(TOP_NORTH_COPIES) : {}}]
dict for {group insts} $groups {
    set group_sites [lrange $sites [expr {4 * $group}] [expr {4 * $group + 3}]]
    set height [snap_up [expr {[cell_area $insts $dbu] / $tile_width / $band_density}] $row_height]
    set box_x [near_column_x $group_sites $notch_x]
    set column [expr {int(round($box_x / $pitch_x))}]
    set arm [expr {[lindex $group_sites 0 2] eq "R0" ? "south" : "west"}]
    set inner [expr {[dict get $band_top [list $arm $column]] + 2 * $row_height}]
    if {$group in $north_copies} {
        set box_y [expr {[dict get $geometry spine_high] - $band_clearance - $height}]
    } elseif {$arm eq "south"} {
        set box_y [expr {[dict get $geometry spine_low] + $band_clearance + $inner}]
    } else {
        set box_y [expr {[dict get $geometry spine_high] - $band_clearance - $inner - $height}]
    }
    fence dispatch_$group $insts [list $box_x $box_y [expr {$box_x + $tile_width}] [expr {$box_y + $height}]] $dbu
}

# RAY BUS AND CONTROL REPEATERS
# Each ray bus and configuration wire reaches all twelve tiles. One repeater a tile column sits in that
# column's band at the spine's edge, so that every column's two tiles hang straight below it on M7, and
# the placer buffers only the trunk along the spine. The tiles' own controls (take, ray_valid,
# res_ready) and the reset get one there too, because the placer cannot buffer the run over the near
# tile to a far row's pin. The repeaters and their column wires are dont_touch, as on the node bus.
# The far tile's pin is reached down the channel beside the near tile, mostly on M3. Behind a BUFx6f,
# sign-off read up to 289.8 ps at SS against the tile view's own limits of 240 to 280 ps on nine cfg_miss
# pins (run 10), so these repeaters are BUFx12f. The tile's two heavy inputs, cfg_miss (up to 22.5 fF a
# pin) and scan_en (19.2 fF), get the strongest buffer: behind a BUFx12f one cfg_miss pin still read 3.5%
# over its limit of 255.6 ps. The tiles' scan_en pins used to hang on the scan enable tree, whose first
# level put four tiles on one BUFx4 and left the far tiles to repair: on one layout its buffer for tile 4
# stood 120 um away and the pin read 411 ps against 258 ps.
# Sign-off still read one far tile's cfg_miss pin at 255.3 ps against 240.3 ps behind a BUFx24: its wire
# ran 92 um down the channel on M3, at 36 Ohm/um in the platform's RC table against 19 on M5 and 12.5 on
# M7. The heavy inputs' wires are therefore kept to HEAVY_NET_LAYERS by the router's hook in
# HEAVY_NET_HOOK. Twice the width on M2 to M5 by a non-default rule did not serve: the detailed router
# drew those layers at the default width as tapers, and another far tile's pin read 296 ps against 258 ps.
set ray_repeater BUFx12f_ASAP7_75t_L
set heavy_repeater BUFx24_ASAP7_75t_L
set heavy_nets {}

proc band_group {block x y dbu} {
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

set ray_loads {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    lassign [$inst getLocation] x y
    set column [expr {int(round($x / double($dbu) / $pitch_x))}]
    set arm [expr {[$inst getOrient] eq "R0" ? "south" : "west"}]
    foreach iterm [$inst getITerms] {
        if {![regexp {^(ray_(data|slot|beat|valid)|cfg_|take[01]$|res_ready$|rst_n$|scan_en$)} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend ray_loads [$net getName] [list $arm $column $iterm]
    }
}

set count 0
set band_repeaters {}
set band_arm {}
dict for {net_name net_loads} $ray_loads {
    set columns {}
    foreach load $net_loads {
        lassign $load arm column iterm
        dict lappend columns [list $arm $column] $iterm
    }
    dict for {key iterms} $columns {
        lassign $key arm column
        set x [mean_x $iterms $dbu]
        set y [expr {$arm eq "south" ? [dict get $geometry spine_low] + $band_clearance + 0.5 : [dict get $geometry spine_high] - $band_clearance - 0.5}]
        set cell [expr {[regexp {^(scan_en$|cfg_miss\[)} [[[lindex $iterms 0] getMTerm] getName]] ? $heavy_repeater : $ray_repeater}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }] \
            -location [list $x $y] -buffer_name ray_${arm}_${column} -net_name ray_${arm}_${column}]
        set_dont_touch $buffer
        set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        set_dont_touch $output
        if {$cell eq $heavy_repeater} {
            lappend heavy_nets $output
        }
        set inst [$block findInst [get_full_name $buffer]]
        set group [band_group $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $dbu]
        if {$group ne "NULL"} {
            $group addInst $inst
            dict lappend band_repeaters [$group getName] $inst
            dict set band_arm [$group getName] $arm
            dict set repeater_x $inst $x
        }
        incr count
    }
}

# These repeaters take the band's next twelve rows, behind those of the node bus repeaters, at the x of
# their pins. In the node bus repeaters' rows the BUFx12f no longer fitted between them: they were pushed
# up to 86 um east, the far tiles' wires then ran over the near tile at the column's east end, where the
# far tile's result wires need the M7 tracks, and detailed routing stopped at 548 shorts on M7 there.
dict for {name insts} $band_repeaters {
    set box [lindex [[[$block findGroup $name] getRegion] getBoundaries] 0]
    place_at_pins $block $insts $repeater_x [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { expr {$value / double($dbu)} }] $dbu [expr {[dict get $band_arm $name] eq "west"}] 12
}
source $::env(HEAVY_NET_HOOK)
heavy_net_layers $heavy_nets $::env(HEAVY_NET_LAYERS)
puts "Ray bus and controls: $count column repeaters, [llength $heavy_nets] of them for heavy inputs on $::env(HEAVY_NET_LAYERS)"
