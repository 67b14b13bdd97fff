set corner $::env(TIMING_CORNER)
# One corner a session, named to the constraints as sign-off's sessions name it
set ::env(SIGNOFF_CORNER) $corner
set mode $::env(SIGNOFF_MODE)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# One corner a session, as sign-off times it. A macro's view names its corner where the list has CORNER.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
if {[info exists ::env(TIMING_MACRO_LIBS)]} {
    foreach path $::env(TIMING_MACRO_LIBS) {
        read_liberty [string map [list CORNER $corner] $path]
    }
}
read_db $::env(TIMING_ODB)

# PARASITICS AND CONSTRAINTS
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_SDC_OUT)] && $::env(TIMING_SDC_OUT) ne ""} {
    write_sdc -no_timestamp $::env(TIMING_SDC_OUT)
}

# SLACK
# One line a figure, in ns, for the comparison with sign-off
set report [open $::env(TIMING_OUT) w]
foreach {figure kind} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} { error "mode timing: no $kind path in $mode at $corner" }
    puts $report [format "%s_slack_%s_%s_ns\t%.6f" $figure $mode $corner [expr {[get_property $path slack] * 1e-3}]]
}
close $report
report_checks -path_delay min_max -group_path_count 3 -format end -digits 1

# FURTHER REPORTS
if {[info exists ::env(TIMING_EXTRA)] && $::env(TIMING_EXTRA) ne ""} {
    source $::env(TIMING_EXTRA)
}
