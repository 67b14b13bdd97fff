# IR PROBE
# A quick static drop of the top's grid on a placed layout, to judge a grid before routing. The cells take
# the powers of an earlier sign-off run (instance and watts), a tile takes IR_TILE_WATTS, and each net is
# fed at the bump points of IR_VSRC_<net> (x, y, size and volts a line). Sign-off's own run is the judge.
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# The kit's sheet and via resistances in ohms, as the drop analysis of the sign-off takes them
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}

set powers [open $::env(IR_POWER)]
gets $powers
set count 0
while {[gets $powers line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$total <= 0} continue
    if {[$block findInst $name] eq "NULL"} continue
    set_pdnsim_inst_power -inst $name -power $total
    incr count
}
close $powers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "obt_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_TILE_WATTS)
        incr count
    }
}
puts "IR probe: $count instances with power"

# A grid script under trial replaces the layout's own grid.
if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
    pdngen -reset
    foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
        odb::dbSWire_destroy $swire
    }
    source $::env(IR_PDN)
    pdngen
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC_$net) -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
