read_db $::env(LAYOUT_ODB)
write_verilog -include_pwr_gnd $::env(LAYOUT_NETLIST)
