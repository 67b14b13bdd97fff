# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# TREE
set report $::env(REPORTS_DIR)/cts_clock.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# REPAIR
repair_timing_helper

# THRESHOLD VOLTAGE SHARE
# Setup repair swaps some thousand cells to SLVT. Cells with the most slack go back to RVT, one at a time under
# incremental timing, until SLVT is under TILE_SLVT_SHARE of the cells. A swap that leaves the cell's own slack
# under TILE_VT_KEEP_SLACK is taken back. The flow's own power recovery can't report power over two corners.
set logic_cells 0
set candidates {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr logic_cells
    if {![string match *_SL $master]} continue
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend candidates [list $slack $cell [regsub {_SL$} $master _R]]
}
set slvt [llength $candidates]
set limit [expr {int($::env(TILE_SLVT_SHARE) * $logic_cells)}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack cell rvt
    if {$slvt <= $limit || $slack < 2 * $::env(TILE_VT_KEEP_SLACK)} break
    set old [get_property $cell ref_name]
    replace_cell $cell $rvt
    set after 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set after [expr {min($after, [get_property $pin slack_max])}]
    }
    if {$after < $::env(TILE_VT_KEEP_SLACK)} {
        replace_cell $cell $old
        continue
    }
    incr slvt -1
    incr swapped
}
puts [format "Threshold voltage: %d cells back to RVT, SLVT %d of %d cells (%.1f%%)" $swapped $slvt $logic_cells \
    [expr {100.0 * $slvt / $logic_cells}]]

# PLACEMENT
detailed_placement
check_placement -verbose
