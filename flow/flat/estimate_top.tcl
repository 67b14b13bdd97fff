# LIBRARIES
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $::env(FLAT_TILE_LIB)

# LAYOUT
read_db $::env(FLAT_TOP_ODB)
set out_dir $::env(FLAT_DEV_DIR)
set design [[ord::get_db_block] getName]

# ESTIMATED WIRES
# ASAP7 has a single RC set, so the one estimate serves the slow and the fast corner alike. A placed or
# clock tree stage has no global routes and is estimated from the placement (FLAT_ESTIMATE=placement).
source $platform/setRC.tcl
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] ? $::env(FLAT_ESTIMATE) : "global_routing"}]
if {$estimate ni {global_routing placement}} { error "estimate: unknown FLAT_ESTIMATE $estimate" }
estimate_parasitics -$estimate -spef_file [file join $out_dir $design.estimated.spef]

# NETLIST
# Taps, fillers and other cells without signal pins have no timing view and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical [file join $out_dir $design.v]
