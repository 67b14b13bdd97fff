# ARGUMENTS
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# LVT comes first because the first library sets the units and the preferred flavour.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# Flip-flops without a scan twin are barred, so every register can be swapped to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Every register keeps its name and its stored value, so the slice hook and the equivalence check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top obt_tile -include [file dirname [lindex $rtl_files 0]] {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(TILE_SDC)

synthesize -effort high -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/obt_tile.v
