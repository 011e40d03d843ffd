source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode holds scan enable high, as the interface specification requires.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# CORE CLOCK PORTS
# The tester drives and samples every port at 100 MHz and keeps 4 ns of each cycle outside.
set core_inputs [get_ports {tri_valid tri_data[*] tex_valid tex_last tex_data[*] omm_ready l2_in_valid l2_in_data[*] scan_in[*]}]
set core_outputs [get_ports {tri_ready tex_ready omm_valid omm_data[*] l2_out_valid l2_out_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER PORT
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# CLOCK CROSSINGS
# The register bridge crosses through synchronizers and held data in this mode too, so a path needs only to arrive within one period of its destination clock.
set_max_delay 10000 -from [get_clocks reg_clk] -to [get_clocks clk] -ignore_clock_latency
# The same handshake in the other direction, bounded by one period.
set_max_delay 10000 -from [get_clocks clk] -to [get_clocks reg_clk] -ignore_clock_latency
# The clocks are asynchronous, so no edge pair gives a hold relation, and the synchronizers and held data take any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no edge pair gives a hold relation, and the synchronizers and held data take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# With the synchronizers bypassed, rst_n reaches every reset pin directly and changes only between shift sequences, so it is bounded by one period.
set_max_delay 10000 -from [get_ports rst_n] -ignore_clock_latency
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n reaches the register-domain reset pins directly in this mode and is bounded by one period.
set_max_delay 10000 -from [get_ports reg_rst_n] -ignore_clock_latency
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports reg_rst_n]
