# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has a typical view only, so its own arcs carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# LOADS
set_load 5 [all_outputs]

# RESET
# rst_n has no phase to clk and is sampled only by the two-flop synchronizer (u_reset_sync), so it gets a
# bound on its wire to the first stage in place of a port budget.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
# A change of rst_n inside the hold window is resolved by the synchronizer, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# DISPATCH
set disp_in [get_ports {disp_ld_* disp_st_*}]
set_input_delay {*}$outside -max 445 $disp_in
set_input_delay {*}$outside -min 0 $disp_in
set_output_delay {*}$outside -max 445 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# REGISTER PORT
set csr_in [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_out [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$outside -max 390 $csr_in
set_input_delay {*}$outside -min 0 $csr_in
set_output_delay {*}$outside -max 390 $csr_out
set_output_delay {*}$outside -min 0 $csr_out

# LOAD PIPES
set_input_delay {*}$outside -max 500 [get_ports ldp_*]
set_input_delay {*}$outside -min 0 [get_ports ldp_*]

# STORE PIPES
set_input_delay {*}$outside -max 500 [get_ports stp_*]
set_input_delay {*}$outside -min 0 [get_ports stp_*]

# RETIRE AND FLUSH
set_input_delay {*}$outside -max 445 [get_ports ret_*]
set_input_delay {*}$outside -min 0 [get_ports ret_*]

# READY VECTOR
set_output_delay {*}$outside -max 555 [get_ports rdy_vec*]
set_output_delay {*}$outside -min 0 [get_ports rdy_vec*]

# SQUASH
set_output_delay {*}$outside -max 610 [get_ports squash_*]
set_output_delay {*}$outside -min 0 [get_ports squash_*]

# SCAN
set scan_ins [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $scan_ins
set_input_delay {*}$outside -min 0 $scan_ins
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
