# CLOCKS
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The flow reads this file with flow_test_free set, which leaves the test
# controls free. Repair then sizes their nets, and the shift paths through
# SCD get hold repair.
if {![info exists ::flow_test_free]} {
    # Functional mode, test controls low
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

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
# The chains do not shift in this mode. The ports keep the core ports'
# budgets so that every port stays timed.
# Chains 0 to 6 shift on clk, chain 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 4.8 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 5.4 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_input_delay {*}$register_outside -max 4.8 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 5.4 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]
# Both test controls are static in every mode. A functional budget on them
# would send setup repair after the scan enables and the reset bypass paths
# of every flop. Timed from the clk edge, scan_en into reg_clk's flops got the 4 ns between
# clk's edge at 36 ns and reg_clk's at 40 ns, and the repair round of run
# r15 spent itself on that flow-only path (-1.436 ns at
# u_regs.held_wdata[6]/SCE). A 12 ns bound from the ports instead counted
# the reference register's 8.7 ns clock arrival into every path and failed
# 13,194 endpoints by up to 6.3 ns (a trial on r15's routed database). The
# sign-off holds both controls constant in each mode, so no setup check
# reaches them there, and the flow drops their setup checks too.
if {[info exists ::flow_test_free]} {
    set_input_delay {*}$outside 0.0 [get_ports {test_mode scan_en}]
    # Static test controls: held for the whole of a mode, no setup relation to any clock edge
    set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# CROSSINGS
# clk and reg_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held data qualified by one, so the data path is bounded
# by one core clock period and needs no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound from the register port into the core
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous crossing, no common edge to hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous crossing, no common edge to hold against
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Start points for the reset bounds below
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$register_outside 0.0 [get_ports reg_rst_n]
# Both resets assert asynchronously and are released through a reset
# synchronizer. The assertion path is bounded by one core clock period.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous assertion, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
