# PORT BUDGETS AFTER THE TREE
# The SDC places its port delays at the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# SLICE CLOCK PINS
# The tree builder taps each slice pin early by the view's max clock-tree path. A view without one
# counts its arcs from the pin, which should then arrive with the spine's registers.
set view [open $::env(SLICE_VIEWS)/omb_slice_slow.lib]
set insertion 0.0
if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    [read $view] -> rise fall]} {
  set insertion [expr {($rise + $fall) / 2}]
}
close $view
set mean [mean_clock_arrival clk slow]
foreach pin [get_pins u_slice_*/clk] {
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]
  utl::info FLW 921 [format "%s at %.1f ps, aimed at %.1f ps (spine mean %.1f less insertion %.1f)" \
    [get_full_name $pin] [expr {$arrival * 1e12}] [expr {$mean - $insertion}] $mean $insertion]
}

# SCAN ORDER
# The chains are ordered again by clock leaf and arrival before hold repair (restitch.tcl).
source $::env(TOP_FLOW_DIR)/restitch.tcl
estimate_parasitics -placement

# REPAIR
# Setup repair is bounded to TOP_REPAIR_ITERATIONS passes. Unbounded, it spent more than 15
# minutes on the texture-ready path, which placement cannot mend, while run 16 left the spine's
# clock-gate enables 108 ps short after the tree. Hold follows in full. If hold repair runs out of
# buffers, the run goes on and sign-off lists what is left.
repair_timing_helper -setup -max_iterations $::env(TOP_REPAIR_ITERATIONS)
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 922 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
