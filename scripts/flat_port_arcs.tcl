# Flat session first, with the constraints as sign-off reads them
source [file join [file dirname [info script]] .. flow flat flat_timing.tcl]

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

set out_path [setting VIEW_ARCS_OUT]
set out [open $out_path w]
puts $out [join {mode corner port kind edge clock_slew_ps data_slew_or_load figure_ps through} \t]

# CLOCK PIN ARRIVAL
# The block's view counts from its clk pin, while the flat session starts the clock at the driving cell in
# front of that pin. The pin's late and early arrival are read off the launch and capture of the worst setup path.
set register [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] endpoint]
with_output_to_variable text { report_checks -to $register -path_delay max -format full_clock_expanded -digits 4 }
set found [regexp -all -inline {\s(-?[0-9.]+) [v^] clk \(in\)} $text]
if {[llength $found] != 4} { error "view arcs: no launch and capture arrival at clk in the path to [get_full_name $register]" }
set clock_late [format %.4f [lindex $found 1]]
set clock_early [format %.4f [expr {[lindex $found 3] - [get_property [get_clocks clk] period]}]]
set clock [get_ports clk]
set clock_slew(max) [get_property $clock slew_max_rise]
set clock_slew(min) [get_property $clock slew_min_rise]
puts $out [join [list $mode $corner clk clock late $clock_slew(max) - $clock_late -] \t]
puts $out [join [list $mode $corner clk clock early $clock_slew(min) - $clock_early -] \t]
puts "VIEW clock pin late $clock_late early $clock_early"

# INPUT PORTS
# Figures as the view states them: setup = data delay + setup time - capture clock latency, and
# hold = capture clock latency + hold time - data delay, each from the port to its worst register.
foreach name [expr {[info exists ::env(VIEW_ARCS_INPUTS)] ? $::env(VIEW_ARCS_INPUTS) : ""}] {
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "view arcs: no port $name" }
    foreach {check side pin_arrival capture_slew} [list setup max $clock_early $clock_slew(min) hold min $clock_late $clock_slew(max)] {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                if {![$end is_check] && ![$end is_gated_clock]} continue
                if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
            }
            if {$worst eq ""} {
                puts $out [join [list $mode $corner $name $check $edge $capture_slew [get_property $port slew_${side}_$edge] none -] \t]
                continue
            }
            set start [get_property [lindex [get_property $worst points] 0] arrival]
            set delay [expr {[ps [$worst data_arrival_time]] - $start}]
            set latency [expr {[ps [$worst target_clk_delay]] - $pin_arrival}]
            set margin [ps [$worst margin]]
            set figure [expr {$check eq "setup" ? $delay + $margin - $latency : $latency + $margin - $delay}]
            puts $out [join [list $mode $corner $name $check $edge $capture_slew [get_property $port slew_${side}_$edge] \
                [format %.2f $figure] [get_full_name [get_property $worst endpoint]]] \t]
        }
    }
}

# OUTPUT PORTS
# Clock to output from the clk pin, late against the view's late arcs and early against its early ones. The
# arrivals are read at the port, so that a false path to it (scan_out in func) still has them.
foreach name [expr {[info exists ::env(VIEW_ARCS_OUTPUTS)] ? $::env(VIEW_ARCS_OUTPUTS) : ""}] {
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "view arcs: no port $name" }
    set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    foreach {side pin_arrival} [list max $clock_late min $clock_early] {
        foreach edge {rise fall} {
            set arrival [get_property $port arrival_${side}_$edge]
            set figure [expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? [format %.2f [expr {$arrival - $pin_arrival}]] : "none"}]
            puts $out [join [list $mode $corner $name $side $edge $clock_slew($side) $load $figure -] \t]
        }
    }
}
close $out
puts "VIEW done $out_path"
