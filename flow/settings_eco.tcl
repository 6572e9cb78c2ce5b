# AUTOMOTIVE ECO
set eco_threads 8                    ;# OpenROAD and the detailed router
# The ECO at c64ed81 on r26 ended its router's search at 3 violations from
# the 24th iteration on, and spent about 3.5 minutes on each further one.
# The router stops at eco_route_iterations; the nets of what is left lose
# their wires and are routed again from their guides, up to
# eco_reroute_rounds times; from the second time on, with every net whose
# guides cover a violation.
set eco_route_iterations 24
set eco_reroute_rounds 3
# The ECO of de30531 on r26 reached 130 violations at the 14th iteration,
# each iteration taking 7 minutes on one worker. A route of the same
# database stopped at the 6th iteration had 167 of its 256 violations in
# one 50 um box at the south-west corner of u_classifiers.u_low, where
# the channel meets the gap west of the classifier column; the met1 short
# of the ECO of dc7a30f stood there too. Only 6 cells were added there:
# the rerouted nets cross the corner, where the unchanged nets keep the
# base's wires. With eco_reroute_all, every signal net with a guide is
# routed again in the first round; clock nets keep their wires. Tried at
# 41f279c on r26: the first route went from 71,314 violations to none in
# about 40 minutes, but the antenna check then found 214 violations (the
# incremental route of de30531: 11), the repair inserted 341 diodes, and
# the router's next search was at 169 violations after 7 iterations when
# the try was stopped. The incremental route of de30531 did end its
# first round, after 2 h 16 min, so the full reroute stays off.
set eco_reroute_all 0
set sdc_eco_func constraints/fde_eco_func.sdc
set sdc_eco_shift constraints/fde_eco_shift.sdc
# Hold is repaired to 0.02 ns on top of the ECO's 0.06 ns uncertainty. The
# ECO's wires change only around its own cells, so it needs less than the
# base's 0.05 ns, which had to cover the step from global to detailed route.
set eco_hold_margin 0.02
# Slew is repaired a fifth under the ECO's 1.0 ns, as the base's repair
# round keeps a fifth in hand: in r23c's ECO the nets of its slew buffers,
# repaired 5% under on estimated wires, read 1.03 to 1.11 ns once routed,
# up to 17% over their estimate.
set eco_max_transition 1.0           ;# ns, as in the ECO's SDC
set eco_slew_margin 20               ;# percent
set eco_round2_margin 5             ;# percent, on the first round's extraction
set eco_round2_setup_margin 0.05    ;# ns at ss, on the first round's extraction
set eco_pin_buffer sky130_fd_sc_hd__buf_8   ;# beside an SRAM input still over the margin
set eco_net_buffer sky130_fd_sc_hd__buf_8   ;# after a driver that is the strongest of its kind
set eco_setup_margin 0.1             ;# ns at ss, for the step from estimate to extraction on the new nets
set eco_setup_window 0.5             ;# ns at ss: endpoints whose estimate is taken back to the extraction
set eco_setup_uncertainty 0.36       ;# ns, the SDC's setup uncertainty, which a pin's own replaces

# Clock buffers and inverters, delay cells and buf_1 are kept out of the
# slew and setup repair. In the first trial on r08, repair_design put
# clkbuf_1 repeaters on long SRAM write-data nets (wire1410, wire1411),
# which drove over 210 fF once routed. The delay cells come back for hold.
set eco_hold_cells {
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s*
}
set eco_repair_dont_use [list sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* \
    sky130_fd_sc_hd__buf_1 {*}$eco_hold_cells]
# A resized cell that grows into the base's padding of one site keeps its
# place when the ECO legalizes without padding. In the first trial on r08,
# 505 of 847 resized cells moved with the padding, and the router started
# from 44,154 violations.
set eco_place_pad 0                  ;# sites each side, conb_1 keeps one
# The gaps are filled again with plain fill cells only, and and2_0 is not
# used, so that no new decap cell can stand beside an and2_0 (npc.2)
set eco_fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set eco_dont_use {sky130_fd_sc_hd__and2_0}
set eco_share_limit 4.0              ;# percent of the base's standard cells added, resized or moved

# The antenna repair works on detailed wires after the ECO's route, where
# more than one iteration is not supported (GRT-0121)
set eco_antenna_iterations 1
