source flow/common.tcl
source flow/settings_back.tcl
source flow/calibrated_rc.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports

# The stage runs in two sessions, ROUTE_STEP=global and then detailed.
# Antenna repair stopped with EST-0104 in a session that had estimated
# parasitics, so the detailed step estimates none. ROUTE_STEP=antennas
# takes route.odb through more antenna rounds.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step ni {global detailed antennas}} { error "ROUTE_STEP is $step, not global, detailed or antennas" }

if {$step eq "global"} {
    # ANTENNA VIEWS
    # The SRAM LEF states no gate area, so nets into the SRAM would go
    # unchecked, and the cell LEF gives the antenna diode a gate area that
    # its layout has not. The antenna-lef stage writes run-time copies that
    # follow the layouts (see flow/antenna_lef.tcl), and the design is read
    # back from DEF against them.
    foreach view {sram_lef cell_lef} {
        set $view $build/lef/[file tail [set $view]]
        if {![file exists [set $view]]} { error "[set $view] is missing: run make antenna-lef" }
    }

    read_views
    read_def $build/cts.def
    # read_def links only the first corner's cells to their LEF masters and
    # marks every ff cell dont-use (ORD-2056), so the marks are reset to the
    # flow's own list
    unset_dont_use [get_lib_cells *]
    dont_use_cells

    # DEF carries no global connection rules, so they are set again
    add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    connect_supplies
    hold_sram_neighbours
    # A fixed cell keeps its place through legalization, but once resized it
    # breaks its neighbours' padding (DPL-0033 on six held capture flops in
    # run r20's global route), so from global route on the held cells may
    # move again and only their SRAM pin nets stay held. Only logic cells are
    # let go: the SRAMs and the tap cells are fixed as well, and in run r21
    # legalization moved taps that this loop had let go (577 cells over the
    # tap distance in the sign-off's placement check, DR35)
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} { $inst setPlacementStatus PLACED }
    }

    set ::clock_tree_built 1
    read_constraints $sdc_func
    set_calibrated_rc
    set_placement_padding -global -left $place_pad -right $place_pad
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

    # GLOBAL ROUTE
    set layers [lindex $signal_layers 0]-[lindex $signal_layers end]
    set_routing_layers -signal $layers -clock $layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # The first pass only gives the repair its parasitics, so it may end
    # with a few overflows; the pass after the repair must end with none
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $reports/route.congestion_first.rpt -verbose

    # GLOBAL ROUTE REPAIR
    # Routed around the crowded channel, long nets read slower than their
    # placement estimate, so the design is repaired on global-route
    # parasitics. Long nets are also split, because antenna repair otherwise
    # hangs a dozen diodes on a flop output across the channel (4.5 ns
    # slew). Incremental global routing lost count of edge usage during
    # timing repair (GRT-0228, usage 65535), so the repair runs without it
    # and the design is routed again.
    estimate_parasitics -global_routing
    repair_design -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $setup_margin_route
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    connect_supplies
    global_route -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $reports/route.congestion.rpt -verbose

    # CONGESTION MAP
    # The heat map is filled only in a GUI session, so this step runs under
    # openroad -gui with QT_QPA_PLATFORM=offscreen.
    if {![gui::enabled]} { error "the congestion map needs openroad -gui" }
    set die [[ord::get_db_block] getDieArea]
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
        -width 2720 $reports/route.congestion.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
    gui::dump_heatmap Routing $reports/route.congestion.csv

    # ANTENNAS
    # Most violations are long met2 and met3 runs into a gate whose driver
    # joins them only through met4. In run r08 one combined repair placed
    # 766 jumpers and then 6,588 diodes, about six on each net that it could
    # not jump. Jumpers are now tried alone first, and diodes then go only
    # where a jumper could not be placed, at a smaller ratio margin.
    # The held SRAM pin nets (see hold_sram_neighbours) take diodes like any
    # other, and antenna repair stops on a dont-touch net (ODB-0373 in run
    # r20), so their marks are lifted once the timing repair is done
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }
    repair_antennas $antenna_diode -jumper_only -iterations $antenna_iterations
    repair_antennas $antenna_diode -diode_only -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    set diodes 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
    }
    check_placement -verbose
    connect_supplies
    tee -quiet -file $reports/route.global_antennas.rpt {check_antennas}

    # GLOBAL ROUTE TIMING
    estimate_parasitics -global_routing
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/route.global_setup_paths.rpt
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/route.global_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route.global_electrical.rpt
    set summary [open $reports/route.global.rpt w]
    puts $summary [format "setup_wns_ss_ns  %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
    puts $summary [format "setup_tns_ss_ns  %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
    puts $summary [format "hold_wns_ff_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
    puts $summary [format "hold_wns_ss_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]]
    puts $summary [format "antenna_diodes   %d" $diodes]
    close $summary
    puts [read [open $reports/route.global.rpt]]

    write_db $build/global_route.odb
    write_guides $build/route.guide
    exit
}

# DETAILED ROUTE
read_views
read_db $build/[expr {$step eq "detailed" ? "global_route" : "route"}].odb
read_guides $build/route.guide
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_thread_count $route_threads
# The violation report is written every fifth pass, so that a route that
# does not settle shows where its violations are
if {$step eq "detailed"} {
    detailed_route -output_drc $reports/route.drc.rpt -drc_report_iter_step 5 -verbose 1
}

# ANTENNAS AFTER DETAILED ROUTE
# The detailed wires break the rule on nets that passed at global route,
# so diodes are added and the changed nets routed again.
set rounds 0
while {[check_antennas] && $rounds < $antenna_route_rounds} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    connect_supplies
    detailed_route -output_drc $reports/route.drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $reports/route.antennas.rpt
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations after $rounds antenna rounds"

write_db $build/route.odb
