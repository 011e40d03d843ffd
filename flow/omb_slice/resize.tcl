# SETUP REPAIR
# Synthesis leaves most gates at RVT. Repair at the placed wire lengths swaps and sizes the
# critical ones here, ahead of the tree, instead of only after it.
repair_timing_helper -setup

# SUPPLY CONNECTIONS
# Buffers from placement and repair join the supply nets here.
global_connect
