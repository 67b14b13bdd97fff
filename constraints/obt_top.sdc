# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "obt_top.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# scan_en selects the scan path in every flop and opens every clock gate, so it is held at 0 in func
# (capture is timed there) and at 1 in shift, where only the chains move.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# In func scan_in reaches only the tiles' scan inputs and the scan muxes, which scan_en = 0 holds off.
# The tile's timing view cannot see that and keeps setup arcs on its scan inputs, so scan_in is held
# at 0 in func as well. The specification gives the scan ports a budget in shift only.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_in*]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {node0_* node1_*}]
set_load 10 [get_ports {clk rst_n ray_* res0_* res1_* scan_*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

proc budget_inputs {outside ports max} {
    set_input_delay {*}$outside -max $max $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {outside ports max} {
    set_output_delay {*}$::output_clock -max [expr {$max - $::output_mean}] $ports
    set_output_delay {*}$::output_clock -min [expr {0 - $::output_mean}] $ports
}

if {$mode eq "shift"} {
    budget_inputs $outside [all_inputs -no_clocks] 2000
    budget_outputs $outside [all_outputs] 2000
} else {
    budget_inputs $outside [get_ports {node0_valid node0_tag* node0_data* node1_valid node1_tag* node1_data*}] 320
    budget_outputs $outside [get_ports {node0_ready node1_ready}] 320

    budget_inputs $outside [get_ports {ray_valid ray_config ray_tag* ray_data*}] 445
    budget_outputs $outside [get_ports ray_ready] 400

    budget_inputs $outside [get_ports {res0_ready res1_ready}] 445
    budget_outputs $outside [get_ports {res0_valid res0_tag* res0_hit* res0_order* res0_dist* res1_valid res1_tag* res1_hit* res1_order* res1_dist*}] 400

    budget_inputs $outside [get_ports rst_n] 445

    budget_outputs $outside [get_ports scan_out*] 400

    # scan_out is sampled only while scan_en is high (Parinacota-OBT interface, section Scan), and shift
    # times it against its 2.0 ns budget. With scan_en low each bit follows the last flop of its chain and
    # carries no function data. The RTL holds it at 0, as the 16-tile bench asserts (tb/obt_tb16.sv, +scan_hold),
    # and a 400 ps budget would miss by 113 ps at FF to 533 ps at SS going by the shift slack of these paths.
    set_false_path -to [get_ports scan_out*]
}
