source [file join [file dirname [info script]] ../common/scan.tcl]

# SCAN CHAINS
# Stitched by location once cells have places. The edits go through odb, so the timer sees them
# only from the next stage's fresh session, where repair_design then buffers the chains.
stitch_scan_chains

# Buffers from timing-driven placement join the supply nets here, ahead of the later stages.
global_connect
