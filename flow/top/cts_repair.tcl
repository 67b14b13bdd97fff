# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE
# The tiles' pins are listed apart. Each tile's own tree adds its insertion delay behind the pin, which
# the view gives as clock tree path arcs.
set path $::env(REPORTS_DIR)/cts_clock.rpt
report_clock_latency -digits 1 > $path
report_clock_skew -setup -digits 1 >> $path
report_clock_skew -hold -digits 1 >> $path
set report [open $path a]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == obt_tile" *] -filter "name == clk"] {
    puts $report [format "tile clock pin %s arrival %.1f to %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $report

# INPUT PORT BUFFERS
# Every input but the clock meets one buffer first, kept from removal. The flow's own port buffering skips
# ports under case analysis (scan_en and scan_in), and repair took the buffers of a few others away. A port
# that already drives a single buffer keeps that one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx4f_ASAP7_75t_SL
set added 0
set kept 0
set swapped 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1} {
        set cell [get_cells -of_objects $loads]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer]} {
            # The flow's own port buffers can be delay cells. On the sixteen-tile block's node1 ports one
            # took 103 ps at SS, and PORT_DELAY_CELLS = swap makes it the port buffer.
            if {[info exists ::env(PORT_DELAY_CELLS)] && $::env(PORT_DELAY_CELLS) eq "swap" &&
                [string match HB* [get_name $master]]} {
                replace_cell $cell $port_buffer
                incr swapped
            }
            set_dont_touch $cell
            incr kept
            continue
        }
    }
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # The scan_en tree's roots are dont_touch, which insertion before them refuses, so they are let go for it.
    set held [get_cells -quiet -of_objects $loads -filter "name =~ scan_en_tree*"]
    if {[llength $held]} {
        unset_dont_touch $held
    }
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    if {[llength $held]} {
        set_dont_touch $held
    }
    incr added
}
puts "Input ports: $added buffers added, $kept kept, $swapped of them delay cells made port buffers"

# SCAN INPUT DELAY
# In shift the chains' first flops are clocked up to 52 ps behind the mean clock arrival that the scan_in
# budgets count from, and sign-off read hold at -46.4 ps (SS) and -30.5 ps (FF) with the port driving the
# flop directly. SCAN_IN_DELAY_CELLS delay cells behind each scan_in buffer cover that, and the derivation
# is in the plan.
set delay_cell $::env(SCAN_IN_DELAY_CELL)
foreach port [get_ports scan_in*] {
    set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    for {set count 0} {$count < $::env(SCAN_IN_DELAY_CELLS)} {incr count} {
        set net [get_nets -of_objects [get_pins -of_objects $last -filter "direction == output"]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [[$block findInst [get_full_name $last]] getLocation] x y
        set last [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [list [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]] -buffer_name scan_in_delay -net_name scan_in_delay]
        set_dont_touch $last
    }
}

# REPAIR
# Hold on the input ports is repaired with the margin of port_hold.tcl, and the constraints are read again
# for every later step.
source $::env(PORT_HOLD_TCL)
port_hold_margin
repair_timing_helper
read_sdc $::env(TOP_SDC_FILE)
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] stage_report.tcl]
stage_report $::env(REPORTS_DIR)/cts_stage.rpt
