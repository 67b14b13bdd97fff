# STAGE FIGURES
# Worst setup and hold over both corners, the cell count without taps and tiles, and the clock skew,
# into one file a stage.
proc stage_report {path} {
    set cells 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP|obt_tile)} $master]} continue
        incr cells
        if {[regexp {^(BUF|HB)} $master]} { incr buffers }
    }
    set report [open $path w]
    puts $report "top cells $cells, buffers $buffers"
    close $report
    report_worst_slack -max -digits 1 >> $path
    report_tns -max -digits 1 >> $path
    report_worst_slack -min -digits 1 >> $path
    report_tns -min -digits 1 >> $path
    report_clock_skew -setup -digits 1 >> $path
    report_clock_skew -hold -digits 1 >> $path
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $path
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $path
}
