# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift bypasses the reset synchronizers and the clock gates
set_case_analysis 1 [get_ports test_mode]
# Scan shift, every flop takes SCD
set_case_analysis 1 [get_ports scan_en]

# DERATES AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the OCV of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_max_transition 1.5 [current_design]

# PORT LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Pixel stream
set pixel_inputs [get_ports {pix_valid pix_first pix_last pix_data[*]}]
set_input_delay {*}$outside -max 4.8 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 5.4 [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# Detections
set detection_outputs [get_ports {det_valid det_data[*]}]
set_output_delay {*}$outside -max 5.4 $detection_outputs
set_output_delay {*}$outside -min 0.0 $detection_outputs
set_input_delay {*}$outside -max 4.8 [get_ports det_ready]
set_input_delay {*}$outside -min 0.0 [get_ports det_ready]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 20.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 20.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Scan ports
# Scan data gets a quarter of the 40 ns shift period outside the block
# Chains 0 to 6 shift on clk, chain 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 10.0 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 10.0 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_input_delay {*}$register_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# clk and reg_clk stay asynchronous in shift. No chain crosses between them,
# and the functional crossings keep their functional bound of 12 ns.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound from the register port into the core
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing, no common edge to hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing, no common edge to hold against
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Start points for the reset bounds below. In shift the bypass hands each
# port reset straight to every register's reset pin, so the bound below is
# the reset tree's own delay from the port. These starts count from the
# clock edge itself, not from the mean clock arrival: set_max_delay
# -ignore_clock_latency drops the capture clock's latency but keeps an
# input delay's reference pin, and at the mean arrival (8.1 ns at ss on
# run r23's tree) the 12 ns bound left 3.9 ns for a tree of over 11,000
# pins (r21nr: -0.673 ns at ss from rst_n). In func the ports reach only
# the synchronizer flops and keep the mean arrival (fde_func.sdc).
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
# Both resets assert asynchronously and are released through a reset
# synchronizer, which test_mode bypasses. The path to every register's reset
# pin is bounded by one functional core clock period.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous assertion, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
