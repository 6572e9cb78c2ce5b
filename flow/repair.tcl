source flow/common.tcl
source flow/settings_back.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports

# The repair round works on the routed database with its own extracted
# parasitics, because
# placement and global-route estimates miss the detours and the antenna
# diodes that detailed routing adds. One round: extract, repair slew,
# capacitance, setup and hold, legalize only the new and resized cells,
# reroute the nets whose pins changed, and repair antennas again.
#
# The router keeps the wires it finds and reroutes only what is broken,
# also in a session of its own: on run r07's routed database, a detailed
# route with no change found no violation in its first pass (one minute
# on 4 threads). Wires are taken off only the nets whose set of pins
# changed (1,110 nets in r07's round). Taking them off every net of a
# moved or resized cell as well (1,596 nets) left 12,131 violations at 30%
# of the first pass, against 2,852, and a first pass as slow as a first
# route; the nets of a resized cell keep their wires, which the router
# mends at the new pins as it does after antenna diodes.
read_views
read_db $build/route.odb
dont_use_cells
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
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# EXTRACTION
# In a session of its own, see extract in flow/rounds.tcl
file mkdir $build/logs
extract $build/route.odb repair_in
set before [summary before]
puts $before

# REPAIR_ROUNDS=0 passes the routed database on unchanged, with its figures
set repair_rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 1}]
if {$repair_rounds ni {0 1}} { error "REPAIR_ROUNDS is $repair_rounds, not 0 or 1" }
if {$repair_rounds == 0} {
    write_db $build/repair.odb
    set report [open $reports/repair.summary.rpt w]
    puts $report $before
    puts $report "no repair round (REPAIR_ROUNDS=0)"
    close $report
    puts [read [open $reports/repair.summary.rpt]]
    exit
}

# NET AND CELL SNAPSHOT
# What the round changes is read against it below.
lassign [snapshot] cells_before nets_before

# REPAIR
# The extracted parasitics time the existing nets; the calibrated wire
# values serve the repair's estimates for nets it creates or splits.
# See start_incremental_repair in flow/rounds.tcl.
start_incremental_repair
# The antenna rounds after the repair hang diodes on its nets, and in run
# r18 42 pins ended over the 1.5 ns slew limit at ss (worst 1.847 ns at
# u_band.u_upright_0/din0[5]) and 6 over their capacitance limit, so slew
# and capacitance are repaired with a fifth in hand.
repair_design -slew_margin $repair_electrical_margin -cap_margin $repair_electrical_margin
# Buffer removal is left out on the routed database: the incremental
# global route merges the two nets' wires, and in run r21 it found no
# routed segment at the removed buffer's pin (GRT-0703) in the first move
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move
legalize_changed $cells_before
connect_supplies

lassign [snapshot] cells_after nets_after
set changed_cells 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { incr changed_cells }
}
# A net is touched when its pins changed or one of its cells is new,
# moved or resized; only those whose pins changed lose their wires
set touched 0
dict for {name pins} $nets_after {
    set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {$moved} break
        set cell [file dirname $pin]
        if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} { set moved 1 }
    }
    incr touched $moved
}
set rewired [lindex [take_off_wires $nets_before $nets_after {}] 0]
puts "repair: $changed_cells cells new, moved or resized; $touched nets touched, $rewired of them with new pins and their wires taken off"
global_route -end_incremental -congestion_report_file $reports/repair.congestion.rpt

# DETAILED ROUTE
# The repair round's reroute of run r15 came down to 80 shorts and spacing
# violations after 12 passes of 8 to 13 minutes each on about one core, and
# was stopped. Two trials on r15's routed database then read its violation
# report: after five passes 153 violations were left, and they lay in two
# spots at the corners of the classifier SRAM of the north row (x 2,300 to
# 2,450 um and 3,050 um, y 800 to 900 um), where the global route is
# densest. Two sites of padding on each new and resized cell left 209 there
# after five passes, not fewer, and is not used. Run r18 keeps cells out
# of those corners (flow/floorplan.tcl): its five passes took 1 to 3
# minutes each and left 90 violations, 12,422 after the first, still
# falling. The reroute and its antenna round are bounded to 20 passes, so
# that a route that settles does, and one that stalls stops with its
# violations in the report.
set repair_route_iterations 20
# One antenna round left 5 nets over the ratio in run r18, where the route
# stage's three rounds had left 2, so the repair round takes three as well.
set antenna_route_rounds 3
set_thread_count $route_threads
# The violation report is written every fifth pass, so that a reroute that
# does not settle shows where its violations are
detailed_route -output_drc $reports/repair.drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter $repair_route_iterations -verbose 1
# Antenna repair stopped with EST-0104 in a session with estimated
# parasitics (run r03); this one holds extracted ones. Should it stop, the
# round ends there and the summary says so, and the antenna check lists
# what is left.
# The held SRAM pin nets lose their dont-touch marks before antenna
# repair, which stops on such a net (ODB-0373 in run r20's global route)
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
set rounds 0
set antenna_error ""
while {[check_antennas] && $rounds < $antenna_route_rounds} {
    if {[catch {repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin} message]} {
        set antenna_error $message
        puts "repair round: antenna repair stopped: $message"
        break
    }
    connect_supplies
    detailed_route -output_drc $reports/repair.drc.rpt -droute_end_iter $repair_route_iterations -verbose 1
    incr rounds
}
check_antennas -report_file $reports/repair.antennas.rpt
set violations [detailed_route_num_drvs]

# RESULT
# The repaired layout is extracted again for the record
write_db $build/repair.odb
extract $build/repair.odb repair_out
set after [summary after]
set report [open $reports/repair.summary.rpt w]
puts $report $before
puts $report $after
puts $report "cells changed    $changed_cells"
puts $report "nets touched     $touched"
puts $report "nets rewired     $rewired"
puts $report "antenna rounds   $rounds"
if {$antenna_error ne ""} { puts $report "antenna repair stopped: $antenna_error" }
puts $report "router violations $violations"
close $report
puts [read [open $reports/repair.summary.rpt]]
