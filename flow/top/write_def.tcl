read_db $::env(TOP_ODB)
write_def [file join $::env(TOP_DEF_DIR) [file rootname [file tail $::env(TOP_ODB)]].def]
