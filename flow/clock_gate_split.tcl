# Clock gate split, sourced by flow/cts.tcl before the tree is built.
#
# The generator's two history gates each clock about 1,850 flops spread
# over 2 mm, so their gated trees were 3.7 ns deep at ss and every other
# branch was padded to match. The variance unit's 16 block gates clock 148
# flops each, but the placer spreads each block's flops on both sides of
# an SRAM row: after routing one such gated net carried 0.75 pF with a
# 2.5 ns slew (run r06). A gate is therefore copied, one copy for each
# cluster of its sinks, until no copy has more than clock_gate_split_sinks
# sinks and each cluster's sinks lie, all but the farthest tenth, within
# clock_gate_split_radius of its centre. No copy gets fewer than about
# clock_gate_min_sinks sinks. The copies share the clock, enable and
# test-enable nets, so the tree balances them like any other sink.
#
# On the r06 placement the variance unit's block gates need 8 copies, of
# about 17 sinks each, before nine tenths of each copy's sinks lie within
# 200 um of it (238 to 367 um unsplit); at 250 um some kept 6 copies.
# clock_gate_split_sinks stands in flow/settings_back.tcl.
set clock_gate_split_radius 200.0    ;# um
set clock_gate_min_sinks 16

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

# Sink positions in microns, with the sink
proc sink_points {sinks} {
    set points {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    }
    return $points
}

# k-means on Manhattan distance, seeded along x; returns {members centres}
proc kmeans {points count} {
    set points [lsort -real -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set point [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]]
        lappend centres [lrange $point 0 1]
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best $k; set best_distance $distance }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            set group [lindex $members $k]
            if {![llength $group]} continue
            set sx 0.0
            set sy 0.0
            foreach point $group { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
            set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            if {$centre ne [lindex $centres $k]} { set moved 1 }
            lset centres $k $centre
        }
        if {!$moved} break
    }
    return [list $members $centres]
}

# Distance from the centre within which nine tenths of a cluster lie, in um
proc cluster_radius {group centre} {
    if {![llength $group]} { return 0.0 }
    lassign $centre cx cy
    set distances {}
    foreach point $group {
        lappend distances [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    }
    set distances [lsort -real $distances]
    return [lindex $distances [expr {int(ceil(0.9 * [llength $distances])) - 1}]]
}

# The clusters for one gate: {members centres radius}
proc plan_split {gate} {
    global clock_gate_split_sinks clock_gate_split_radius clock_gate_min_sinks
    set points [sink_points [gate_sinks $gate]]
    set sinks [llength $points]
    set count [expr {max(1, int(ceil($sinks / double($clock_gate_split_sinks))))}]
    set most [expr {max($count, $sinks / $clock_gate_min_sinks)}]
    while 1 {
        lassign [kmeans $points $count] members centres
        set radius 0.0
        for {set k 0} {$k < $count} {incr k} {
            set radius [expr {max($radius, [cluster_radius [lindex $members $k] [lindex $centres $k]])}]
        }
        if {$radius <= $clock_gate_split_radius || $count >= $most} break
        incr count
    }
    return [list $members $centres $radius]
}

proc split_clock_gate {gate} {
    global block
    lassign [plan_split $gate] members centres
    set count [llength $members]
    if {$count < 2} { return 0 }
    set gated [[$gate findITerm GCLK] getNet]
    # The first cluster stays on the original gate, each other one gets a copy
    set made 0
    for {set k 1} {$k < $count} {incr k} {
        set group [lindex $members $k]
        if {![llength $group]} continue
        set name [$gate getName]_split_$k
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_split_$k]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [lindex $centres $k] cx cy
        $copy setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
        $copy setPlacementStatus PLACED
        incr made
    }
    lassign [lindex $centres 0] cx cy
    $gate setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
    return $made
}
