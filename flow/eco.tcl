source flow/common.tcl
source flow/settings_back.tcl
source flow/settings_eco.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl

# BUILD FOLDERS
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set eco $build/eco
set reports $eco/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports
set_thread_count $eco_threads
set started [clock seconds]

# BASE DATABASE
# The routed base after fill. The ECO SDC adds the automotive hold
# uncertainty and transition limit to the base constraints.
read_views
read_db $build/final.odb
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

# BASE PARASITICS
# The sign-off run keeps its own extraction of the database it judged,
# OUT/parasitics/CORNER.spef, and the ECO starts from the whole run on the
# base. ECO_PARASITICS names another folder of the same kind.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "build/signoff/fde/parasitics"}]
read_spef -corner ss $parasitics/$corner_setup.spef
read_spef -corner ff $parasitics/$corner_hold.spef

set before [summary before]
puts $before

# FILL
# The base is filled wall to wall, and all fill comes out before anything
# moves, so that legalization finds room beside each new or resized cell.
# In r23c's ECO, fill taken out only within 10 um of those cells left
# _32135_ no room: it moved 383 um from its loads and drove 2.89 ns at ss.
# In its first try the same left no room beside a gate for its antenna
# diodes (DPL-0036). The fill goes back after routing.
set count [llength [$block getInsts]]
remove_fillers
set fill_removed [expr {$count - [llength [$block getInsts]]}]

# CELL AND NET SNAPSHOT
lassign [snapshot] cells_before nets_before

# REPAIR
# See start_incremental_repair in flow/rounds.tcl. The hold buffers come
# after the slew repair and can drive long nets to SRAM inputs, so what is
# over the margin after hold repair is mended as in the closing rounds, with
# the delay cells kept out again.
set log {}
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
set extracted [extracted_setup $eco_setup_window]
start_incremental_repair
lassign [compensate_estimate $extracted [list ss $parasitics/$corner_setup.spef ff $parasitics/$corner_hold.spef]] \
    compensated largest_gain
note [format "setup: %d endpoints within %.1f ns of the extraction, %d clock pins compensated, largest gain %.3f ns" \
    [dict size $extracted] $eco_setup_window [llength $compensated] $largest_gain]
foreach master $eco_repair_dont_use { set_dont_use [get_lib_cells */$master] }
repair_design -slew_margin $eco_slew_margin
repair_setup $eco_setup_margin $compensated
foreach master $eco_hold_cells { unset_dont_use [get_lib_cells */$master] }
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach master $eco_hold_cells { set_dont_use [get_lib_cells */$master] }
# mend_electrical reads the limit itself, so the limit is lowered by the
# margin while it works and set back after
set_max_transition [expr {$eco_max_transition * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
lassign [mend_electrical eco $eco_pin_buffer $eco_net_buffer] upsized buffered
set_max_transition $eco_max_transition [current_design]
set repaired [summary repaired]
puts $repaired

# DETAILED PLACEMENT
# Only new and resized cells move
legalize_changed $cells_before
connect_supplies

# NETS TO REROUTE
# Wires come off the nets whose set of pins changed and the nets of every
# cell that moved, whose old wires end where the pins no longer are. The
# nets of a cell resized in place keep theirs, and the router mends them at
# the new pins, because taking those off too made the router's first pass
# as slow as a first route in the base's repair round.
lassign [snapshot] cells_after nets_after
lassign [cell_changes $cells_before $cells_after] added resized moved
lassign [take_off_wires $nets_before $nets_after $moved] rewired_pins rewired_moved
set rewired [expr {$rewired_pins + $rewired_moved}]
set moved [dict size $moved]
puts "eco: $added cells added, $resized resized, $moved moved; $rewired nets lose their wires, $rewired_moved of them only for a moved cell"
global_route -end_incremental -congestion_report_file $reports/fde_eco.congestion.rpt

# FULL REROUTE
# With eco_reroute_all, every signal net with a guide loses its wires after
# the incremental global route, and the router takes the whole block from
# the guides, as the base's route stage did. Clock nets keep theirs, since
# the tree is frozen. See settings_eco.tcl for the cause.
set rerouted_all 0
if {$eco_reroute_all} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {![llength [$net getGuides]] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted_all
    }
    note "router: $rerouted_all signal nets lose their wires and are routed again from their guides"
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
lassign [route_round] rounds antenna_error antenna_nets violations

# SECOND ROUND
# On the first round's own extraction, each pin still over the limit less
# eco_round2_margin is mended as in the closing rounds, setup is repaired
# to eco_round2_setup_margin, and hold is repaired again on the extracted
# wires, since stronger drivers speed paths up. The first round of r23c's
# ECO with this script ended with 4 pins at 1.02 and 1.03 ns at ss on two
# nets, each a flop driving one upsized gain buffer far away, which no
# step before routing had seen.
write_db $eco/fde_eco_round1.odb
file mkdir $build/logs
extract $eco/fde_eco_round1.odb eco_round1
set round1 [summary round1]
puts $round1
lassign [snapshot] cells_round1 nets_round1
set extracted [extracted_setup $eco_setup_window]
start_incremental_repair
lassign [compensate_estimate $extracted [list ss $build/eco_round1.ss.spef ff $build/eco_round1.ff.spef]] \
    compensated largest_gain
note [format "setup, round 2: %d endpoints within %.1f ns of the extraction, %d clock pins compensated, largest gain %.3f ns" \
    [dict size $extracted] $eco_setup_window [llength $compensated] $largest_gain]
set_max_transition [expr {$eco_max_transition * (1.0 - $eco_round2_margin / 100.0)}] [current_design]
lassign [mend_electrical eco2 $eco_pin_buffer $eco_net_buffer] upsized2 buffered2
set_max_transition $eco_max_transition [current_design]
repair_setup $eco_round2_setup_margin $compensated
foreach master $eco_hold_cells { unset_dont_use [get_lib_cells */$master] }
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach master $eco_hold_cells { set_dont_use [get_lib_cells */$master] }
legalize_changed $cells_round1
connect_supplies
lassign [snapshot] cells_round2 nets_round2
lassign [cell_changes $cells_round1 $cells_round2] added2 resized2 moved2
lassign [take_off_wires $nets_round1 $nets_round2 $moved2] rewired2_pins rewired2_moved
set moved2 [dict size $moved2]
puts "eco round 2: $added2 cells added, $resized2 resized, $moved2 moved; [expr {$rewired2_pins + $rewired2_moved}] nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/fde_eco.congestion2.rpt
lassign [route_round] rounds2 antenna_error2 antenna_nets violations
if {$antenna_error eq ""} { set antenna_error $antenna_error2 }
file delete $eco/fde_eco_round1.odb

# FILL
filler_placement -prefix ECO_FILLER_ $eco_fill_cells
connect_supplies
tee -file $reports/fde_eco.check_placement.rpt -variable placement_log {check_placement -verbose}

# OUTPUTS
# Written before extraction, which drops the router's patches
write_db $eco/fde_eco.odb
write_def $eco/fde_eco.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $eco/fde_eco.v

# EXTRACTION
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 rules
foreach corner {ss ff} {
    extract_parasitics -ext_model_file $rules_folder/$extraction_rules($corner)
    write_spef $eco/fde_eco.$corner.spef
}
foreach corner {ss ff} { read_spef -corner $corner $eco/fde_eco.$corner.spef }

# REPORTS
set after [summary after]
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/fde_eco.setup_paths.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/fde_eco.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/fde_eco.electrical.rpt

set report [open $reports/fde_eco.summary.rpt w]
puts $report $before
puts $report $repaired
puts $report $after
puts $report "cells added      $added"
puts $report "cells resized    $resized"
puts $report "cells moved      $moved"
puts $report "fill taken out   $fill_removed"
puts $report "drivers upsized  [llength [lsort -unique $upsized]]"
puts $report "buffers for slew $buffered"
puts $report "nets rewired     $rewired ($rewired_moved for moved cells only)"
puts $report "nets rerouted    $rerouted_all from their guides, every signal net (eco_reroute_all $eco_reroute_all)"
puts $report "antenna rounds   $rounds"
puts $report $round1
puts $report "round 2          $added2 cells added, $resized2 resized, $moved2 moved, [expr {$rewired2_pins + $rewired2_moved}] nets rewired, [llength [lsort -unique $upsized2]] drivers upsized, $buffered2 buffers for slew, $rounds2 antenna rounds"
puts $report "antenna nets     $antenna_nets"
if {$antenna_error ne ""} { puts $report "antenna repair stopped: $antenna_error" }
puts $report "router violations $violations"
puts $report "threads          $eco_threads"
puts $report "minutes          [expr {([clock seconds] - $started) / 60}]"
foreach line $log { puts $report $line }
close $report
puts [read [open $reports/fde_eco.summary.rpt]]
