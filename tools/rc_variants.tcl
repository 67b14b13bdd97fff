# The layout tool's extraction of the routed tile in one variant (RC_VARIANT), with the rules and cut
# resistances of the final extraction, for rc-variants: whether any setting of its own brings its
# capacitance to the final extraction's.
foreach name {RC_ODB RC_RULES RC_SPEF RC_VARIANT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "rc_variants.tcl: $name is not set"
    }
}
read_db $::env(RC_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
set options {}
switch -- $::env(RC_VARIANT) {
    plain {}
    final_settings { set options {-context_depth 5 -cc_model 10 -coupling_threshold 0.1} }
    f48ff27f - e6c046fa - 164eeb49 - 79f63564 { set_extraction_version $::env(RC_VARIANT) }
    default { error "rc_variants.tcl: unknown variant $::env(RC_VARIANT)" }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES) {*}$options
write_spef $::env(RC_SPEF)
