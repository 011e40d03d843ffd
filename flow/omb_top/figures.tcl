# Slack, cells, area, port skew, slew and hold buffers of one stage's database, for the runs table.
# FIGURES_STAGE names the database, FIGURES_PARASITICS is placement or global_routing, and
# FIGURES_TREE=1 propagates the clocks of a built tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIGURES_STAGE).odb $::env(FIGURES_SDC)
if {$::env(FIGURES_PARASITICS) eq "global_routing"} {
  source $::env(FASTROUTE_TCL)
  global_route
}
if {[info exists ::env(FIGURES_TREE)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -$::env(FIGURES_PARASITICS)

# SLACK
# Setup binds at the slow corner and hold at the fast one, so the worst over both is reported.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 12 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 1

# WORST PATH CLOCKS
# Launch and capture clock paths of the worst setup path, stage by stage, to see which branch moves
# between placement and global-route parasitics.
report_checks -path_delay max -group_path_count 1 -path_group clk -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# CELLS
# Standard cells of the spine, without taps, fill and the slices.
set cells 0
set area 0.0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "figure cells %d" $cells]
puts [format "figure area_um2 %.1f" $area]

# PORT REGISTERS
# The furthest register on a port path from the mean arrival at the slow corner, as sign-off's port
# skew counts it, once the tree is built.
if {[info exists ::env(FIGURES_TREE)]} {
  set data_ports [get_ports {tri_valid tri_data[*] tri_ready tex_valid tex_last tex_data[*] tex_ready
    omm_valid omm_data[*] omm_ready l2_in_valid l2_in_data[*] l2_out_valid l2_out_data[*]
    scan_in[*] scan_out[*]}]
  set on_port_path {}
  foreach cell [concat [get_fanout -from $data_ports -endpoints_only -only_cells] \
    [get_fanin -to $data_ports -startpoints_only -only_cells]] {
    dict set on_port_path [get_full_name $cell] 1
  }
  source /opt/signoff/sdc.tcl
  set mean [mean_clock_arrival clk slow]
  set worst 0.0
  set worst_name ""
  set counted 0
  set over 0
  foreach cell [all_registers -clock clk -edge_triggered] {
    set name [get_full_name $cell]
    if {![dict exists $on_port_path $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise 1]
    if {![dict exists $arrivals clk slow]} {
      utl::error FLW 950 "No slow-corner arrival of clk at $name/CLK."
    }
    set offset [expr {[dict get $arrivals clk slow] * 1e12 - $mean}]
    incr counted
    if {abs($offset) > 50.0} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "figure port_skew_ps %.1f at %s, mean %.1f ps, %d of %d over 50 ps" $worst $worst_name $mean $over $counted]
}

# HOLD ON THE L2 BUS
report_checks -path_delay min -from [get_ports {l2_in_valid l2_in_data[*]}] -format end -group_path_count 3 -digits 1

# SLEW AND HOLD BUFFERS
puts [format "figure slew_violations %d" [sta::max_slew_violation_count]]
report_check_types -max_slew -violators -digits 1
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "figure hold_buffers %d" $hold_buffers]
