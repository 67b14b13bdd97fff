# WIRE VALUES
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M4 and up, mostly on M5. The platform's clock estimate has the resistance of the low
# layers, about three times that of M5, so the tree is estimated with M5's values instead.
set_wire_rc -clock -layer M5
