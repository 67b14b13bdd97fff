# SLICED REGISTERS
# Every register named slice_*_q is placed in a column per word, bit i on row i, at its scan-flop size. The columns
# stand side by side in data-flow order at SLICE_ROW_FRACTION of the core height, then are fixed and kept from
# resizing, so that repair, buffering and ECOs leave them where they are.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# WORDS
set words {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(?:^|[./])(slice_\w+_q)\\?\[(\d+)\\?\]} $name -> word bit]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "slices.tcl: $name is no scan flop"
    }
    set prefix [string range $name 0 [expr {[string first $word $name] + [string length $word] - 1}]]
    dict set words $prefix $bit $inst
}
if {![dict size $words]} {
    error "slices.tcl: no register named slice_*_q"
}

# DATA-FLOW ORDER
set order {
    slice_rot_origin_x_q slice_rot_origin_y_q slice_rot_origin_z_q
    slice_rot_dir_x_q slice_rot_dir_y_q slice_rot_dir_z_q
    slice_slab_origin_x_q slice_slab_origin_y_q slice_slab_origin_z_q slice_slab_dir_q
    slice_slab_inv_lo_x_q slice_slab_inv_lo_y_q slice_slab_inv_lo_z_q
    slice_slab_inv_hi_x_q slice_slab_inv_hi_y_q slice_slab_inv_hi_z_q
    slice_entry_x_q slice_entry_y_q slice_entry_z_q
    slice_exit_x_q slice_exit_y_q slice_exit_z_q
}
set ranked {}
foreach prefix [dict keys $words] {
    regexp {(slice_\w+_q)$} $prefix -> word
    set rank [lsearch -exact $order $word]
    if {$rank < 0} { set rank [llength $order] }
    lappend ranked [list $rank $prefix]
}
set columns [lmap entry [lsort -integer -index 0 [lsort -index 1 $ranked]] { lindex $entry 1 }]

# ROWS AND SITES
set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core [$block getCoreArea]

set tallest 0
set widest 0
dict for {prefix bits} $words {
    set tallest [expr {max($tallest, [tcl::mathfunc::max {*}[dict keys $bits]] + 1)}]
    dict for {bit inst} $bits { set widest [expr {max($widest, [[$inst getMaster] getWidth])}] }
}
set first_row [expr {int($::env(SLICE_ROW_FRACTION) * [llength $rows])}]
if {$first_row + $tallest > [llength $rows]} {
    error "slices.tcl: a word of $tallest bits does not fit above row $first_row"
}
set gap [expr {int(round($::env(SLICE_COLUMN_GAP) * $dbu / $site_width)) * $site_width}]
set pitch [expr {int(ceil(double($widest) / $site_width)) * $site_width + $gap}]
set span [expr {[llength $columns] * $pitch - $gap}]
set x [expr {[$core xMin] + (([$core xMax] - [$core xMin] - $span) / 2 / $site_width) * $site_width}]

# Tap and endcap cells already stand in the rows: a column that would overlap one moves right by a site.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
proc column_free {x width first count rows blocked} {
    for {set r $first} {$r < $first + $count} {incr r} {
        set y [[[lindex $rows $r] getBBox] yMin]
        if {![dict exists $blocked $y]} continue
        foreach span [dict get $blocked $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
        }
    }
    return 1
}

# PLACEMENT
set sites_file [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $sites_file "instance\tword\tbit\tx_um\ty_um\torient\tcell"
set placed 0
foreach prefix $columns {
    set bits [dict get $words $prefix]
    set count [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
    while {![column_free $x $widest $first_row $count $rows $blocked]} {
        incr x $site_width
    }
    dict for {bit inst} $bits {
        set row [lindex $rows [expr {$first_row + $bit}]]
        set y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        puts $sites_file [format "%s\t%s\t%d\t%.3f\t%.3f\t%s\t%s" [$inst getName] $prefix $bit \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$row getOrient] [[$inst getMaster] getName]]
        incr placed
    }
    set x [expr {$x + $pitch}]
}
close $sites_file
puts "Slices: $placed bits in [llength $columns] columns, rows $first_row to [expr {$first_row + $tallest - 1}]"
