# CLOSING ROUND
# See flow/close.tcl. The round works on the extraction of the repaired
# layout, which read the same as the sign-off's in run r23 (-0.276 ns
# setup at ss in both), so its margins are small.
set close_setup_target 0.02          ;# ns at ss, endpoints below are worked on
# In run r28 the second round's repair read +0.033 ns at ss on its
# estimates, and the extraction after its reroute and antenna rounds
# -0.071 ns at u_sequencer.cur_limit[4], the one endpoint group that the
# sign-off failed: the round lost about 0.1 ns to routing. The third round
# works on every endpoint below that.
set close3_setup_target 0.1          ;# ns at ss, in the third round
set close_hold_margin 0.03           ;# ns at ff and ss, above the SDC's uncertainty
set close_electrical_margin 10       ;# percent under the slew and capacitance limits
# A clock pin's slew is judged at tt (150 ps), which the flow does not
# load. In run r23 the one leaf net over that limit read 163.4 ps at tt and
# 0.262 ns at ss, the next one 0.225 ns at ss. A leaf net with a sink over
# this slew at ss is cut in two.
set close_clock_slew 0.22            ;# ns at ss, about 137 ps at tt
# Delay cells that the setup step may put in place of a hold buffer, least
# delay first; each keeps the footprint or is narrower than dlygate4sd3_1
set close_delay_cells {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
}
set close_route_iterations 20
set close_pin_buffer sky130_fd_sc_hd__buf_8   ;# beside an SRAM input over its slew limit
set close_net_buffer sky130_fd_sc_hd__buf_8   ;# after a driver that is the strongest of its kind
# Skew: sinks are lifted to within this window of the clock's latest sink,
# and no branch is padded to within the guard of it
set close_skew_window 0.62           ;# ns at ss, against the 0.7 ns limit
set close_skew_guard 0.03            ;# ns
set close_pad_delay 0.28             ;# ns at ss for one clkbuf_2 pad; the first trial on r23 estimated 0.20 and its pads routed at 0.27 to 0.29
set close_skew_rounds 2
set close_output_buffer sky130_fd_sc_hd__buf_4 ;# beside an SRAM data output that drives far or several cells
