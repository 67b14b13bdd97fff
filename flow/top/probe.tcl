source [file join [file dirname [info script]] outline.tcl]
set placed $::env(TOP_PLACED)
set platform $::env(TOP_PLATFORM)

# DESIGN
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach lib [concat $libs $::env(TOP_TILE_LIB)] {
    read_liberty $lib
}
read_db $placed
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_thread_count $::env(TOP_THREADS)

# PLACED TIMING
estimate_parasitics -placement
report_tns > placed_tns.txt
report_wns > placed_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > placed_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > placed_hold.txt
source [file join [file dirname [info script]] trunk_report.tcl]

# PORT PATHS
# res0_ready and res1_ready must reach only the output stages, and ray_config must never reach ray_ready.
foreach port {res0_ready res1_ready} {
    report_checks -through [get_ports $port] -group_path_count 50 -endpoint_path_count 1 -format end \
        > through_$port.txt
}
report_checks -from [get_ports ray_config] -to [get_ports ray_ready] -unconstrained > ray_config_to_ready.txt

# GLOBAL ROUTE
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_report_file congestion.rpt -verbose

# CONGESTION BY REGION
# Capacity and usage are summed over the gcells of each region, layer by layer, from the same outline as
# the floorplan. Over the tiles only M7 is the top's. The lower layers are reported there too, because
# any usage on them is a wire that the router pushed across a tile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster obt_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set geometry [top_geometry $tile_width $tile_height]
set channel $::top_channel
set all_layers {M2 M3 M4 M5 M6 M7}

set regions {}
lappend regions spine $all_layers [list [list 0 [dict get $geometry spine_low] [dict get $geometry width] [dict get $geometry spine_high]]]
lappend regions intake_strip $all_layers [list [list [dict get $geometry west_width] [dict get $geometry spine_high] \
    [dict get $geometry notch_x] [dict get $geometry height]]]

set columns {}
set row_channels {}
set column_channels {}
foreach site [dict get $geometry sites] {
    lassign $site x y orientation
    set arm [expr {$orientation eq "R0" ? "south" : "west"}]
    set column [expr {int(round($x / [dict get $geometry pitch_x]))}]
    dict lappend columns ${arm}_column_$column [list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]]
    # the channel on the tile's far side from the spine, unless that is the die edge
    if {$arm eq "south" && $y > 0} {
        dict lappend row_channels south_row_channel [list $x [expr {$y - $channel}] [expr {$x + $tile_width}] $y]
    }
    if {$arm eq "west" && $y + $tile_height + $channel < [dict get $geometry height]} {
        dict lappend row_channels west_row_channels [list $x [expr {$y + $tile_height}] [expr {$x + $tile_width}] [expr {$y + $tile_height + $channel}]]
    }
    if {$x + $tile_width + $channel <= [dict get $geometry width] && !($arm eq "west" && $column == $::top_columns_west - 1)} {
        dict lappend column_channels ${arm}_column_channels [list [expr {$x + $tile_width}] $y [expr {$x + $tile_width + $channel}] [expr {$y + $tile_height}]]
    }
}
dict for {name boxes} $columns { lappend regions $name $all_layers $boxes }
dict for {name boxes} $row_channels { lappend regions $name $all_layers $boxes }
dict for {name boxes} $column_channels { lappend regions $name $all_layers $boxes }

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc cell_range {lines low high dbu} {
    set first -1
    set last -1
    set index 0
    foreach line $lines {
        set micron [expr {$line / double($dbu)}]
        if {$micron >= $low && $first < 0} { set first $index }
        if {$micron < $high} { set last $index }
        incr index
    }
    list $first $last
}

set table [open congestion_by_region.tsv w]
puts $table "region\tlayer\tdirection\tcapacity\tusage\tusage_pct\toverflow\tgcells_over"
foreach {name layers boxes} $regions {
    foreach layer_name $layers {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set capacity 0
        set usage 0
        set overflow 0
        set over 0
        foreach box $boxes {
            lassign $box low_x low_y high_x high_y
            lassign [cell_range $grid_x $low_x $high_x $dbu] first_x last_x
            lassign [cell_range $grid_y $low_y $high_y $dbu] first_y last_y
            for {set x $first_x} {$x <= $last_x} {incr x} {
                for {set y $first_y} {$y <= $last_y} {incr y} {
                    set cell_capacity [$grid getCapacity $layer $x $y]
                    set cell_usage [$grid getUsage $layer $x $y]
                    set capacity [expr {$capacity + $cell_capacity}]
                    set usage [expr {$usage + $cell_usage}]
                    if {$cell_usage > $cell_capacity} {
                        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
                        incr over
                    }
                }
            }
        }
        set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
        puts $table [format "%s\t%s\t%s\t%.0f\t%.0f\t%.1f\t%.0f\t%d" $name $layer_name \
            [string tolower [$layer getDirection]] $capacity $usage $percent $overflow $over]
    }
}
close $table

# GUIDES OVER THE TILES
# Below M7 a tile leaves the top no capacity, so every guide there is overflow. The guides are counted
# in gcells per layer and net, a gcell in from the tile's edge, where the pins are reached.
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    set box [$inst getBBox]
    lappend tile_boxes [list [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}] \
        [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}]]
}
set crossing {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer_name [[$guide getLayer] getName]
        if {$layer_name ni {M2 M3 M4 M5 M6}} continue
        set box [$guide getBox]
        foreach tile_box $tile_boxes {
            lassign $tile_box low_x low_y high_x high_y
            set width [expr {min([$box xMax], $high_x) - max([$box xMin], $low_x)}]
            set height [expr {min([$box yMax], $high_y) - max([$box yMin], $low_y)}]
            if {$width <= 0 || $height <= 0} continue
            dict incr crossing "$layer_name\t[$net getName]" [expr {max(1, round(double($width) / $gcell) * round(double($height) / $gcell))}]
        }
    }
}
set table [open guides_over_tiles.tsv w]
puts $table "layer\tnet\tgcells"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $crossing] {
    puts $table "$key\t$count"
}
close $table
puts "Guides over the tiles: [dict size $crossing] net and layer pairs"

# ROUTED ESTIMATE
estimate_parasitics -global_routing
report_tns > routed_tns.txt
report_wns > routed_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > routed_paths.txt
write_def probe.def
