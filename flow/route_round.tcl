# The closing rounds (flow/close.tcl) and the setup-pads stage
# (flow/setup_pads.tcl) end with the same steps: legalize and reroute the
# round's changes, route and repair antennas, then write, extract and
# report the result.

# LEGALIZATION AND NETS TO REROUTE
# Only new and resized cells move. As in the repair round, wires come off
# the nets whose set of pins changed; the nets of a moved or resized cell
# keep theirs for the router to mend. Returns the cells added, resized and
# moved and the nets rewired.
proc reroute_changes {tag cells_before nets_before} {
    global reports
    legalize_changed $cells_before
    connect_supplies
    lassign [snapshot] cells_after nets_after
    lassign [cell_changes $cells_before $cells_after] added resized moved
    set moved [dict size $moved]
    set rewired [lindex [take_off_wires $nets_before $nets_after {}] 0]
    puts "$tag: $added cells added, $resized resized, $moved moved, $rewired nets rewired"
    global_route -end_incremental -congestion_report_file $reports/$tag.congestion.rpt
    return [list $added $resized $moved $rewired]
}

# DETAILED ROUTE AND ANTENNAS
# Routes a round's changes on the routed layout, then repairs antennas one
# iteration at a time, each followed by a route, while nets are over the
# ratio. Returns the antenna rounds, the nets still over, the router's
# violations and the repair's error message, if it stopped.
proc route_round {tag} {
    global block reports route_threads close_route_iterations
    global antenna_route_rounds antenna_diode antenna_ratio_margin

    set_thread_count $route_threads
    detailed_route -output_drc $reports/$tag.drc.rpt -droute_end_iter $close_route_iterations -verbose 1
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }

    set rounds 0
    set antenna_error ""
    while {[check_antennas] && $rounds < $antenna_route_rounds} {
        if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin} message]} {
            set antenna_error $message
            puts "$tag: antenna repair stopped: $message"
            break
        }
        connect_supplies
        detailed_route -output_drc $reports/$tag.drc.rpt -droute_end_iter $close_route_iterations -verbose 1
        incr rounds
    }
    set antenna_nets [check_antennas -report_file $reports/$tag.antennas.rpt]
    return [list $rounds $antenna_nets [detailed_route_num_drvs] $antenna_error]
}

# RESULT
# Writes the round's database, reads its extraction and reports the worst
# setup paths at ss. Returns the summary line after the round.
proc write_round {tag} {
    global build reports
    write_db $build/$tag.odb
    extract $build/$tag.odb ${tag}_out
    set after [summary after]
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/$tag.setup_paths.rpt
    return $after
}

# The last lines of a round's summary report, which is then closed and
# printed
proc close_summary {report tag rounds antenna_nets violations antenna_error} {
    global reports started log
    puts $report "antenna rounds   $rounds"
    puts $report "antenna nets     $antenna_nets"
    if {$antenna_error ne ""} { puts $report "antenna repair stopped: $antenna_error" }
    puts $report "router violations $violations"
    puts $report "minutes          [expr {([clock seconds] - $started) / 60}]"
    foreach line $log { puts $report $line }
    close $report
    puts [read [open $reports/$tag.summary.rpt]]
}
