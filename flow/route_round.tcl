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
