source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree runs on M4 and above, mostly on M5, while the platform's clock estimate uses the
# resistance of the low layers, about three times that of M5.
set_wire_rc -clock -layer M5
