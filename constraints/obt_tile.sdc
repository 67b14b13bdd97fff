# MODE
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "obt_tile.sdc: SIGNOFF_MODE must be func or shift, not $mode"
}

# CLOCK
if {$mode eq "func"} {
    set period 889
} else {
    set period 5000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode holds the scan muxes and the clock gates' test enables off.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds every scan mux on its scan input and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT GROUPS
set node_inputs [get_ports {take0 take1 node0_slot[*] node1_slot[*] node0_data[*] node1_data[*]}]
set ray_inputs [get_ports {ray_valid ray_slot[*] ray_beat[*] ray_data[*]}]
set config_inputs [get_ports {cfg_miss[*] cfg_closed cfg_sort}]
set control_inputs [get_ports {rst_n res_ready}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set result_outputs [get_ports {res_valid res_slot[*] res_hit[*] res_order[*] res_dist[*]}]
set done_outputs [get_ports {ray_done slot_done slot_done_slot[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set all_data_inputs [concat $node_inputs $ray_inputs $config_inputs $control_inputs $scan_inputs]
set all_data_outputs [concat $result_outputs $done_outputs $scan_outputs]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $all_data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
# A far-row tile's outputs run about 110 um over the near tile to the spine, where the top's first cell
# stands, so every output is sized for that wire.
set_load 40 $all_data_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Output budgets count from the mean clock arrival as a number wherever one corner is timed (sign-off, and
# the flow's last timing report, one corner a session). Against a -reference_pin the two timers read opposite
# ends of that register's early-to-late window for an output's setup: sign-off its late arrival and the
# layout tool its early one, 29 ps apart at FF on the top's scan_out[13] (Parinacota-OBT run record 13).
# The sign-off's timer keeps one reference for both budgets of a port, so the hold budget takes the number
# too. Sessions that time several corners at once, as the flow's repair steps do, keep the reference
# register, where the layout tool's setup reading is the earlier, and so the stricter, of the two.
if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    set output_clock [list -clock clk]
    set output_mean [mean_clock_arrival clk]
} else {
    set output_clock $outside
    set output_mean 0.0
}
proc output_setup {ports max} {
    set_output_delay {*}$::output_clock -max [expr {$max - $::output_mean}] $ports
}
proc output_hold {ports min} {
    set_output_delay {*}$::output_clock -min [expr {$min - $::output_mean}] $ports
}

if {$mode eq "func"} {
    # The top drives every input from a flop within about 400 um of the tile and takes every output into a
    # flop beside its column, so each side of the boundary gets close to half the cycle.
    set_input_delay {*}$outside -max 560 $node_inputs
    set_input_delay {*}$outside -max 560 $ray_inputs
    set_input_delay {*}$outside -max 560 $config_inputs
    set_input_delay {*}$outside -max 560 $control_inputs
    set_input_delay {*}$outside -max 560 $scan_inputs
    output_setup $result_outputs 500
    output_setup $done_outputs 500
    output_setup $scan_outputs 500
} else {
    set_input_delay {*}$outside -max 2000 $all_data_inputs
    output_setup $all_data_outputs 2000
}
set_input_delay {*}$outside -min 0 $all_data_inputs
output_hold $all_data_outputs 0
