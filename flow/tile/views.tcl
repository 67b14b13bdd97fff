set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(VIEW_DIR)

# LIBRARIES
# One corner a session, because with two corners loaded the fast view takes the slow clock-to-output.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_db $::env(TILE_ODB)

# CONSTRAINTS
# The model would count the driving cell of the clock port into every arc, so the view is written from
# a copy of the tile's SDC without its set_driving_cell lines.
set source [open $::env(TILE_SDC)]
set sdc [file join $out_dir obt_tile_views.sdc]
set copy [open $sdc w]
foreach line [split [read $source] \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    puts $copy $line
}
close $source
close $copy

# ROUTED PARASITICS
source $platform/setRC.tcl
read_spef $::env(TILE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name obt_tile_$corner [file join $out_dir obt_tile_$corner.lib]
report_clock_latency -digits 1

# ABSTRACT
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir obt_tile.lef]
}
