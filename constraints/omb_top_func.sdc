source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Only sign-off holds scan_en. The flow leaves it free, so that it buffers the enable's net, which
# case analysis would leave out of repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode holds the test controls low, as the interface specification requires.
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode holds the test controls low, as the interface specification requires.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# TRIANGLE PORT
set triangle_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$core_outside -max 400 $triangle_inputs
set_input_delay {*}$core_outside -min 0 $triangle_inputs
# The source gets as long for tri_ready as it gives us for its valid and data.
set_output_delay {*}$core_outside -max 400 [get_ports tri_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tri_ready]

# TEXTURE PORT
set texture_inputs [get_ports {tex_valid tex_last tex_data[*]}]
set_input_delay {*}$core_outside -max 550 $texture_inputs
set_input_delay {*}$core_outside -min 0 $texture_inputs
# The source gets as long for tex_ready as it gives us for its valid and data.
set_output_delay {*}$core_outside -max 550 [get_ports tex_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tex_ready]

# MICROMAP PORT
set micromap_outputs [get_ports {omm_valid omm_data[*]}]
set_output_delay {*}$core_outside -max 450 $micromap_outputs
set_output_delay {*}$core_outside -min 0 $micromap_outputs
# The sink takes as long for omm_ready as it is given for valid and data.
set_input_delay {*}$core_outside -max 450 [get_ports omm_ready]
set_input_delay {*}$core_outside -min 0 [get_ports omm_ready]

# L2 REQUEST BUS
set l2_inputs [get_ports {l2_in_valid l2_in_data[*]}]
set l2_outputs [get_ports {l2_out_valid l2_out_data[*]}]
set_input_delay {*}$core_outside -max 500 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 500 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# SCAN PORTS
# The chains carry no functional data but stay timed, with the L2 bus budget of half a cycle outside.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_outside -max 2500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# CLOCK CROSSINGS
# Request and answer cross through two-flop synchronizers, and payload and read data are held while those levels qualify them, so a path needs only to arrive within one core period.
set_max_delay 1000 -from [get_clocks reg_clk] -to [get_clocks clk] -ignore_clock_latency
# The same handshake in the other direction, bounded by one register-clock period.
set_max_delay 5000 -from [get_clocks clk] -to [get_clocks reg_clk] -ignore_clock_latency
# The clocks are asynchronous, so no edge pair gives a hold relation, and the synchronizers and held data take any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no edge pair gives a hold relation, and the synchronizers and held data take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n asserts asynchronously at the reset synchronizers of both domains and at the ready gates, and releases through the synchronizers, so it is bounded by one core period.
set_max_delay 1000 -from [get_ports rst_n] -ignore_clock_latency
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n asserts asynchronously at the register-domain synchronizer and the acknowledge gate, so it is bounded by one register-clock period.
set_max_delay 5000 -from [get_ports reg_rst_n] -ignore_clock_latency
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports reg_rst_n]
