# PLACED TIMING
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(REPORTS_DIR)/place_endpoints.rpt

# CELLS BY TYPE AND FLAVOUR
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match SDFH* $name]} {
        set kind "scan flop"
    } elseif {[string match ICG* $name]} {
        set kind "clock gate"
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        set kind "buffer and inverter"
    } elseif {[string match TIE* $name]} {
        set kind tie
    } else {
        set kind logic
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts "$kind $flavour"
    dict set areas "$kind $flavour" [expr {[dict exists $areas "$kind $flavour"] ? [dict get $areas "$kind $flavour"] + $area : $area}]
}
set table [open $::env(REPORTS_DIR)/place_cells.rpt w]
puts $table [format "%-28s %8s %12s" kind count "area um2"]
foreach key [lsort [dict keys $counts]] {
    puts $table [format "%-28s %8d %12.1f" $key [dict get $counts $key] [dict get $areas $key]]
}
close $table

# ABSTRACT VIEW
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/obt_tile.abstract.lef
