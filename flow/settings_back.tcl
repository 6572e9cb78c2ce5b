# PARASITICS
# Extraction of the first routed layout with the kit's calibre rules gave
# 0.153 fF/um and 1.57 ohm/um at ss and 0.126 fF/um and 1.15 ohm/um at ff,
# averaged over every signal and clock net with its vias. The technology
# LEF gives 0.076 to 0.088 fF/um, half of that, so every estimate is
# scaled to the extraction.
set wire_rc(ss) {resistance 1.57e-3 capacitance 1.53e-4}   ;# kohm/um, pF/um
set wire_rc(ff) {resistance 1.15e-3 capacitance 1.26e-4}
set layer_rc_scale(ss) {resistance 1.76 capacitance 1.87}  ;# on the LEF values, for global-route estimates
set layer_rc_scale(ff) {resistance 1.29 capacitance 1.53}

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# With clusters of 30 sinks on one clkbuf_16, 1,489 clock pins read 150 to
# 181 ps of slew at tt in run r15 against the specification's 150 ps; the
# slew grows with the leaf net's load, so 20 sinks take a third of it off.
set clock_cluster_size 20
set clock_cluster_diameter 100.0     ;# um
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set clock_pad_cell sky130_fd_sc_hd__clkbuf_2
set clock_pad_delay 0.25             ;# ns at ss, rounded up from one clkbuf_2 stage so that padding stops short
set clock_pad_rounds 2
# The trunk rule of double width and spacing is left off. With it, global
# routing disabled the rule net by net (GRT-0273) and still overflowed
# after 100 iterations, and without it the same placement routed.
set clock_trunk_ndr 0
# Leaf nets whose sinks span more than this (width plus height, twice the
# cluster diameter) are cut, see flow/cts.tcl
set clock_leaf_span 200.0            ;# um
set clock_skew_limit 0.7             ;# ns, at ss and ff
set clock_gate_split_sinks 150       ;# sinks for each copy of a clock gate

# TIMING REPAIR
# Hold is repaired to 0.05 ns on top of the SDC's 0.04 ns uncertainty. The
# worst hold at ff moved by 0.055 ns from the tree to global route (+0.049
# to -0.006 ns), about the margin.
set hold_margin 0.05
set repair_electrical_margin 20      ;# percent under the slew and capacitance limits, in the repair round

# Setup margins follow what run r08 lost between stages at ss: 0.73 ns from
# placement to the tree (ideal against built clocks), 0.31 ns from the tree
# to global route, and 1.01 ns from global route to the routed and
# extracted layout. Each repair keeps the loss still to come, so the routed
# database meets setup before the repair round.
set setup_margin_tree 0.5
set setup_margin_route 1.0
set hold_share_limit 8.0             ;# percent of the standard-cell area

# GLOBAL ROUTE
# The logic fills the channel between the SRAM rows, and the port and SRAM
# port 1 nets cross the rows through the 60 um gaps. With 0.45, 0.35, 0.1
# and 0.1 the channel read 96 to 99 % usage from x = 1600 to 2800 um after
# the first pass and still overflowed after 40 iterations. 0.3, 0.2, 0.05
# and 0.05 left 6 overflows after 30. These values route with no overflow.
# On the spread floorplan of run r11 the first pass still had one overflow
# on met1 and one on met3 after 50 extra iterations (met1 demand 26.5%), so
# met1 gives up 15% and the router gets 100 iterations.
set route_adjustments {met1 0.15 met2 0.1 met3 0.0 met4 0.0}
set route_congestion_iterations 100
set max_wire_length 1000.0           ;# um, for repair on global-route parasitics
set sram_antenna_gate_area 0.06
# The kit's antenna cells, whose pins the cell abstract copy gives no gate
# area, see flow/antenna_lef.tcl
set antenna_cell_masters {sky130_fd_sc_hd__diode_2}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 10

# DETAILED ROUTE
set route_threads 8
set antenna_route_rounds 3

# FINISH
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set extraction_rules(ss) rules.openrcx.sky130A.max.calibre
set extraction_rules(ff) rules.openrcx.sky130A.min.calibre

