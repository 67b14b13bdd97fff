# gatesyn tools/synth_top.tcl OUT_DIR TILE_LIB RTL_FILES..
set out_dir [lindex $argv 0]
set tile_lib [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# LVT comes first because the first library sets the units and the preferred flavour. The tile's
# view is read last, as a macro.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$libs $tile_lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# Flip-flops without a scan twin are barred, so every register can be swapped to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The tile is hardened on its own and stays an instance of its Liberty view here. obt_top is built with
# twelve tiles, whatever the RTL's default, and obt_top16 sets its own count.
set top $::env(SYNTH_TOP)
set parameters [expr {$top eq "obt_top" ? {-parameter TILES=12} : {}}]
read_rtl -top $top {*}$parameters -blackbox obt_tile -include [file dirname [lindex $rtl_files 0]] {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
