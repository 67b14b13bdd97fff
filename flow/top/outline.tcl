# TOP OUTLINE
# Every size of the L follows from the tile's outline and the margins below, so a new tile abstract only
# needs this file run again (make reads the die from it through tclsh).

set ::top_channel 10.0       ;# between tiles, wires and straps only
set ::top_spine 88.0         ;# spine height, set by the horizontal tracks at the west column gap
set ::top_strip 24.0         ;# intake strip between the west arm and the notch
set ::top_site {0.054 0.27}  ;# placement site, so that the die's edges fall on whole sites and rows

# The west arm's pin edge faces the spine from above. At the spine's top row edge the nearest M4 track
# below it lies 30 nm from the tile's obstruction, 6 nm short of the width and spacing that a wire there
# needs, and the router left about 300 spacing faults along that edge. Raised by 0.254 um, the nearest
# M2, M4 and M6 tracks below the edge stand 29, 44 and 56 nm from it, all clear. The south arm's edges
# already fall clear of their tracks.
set ::top_west_offset 0.254

# ARMS BY TILE COUNT
# Twelve tiles fill four columns of the south arm, sixteen fill six. The west arm is the same in both.
set ::top_tiles [expr {[info exists ::env(TOP_TILES)] && $::env(TOP_TILES) ne "" ? $::env(TOP_TILES) : 12}]
# The sixteen-tile spine also carries the trunks to a third south copy and the node1 run to the skid
# registers. At 88 um its global route overflowed by about 3,500 horizontal tracks between the second and
# fourth south columns, where the second copy's link to the fourth column runs, and at 104 um by 120.
switch -- $::top_tiles {
    12 { set ::top_columns_south 4 }
    16 { set ::top_columns_south 6; set ::top_spine 104.0 }
    default { error "outline.tcl: no floorplan for $::top_tiles tiles" }
}
set ::top_rows_south 2
set ::top_columns_west 2
set ::top_rows_west 2

proc snap_up {value step} {
    expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}

proc top_geometry {tile_width tile_height} {
    lassign $::top_site site_x site_y
    set channel $::top_channel
    set pitch_x [expr {$tile_width + $channel}]
    set pitch_y [expr {$tile_height + $channel}]

    set width [snap_up [expr {$::top_columns_south * $pitch_x - $channel}] $site_x]
    set spine_low [expr {$::top_rows_south * $pitch_y - $channel}]
    set spine_high [snap_up [expr {$spine_low + $::top_spine}] $site_y]
    set height [snap_up [expr {$spine_high + $::top_west_offset + $::top_rows_west * $pitch_y - $channel}] $site_y]
    set west_width [expr {$::top_columns_west * $pitch_x - $channel}]
    set notch_x [snap_up [expr {$west_width + $::top_strip}] $site_x]

    # TILE ORIGINS
    # South arm tiles face north (R0). West arm tiles are mirrored about x (MX), so their pin edges face the spine.
    set sites {}
    for {set column 0} {$column < $::top_columns_south} {incr column} {
        for {set row 0} {$row < $::top_rows_south} {incr row} {
            lappend sites [list [expr {$column * $pitch_x}] [expr {$row * $pitch_y}] R0]
        }
    }
    for {set column 0} {$column < $::top_columns_west} {incr column} {
        for {set row 0} {$row < $::top_rows_west} {incr row} {
            lappend sites [list [expr {$column * $pitch_x}] [expr {$spine_high + $::top_west_offset + $row * $pitch_y}] MX]
        }
    }

    # The core stops one row short of the notch's south edge. A rail on that edge is cut off by the
    # polygon, which would leave the last row's taps without supply.
    set die [list 0 0 $width 0 $width $spine_high $notch_x $spine_high $notch_x $height 0 $height]
    set core_notch [expr {round(($spine_high - $site_y) * 1000) / 1000.0}]
    set core [list 0 0 $width 0 $width $core_notch $notch_x $core_notch $notch_x $height 0 $height]
    dict create width $width height $height spine_low $spine_low spine_high $spine_high \
        west_width $west_width notch_x $notch_x die $die core $core sites $sites pitch_x $pitch_x pitch_y $pitch_y
}

# Tile size from the SIZE line of its LEF, for use before any database is open
proc top_lef_size {lef cell} {
    set text [read [set file [open $lef]]]
    close $file
    if {![regexp "MACRO\\s+$cell\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
        error "no SIZE for $cell in $lef"
    }
    list $width $height
}

if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
    lassign $::argv lef shape
    puts [dict get [top_geometry {*}[top_lef_size $lef obt_tile]] $shape]
}
