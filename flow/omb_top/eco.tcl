source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Every net and cell may change.
set kept {}

# HOLD MARGIN
# The shared script repairs hold to 0 ps on the base route's extraction. The top's detailed route
# after it routes every net again, and the sign-off of top run 31 found 80 endpoints under 0 at FF
# (-12.8 ps, u_spine.u_dealer.job[179] to u_spine.slice_job_data[179]) whose paths hold only RVT
# cells, so a later hold trim by threshold voltage cannot mend a miss that the reroute leaves. The
# top's hold repair therefore aims at ECO_HOLD_MARGIN ps.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  set index [lsearch -exact $args -hold_margin]
  if {$index >= 0} { lset args [expr {$index + 1}] $::env(ECO_HOLD_MARGIN) }
  eco_repair_timing {*}$args
}

source [file join [file dirname [info script]] ../common/eco.tcl]
