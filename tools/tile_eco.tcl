set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set report $::env(REPORTS_DIR)/eco.rpt
close [open $report w]

# The port budgets count from the mean clock arrival of the extracted tree, so the wires are extracted first.
proc eco_timing {mode extraction} {
    extract_parasitics -for_timing {*}$extraction
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(TILE_SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc eco_slack {report label} {
    set file [open $report a]
    puts $file "$label\n[format {%-8s %10s %10s} corner {setup ps} {hold ps}]"
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts $file [format {%-8s %+10.1f %+10.1f} $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    puts $file "cells [llength [[ord::get_db_block] getInsts]]\n"
    close $file
}

# BARRED CELLS
# The detailed-routing stage does not bar the cells of DONT_USE_CELLS, and without this the ECO took delay cells
# (HB2xp67) that the tile bars.
set_dont_use $::env(DONT_USE_CELLS)

# SLICE FLOPS
# Repair leaves alone what is marked dont_touch and fixed in place. The slice hook marks the flops at the
# floorplan, and they are marked again here so that the ECO never rests on a mark that an earlier step dropped.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {![regexp {slice_\w+_q\\?\[\d+\\?\]} [$inst getName]]} continue
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    dict set slices [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {![dict size $slices]} {
    error "tile_eco.tcl: no slice flop in the layout"
}

# FUNC
# Hold cells go only on the ends under the margin. Without -hold_missed_only repair kept slack in hand at every
# end and sized or buffered some thousand cells for two misses.
set hold_args [list -hold_missed_only]
eco_timing func $extraction
eco_slack $report "func before the ECO"
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -hold_args $hold_args -extract_args $extraction -route_args [list -droute_end_iter 64]
eco_timing func $extraction
eco_slack $report "func after the ECO"

# SHIFT
eco_timing shift $extraction
eco_slack $report "shift before its round"
repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -hold_args $hold_args \
    -extract_args $extraction -route_args [list -droute_end_iter 64]
eco_timing shift $extraction
eco_slack $report "shift after its round"

# FUNC AT THE END
eco_timing func $extraction
eco_slack $report "func at the end"

# SLICE FLOPS AFTER THE ECO
set changed 0
dict for {name place} $slices {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
        incr changed
    }
}
set file [open $report a]
puts $file "slice flops [dict size $slices], moved or resized $changed\n"
close $file
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
if {$changed} {
    error "tile_eco.tcl: $changed slice flops moved or resized"
}
