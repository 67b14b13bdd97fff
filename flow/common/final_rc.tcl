# FINAL EXTRACTION
# The routed layout's parasitics for the flow's last timing report and the hand-off, extracted from the final
# DEF as the sign-off extracts it: the kit's one set of extraction rules (ASAP7 has no corners of its own), and
# the kit's cut resistances, which the technology LEF leaves out. During the flow the layout tool's own
# extraction serves repair. On the same layout and rules it read about 10% more wire capacitance than this
# one, and the flow's last timing read up to 28 ps below sign-off (Parinacota-OBT run record 13).
foreach name {RC_LEFS RC_DEF RC_RULES RC_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "final_rc.tcl: $name is not set"
    }
}
foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# The kit's cut resistances in ohms
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        error "final_rc.tcl: the technology has no layer $layer"
    }
    $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "final_rc.tcl: [llength [[ord::get_db_block] getNets]] nets written to $::env(RC_SPEF)"
