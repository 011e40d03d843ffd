source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Sign-off holds both at 0 in this mode. The flow leaves them free, so that its repairs also see
# the shift paths into the scan inputs.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SPINE INTERFACE
# Every port is registered in the spine's station and at the slice's edge, which leaves a whole
# cycle to the wire between them. 500 ps of it lie outside the slice.
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# JOBS AND CREDITS
set_input_delay {*}$outside -max 500 [get_ports job_*]
set_input_delay {*}$outside -min 0 [get_ports job_*]
set_output_delay {*}$outside -max 500 [get_ports credit]
set_output_delay {*}$outside -min 0 [get_ports credit]

# FILL
set_input_delay {*}$outside -max 500 [get_ports fill_*]
set_input_delay {*}$outside -min 0 [get_ports fill_*]

# RESULTS
set_output_delay {*}$outside -max 500 [get_ports {result_* conflict*}]
set_output_delay {*}$outside -min 0 [get_ports {result_* conflict*}]

# SCAN
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
