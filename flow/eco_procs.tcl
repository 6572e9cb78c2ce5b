# Build folders and procedures of the two ECO rounds, flow/eco.tcl and
# flow/eco_round2.tcl, each a stage of its own

# BUILD FOLDERS
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set eco $build/eco
set reports $eco/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports
set_thread_count $eco_threads
set started [clock seconds]

# ECO SESSION
# Reads the views and a database (the base's final one for the first
# round, the first round's for the second) with the ECO SDC and the
# routing settings. The ECO SDC adds the automotive hold uncertainty and
# transition limit to the base constraints.
proc eco_session {database} {
    uplevel #0 [list set database $database]
    uplevel #0 {
        read_views
        read_db $database
        dont_use_cells
        foreach master $eco_dont_use { set_dont_use [get_lib_cells */$master] }
        set ::clock_tree_built 1
        read_constraints $sdc_eco_func
        set_placement_padding -global -left $eco_place_pad -right $eco_place_pad
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        set layers [lindex $signal_layers 0]-[lindex $signal_layers end]
        set_routing_layers -signal $layers -clock $layers
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set block [ord::get_db_block]
    }
}

# Setup is repaired with test_mode and scan_en held at 0, as the sign-off's
# func mode holds them. With them free, the flow's worst path is the reset
# bypass from rst_n, which no sign-off mode times (DR39) and no repair
# mends; in the second ECO on r23c the setup repair stayed on it, and the
# clk group ended 5 ps short at ss in the sign-off run.
#
# repair_timing estimates every net from placement, and on r26's final
# database that estimate reads the worst setup paths 0.2 to 1.8 ns better
# than the extraction: +0.637 ns against +0.054 ns at
# u_sequencer.class_address_reg[3], the endpoint that r23c-eco2 missed, so
# the repair saw nothing under its 0.1 ns margin (RSZ-0098). So the
# extraction's slack is read at every endpoint within eco_setup_window
# first (extracted_setup), and once the estimate is in force each of their
# clock pins gets a setup uncertainty that takes back the estimate's gain
# (compensate_estimate); repair_setup then sees the extraction's slack and
# clears them after. A pin's uncertainty replaces the clock's, so the
# SDC's own is added to it. Where endpoints share a clock pin (an SRAM),
# the gain of the one with the least slack is taken.
proc with_test_controls_low {script} {
    set controls [get_ports {test_mode scan_en}]
    set_case_analysis 0 $controls
    set code [catch {uplevel 1 $script} result]
    unset_case_analysis $controls
    if {$code} { error $result }
    return $result
}

# Each endpoint within window of 0 on the parasitics in force: its slack
# and its clock pin. Endpoints without a clock pin (outputs) are left out.
proc extracted_setup {window} {
    with_test_controls_low {
        set slacks {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window] {
            set clock_pin [get_property $path endpoint_clock_pin]
            if {$clock_pin eq ""} continue
            dict set slacks [get_full_name [get_property $path endpoint]] \
                [list [get_property $path slack] [get_full_name $clock_pin]]
        }
    }
    return $slacks
}

# Sets the uncertainties on the placement estimate, checks that the
# endpoint with the least slack reads its extracted slack again, reads the
# extraction (spefs: corner and file) back in, and returns the clock pins
# and the largest gain taken back. The extraction goes back in because
# the slew repair works on what is in force: on the estimate, the first try
# of this procedure's round 1 saw far fewer slew violations than the
# extraction holds, and inserted 209 buffers where the stage of c64ed81
# inserted 464.
proc compensate_estimate {extracted spefs} {
    global eco_setup_uncertainty
    if {![dict size $extracted]} { return [list {} 0.0] }
    estimate_parasitics -placement
    with_test_controls_low {
        set gains {}
        dict for {pin entry} $extracted {
            lassign $entry slack clock_pin
            set estimate [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] slack]
            if {![dict exists $gains $clock_pin] || $slack < [lindex [dict get $gains $clock_pin] 0]} {
                dict set gains $clock_pin [list $slack [expr {$estimate - $slack}] $pin]
            }
        }
        set pins {}
        set largest 0.0
        set worst ""
        dict for {clock_pin entry} $gains {
            lassign $entry slack gain pin
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin $gain] }
            if {$gain <= 0.0} continue
            set_clock_uncertainty -setup [expr {$eco_setup_uncertainty + $gain}] [get_pins $clock_pin]
            lappend pins $clock_pin
            set largest [expr {max($largest, $gain)}]
        }
        lassign $worst slack pin gain
        set reading [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] slack]
        if {$gain > 0.0 && abs($reading - $slack) > 0.002} {
            error [format "compensated estimate at %s reads %.3f ns, the extraction %.3f ns" $pin $reading $slack]
        }
    }
    foreach {corner spef} $spefs { read_spef -corner $corner $spef }
    return [list $pins $largest]
}

proc repair_setup {margin pins} {
    with_test_controls_low {
        repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    foreach pin $pins { unset_clock_uncertainty -setup [get_pins $pin] }
}
# DETAILED ROUTE AND ANTENNAS
# As in the base's repair round, a stop of the antenna repair ends the
# loop and stands in the summary. Returns the antenna rounds, the stop's
# message, the nets left over the ratio and the router's violations.
# The signal nets named in the router's violation report. The report
# escapes the hierarchy's slashes, which the database's names do not.
proc violation_nets {path} {
    set block [ord::get_db_block]
    set nets {}
    set source [open $path]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach item [regexp -all -inline {net:\S+} $sources] {
            set name [string range $item 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\/ /} $name]] }
            if {$net eq "NULL"} { error "the router's report names net $name, which the database has not" }
            if {[$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    close $source
    return [dict values $nets]
}

# The boxes of the violations in the router's report, in database units
proc violation_boxes {path} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    set source [open $path]
    foreach line [split [read $source] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
        }
    }
    close $source
    if {![llength $boxes]} { error "the router's report $path gives no violation box" }
    return $boxes
}

# The signal nets with a guide over one of the boxes
proc nets_guided_over {boxes} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach corners $boxes {
                lassign $corners x1 y1 x2 y2
                if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                    dict set nets [$net getName] $net
                    break
                }
            }
            if {[dict exists $nets [$net getName]]} break
        }
    }
    return [dict values $nets]
}

# Detailed route up to eco_route_iterations; then the wires come off the
# nets of each violation left, and the router takes them again from their
# guides. In the ECO of dc7a30f on r26 that gave the same met1 short
# between two passing nets twice, so from the second retry on the wires
# also come off every net with a guide over a violation.
proc route_and_retry {} {
    global reports eco_route_iterations eco_reroute_rounds
    set report $reports/fde_eco.drc.rpt
    detailed_route -output_drc $report -droute_end_iter $eco_route_iterations -verbose 1
    set tries 0
    while {[detailed_route_num_drvs] > 0 && $tries < $eco_reroute_rounds} {
        set nets {}
        foreach net [violation_nets $report] { dict set nets [$net getName] $net }
        set named [dict keys $nets]
        if {![llength $named]} {
            note "router: [detailed_route_num_drvs] violations name no signal net"
            break
        }
        if {$tries > 0} {
            foreach net [nets_guided_over [violation_boxes $report]] { dict set nets [$net getName] $net }
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        note "router: [detailed_route_num_drvs] violations left on [join $named { }]; [dict size $nets] nets routed again"
        detailed_route -output_drc $report -droute_end_iter $eco_route_iterations -verbose 1
        incr tries
    }
}

proc route_round {} {
    global reports antenna_route_rounds antenna_diode eco_antenna_iterations antenna_ratio_margin
    route_and_retry
    set rounds 0
    set antenna_error ""
    while {[check_antennas -report_file $reports/fde_eco.antennas.rpt] && $rounds < $antenna_route_rounds} {
        if {[catch {repair_antennas $antenna_diode -iterations $eco_antenna_iterations -ratio_margin $antenna_ratio_margin} message]} {
            set antenna_error $message
            break
        }
        connect_supplies
        route_and_retry
        incr rounds
    }
    set antenna_nets [check_antennas -report_file $reports/fde_eco.antennas.rpt]
    return [list $rounds $antenna_error $antenna_nets [detailed_route_num_drvs]]
}
