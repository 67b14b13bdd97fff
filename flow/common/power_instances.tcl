# INPUTS
foreach name {POWER_LEFS POWER_DEF POWER_LIBS POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_instances.tcl: $name is not set"
    }
}
foreach path [concat $::env(POWER_LEFS) $::env(POWER_LIBS) \
                  [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_VCD)]] {
    if {![file isfile $path]} {
        error "power_instances.tcl: missing input $path"
    }
}
set out $::env(POWER_OUT)
file mkdir $out

# LAYOUT AND LIBRARIES
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# CONSTRAINTS
# Function mode at one corner, as sign-off times it. The clocks are propagated, so that the clock pins see
# the slews of the built tree and not the ideal edge.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) TT
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# CELLS
set cells [open $out/cells.tsv w]
puts $cells "instance\tcell"
foreach inst [get_cells *] {
    puts $cells "[get_full_name $inst]\t[get_property $inst ref_name]"
}
close $cells

# PIN ANNOTATION
# One row a pin of every instance and port, with the origin of the activity that the power is computed with.
set pins [open $out/pins.tsv w]
puts $pins "pin\tinstance\tcell\tdirection\tnet\torigin\tdensity\tduty"
foreach inst [get_cells *] {
    set inst_name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        lassign [get_property $pin activity] density duty origin
        puts $pins [join [list [get_full_name $pin] $inst_name $cell [get_property $pin direction] \
                              [get_full_name [$pin net]] $origin $density $duty] \t]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set port [get_ports [$bterm getName]]
    lassign [get_property $port activity] density duty origin
    puts $pins [join [list [get_full_name $port] - - [get_property $port direction] [$net getName] \
                          $origin $density $duty] \t]
}
close $pins

# POWER
report_power -digits 6 > $out/total.rpt
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt
puts "power_instances.tcl: [llength [get_cells *]] instances written to $out/instances.rpt"
