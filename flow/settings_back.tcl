# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 20
set clock_cluster_diameter 60.0      ;# um
set clock_trunk_ndr 1                ;# double width and spacing above the leaf nets
set clock_skew_limit 0.7             ;# ns, at ss and ff

# TIMING REPAIR
set hold_margin 0.05
set hold_share_limit 8.0             ;# percent of the standard-cell area

# GLOBAL ROUTE
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set sram_antenna_gate_area 0.06
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30

# DETAILED ROUTE
set route_threads 8

# FINISH
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set extraction_rules(ss) rules.openrcx.sky130A.max.calibre
set extraction_rules(ff) rules.openrcx.sky130A.min.calibre
