# TAPS
# Taps every 25 um in alternate rows keep each cell well inside the 30 um well-tap distance of ASAP7.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L
