# ROUTED TIMING
set report $::env(REPORTS_DIR)/final_timing.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
