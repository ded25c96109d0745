# Bank scan chains

# Stitch four chains by location. The bank holds no reset synchronizer,
# so no flop is left out.
source flow/common/scan_stitch.tcl
scan_stitch_chains -chains 4 -in scan_in -out scan_out

# Connect the supplies of the new port buffers
global_connect
