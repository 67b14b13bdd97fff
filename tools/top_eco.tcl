# ROUTED-LAYOUT ECO
# Runs after detailed routing: the last setup and hold misses are repaired on extracted parasitics, and the
# changed nets are routed again, before fill and the final report, first in func and then in shift.
set platform $::env(PLATFORM_DIR)
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
set report $::env(REPORTS_DIR)/eco.rpt
close [open $report w]

# read_sdc adds to the constraints in place, so the other mode's case analysis and exceptions are taken
# back first. Left in, the func case on scan_in hid every shift path from the ports, and this step read
# shift hold at +10 ps where sign-off read -46 ps.
proc eco_constraints {mode} {
    unset_case_analysis [get_ports {scan_en scan_in*}]
    unset_path_exceptions -to [get_ports scan_out*]
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc eco_slack {report label} {
    set file [open $report a]
    puts $file $label
    close $file
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -min -digits 1 >> $report
}

# FUNC
eco_constraints func
extract_parasitics {*}$extraction
eco_slack $report "func before the ECO"
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extraction -route_args [list -droute_end_iter 64]
eco_slack $report "func after the ECO"

# SHIFT
# Shift comes last, so that the func round cannot take back the hold cells on the scan_in paths, which
# only the shift constraints time.
eco_constraints shift
extract_parasitics {*}$extraction
eco_slack $report "shift before the ECO"
repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extraction \
    -route_args [list -droute_end_iter 64]
eco_slack $report "shift after the ECO"

# The rest of the flow times the func constraints.
eco_constraints func
extract_parasitics {*}$extraction
eco_slack $report "func at the end"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
