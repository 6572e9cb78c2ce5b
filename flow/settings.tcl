# ALL STAGES
set design fde
set threads 8
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set corner_setup ss_100C_1v60
set corner_hold ff_n40C_1v95
set sram_corner TT_1p8V_25C          ;# the SRAM has a typical view only
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets. A
# buf_8 within 20 um of such a pin drives 11 fF (6.9 fF of pin and about 4 fF
# of wire) with 0.09 ns at ss even from a 1.5 ns input slew, so 0.15 ns
# leaves margin for the extracted wire and is what the flow holds them to.
set sram_pin_max_transition 0.15
set sdc_func constraints/fde_func.sdc
set sdc_shift constraints/fde_shift.sdc

# SYNTHESIS
set rtl_list rtl/files.f
set lanes 2
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} { set lanes $::env(LANES) }
# ABC maps for area once a path meets its delay target. With the full period
# as the target, the lanes' feature sum came out at 10.3 ns before any wire;
# at 8 ns it is 8.7 ns, for 5% more lane area. Below 8 ns ABC finds nothing
# faster.
set abc_delay_ps 8000
set adder_map +/choices/kogge-stone.v  ;# parallel-prefix carries, shipped with Yosys
# Units mapped each on its own by ABC's default script, and units mapped by
# the project's own script, see flow/synth.tcl
# Mapped unit by unit, r19's netlist placed with 7.6% more wire than r18's
# and its global route overflowed, and the sequencer's own mapping brought
# about half of that (runs/r19_synthesis.rst). Run r20 maps the integral
# alone by the own script and the rest in one default run.
set abc_units {}
set abc_own_script_modules {fde_integral}
set booth 1                          ;# Booth-encoded multipliers
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load_ff 5
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}

# FLOORPLAN
# The outline holds the SRAMs and the placed cells with taps of the chosen
# lane count at 46% utilization, about 4:1. Run r09-l2 (two lanes) placed
# 0.512 mm2 of cells with 0.071 mm2 of taps, and the ten SRAMs cover
# 2.845 mm2, so the core needs 7.45 mm2: 5,461 x 1,365 um, and the die is
# 5,472 x 1,376 um with two rows of margin.
set die_width 5472.0
set die_height 1376.0
set core_margin 5.44                 ;# two rows
set site unithd
set row_height 2.72
set site_width 0.46
set utilization_target 46.0
set utilization_window {40.0 52.0}
set utilization_enforced 1

# MACROS
# Two rows of five columns: bank 0, bank 1, classifier, bank 2, bank 3. The
# columns are spread over the core's length, so the gaps between them are
# logic channels. Port 0 of every SRAM faces the middle channel, and the
# outer channels hold the port-1 capture flops. Each row moves to the
# nearest row boundary that puts its top edge within macro_top_tolerance of
# 0.8 um above a multiple of 6.9 um (15 met2 tracks), the offset that routed
# cleanly past the SRAM pins.
set macro_halo 10.0
set channel_south 60.0
set channel_north 60.0
set macro_end_share 0.5              ;# end gap over inner gap
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.4
set macro_search_rows 8
set macro_orient {north R0 south MX}
set macro_columns 5

# Placement blockages at the classifier SRAMs' corners that face the
# middle channel, where runs r15 and r17 left their last routing
# violations (in r17 a 70 x 55 um box beside the north SRAM's south-west
# corner), see flow/floorplan.tcl
set corner_blockage_macros {u_classifiers.u_low.u_macro u_classifiers.u_high.u_macro}
set corner_blockage_out {70.0 60.0}  ;# um beyond the SRAM's side and channel edges
set corner_blockage_in 20.0          ;# um along the channel edge under the SRAM

# PINS
# The pixel pins sit over the gap between U1 and C0. The south group is
# centred under C1 with the register port to the west and detections to the
# east. No pin goes on a short edge.
set pin_layer met2
set pin_width 0.28
set pin_depth 2.0
set pin_pitch_north 1.38             ;# 3 met2 tracks
set pin_pitch_south 2.30             ;# 5 met2 tracks
set pin_group_space 6.90
set pin_window_south 400.0
set pins_north {pix_valid pix_ready pix_first pix_last pix_data}
set pins_south_west {reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr reg_wdata reg_rdata}
set pins_south_middle {clk rst_n test_mode scan_en scan_in scan_out}
set pins_south_east {det_valid det_ready det_data}

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# POWER GRID
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_met4 {width 1.6 pitch 27.2 offset 13.6}
set strap_met5 {width 1.6 pitch 27.2 offset 13.6}

# ROUTING LAYERS
set signal_layers {met1 met2 met3 met4}
set supply_layers {met1 met4 met5}
set clock_layer met3

# PLACEMENT
# At 0.55 the logic packed into 1.6 x 0.6 mm at the core's centre (run
# r10a) and global route read -0.30 ns after repair. At 0.35 it fills the
# middle channel and the two inner gaps (run r10c) and read +0.04 ns, but
# detailed routing of run r11 at 0.35 did not settle around the classifier
# column. At 0.25 (run r13a, rebuilt as r15) the logic reaches the outer
# gaps, met1 usage at global route falls to 31%, global routing ends with
# no overflow after 13 extra iterations, and detailed routing settles;
# 0.20 (run r13c) lengthens the wire by another 16%.
set place_density 0.25
set place_pad 1                      ;# sites each side
set timing_driven 0                  ;# see flow/global_place.tcl
set setup_margin 0.3                 ;# ns, see the tree and routing margins
# Registers held once for each column of the logic they drive start at the
# centre of their loads, see flow/place.tcl
set placed_at_loads {u_integral.low_first_row* u_integral.sum_first_row_copy*}
set repair_buffer_gain 4.0
set sram_driver sky130_fd_sc_hd__buf_8
set sram_driver_reach 20.0           ;# um from an SRAM address or mask pin to its driver
set sram_output_buffer sky130_fd_sc_hd__buf_2
set sram_output_stagger 3            ;# rows over which the held cells of one SRAM edge are spread
set sram_output_reach 30.0           ;# um from the halo edge, held to by the floorplan check

