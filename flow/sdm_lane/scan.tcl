# Servo lane scan chains

source $::env(FLOW_DIR)/lib/scan_stitch.tcl
set lockup_master DLLx1_ASAP7_75t_$primary_vt

# Stitch by location
# Columns of 4 um keep each hop inside a band of about 300 flops short.
stitch_scan_chains $scan_chains 4.0
