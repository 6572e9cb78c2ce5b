source flow/common.tcl
source flow/settings_back.tcl
source flow/settings_close.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl
source flow/route_round.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports $build/logs
set started [clock seconds]
# Round 1 works on the repaired database, round 2 on round 1's and round 3
# on round 2's, each with the extraction of its own routing. Round 3 aims
# higher, see close3_setup_target in flow/settings_close.tcl.
set close_round [expr {[info exists ::env(CLOSE_ROUND)] ? $::env(CLOSE_ROUND) : 1}]
if {$close_round ni {1 2 3}} { error "CLOSE_ROUND is $close_round, not 1, 2 or 3" }
set tag [lindex {close close2 close3} [expr {$close_round - 1}]]
set close_input [lindex {repair close close2} [expr {$close_round - 1}]]
if {$close_round == 3} { set close_setup_target $close3_setup_target }

# The closing round mends, on the repaired and routed layout, what the
# repair round left: it ends with antenna rounds whose diodes load the nets
# again, and its hold buffers were timed on estimated wires. In run r23 it
# left 22 pins over the slew limit (16 of them diodes on one net), 3 over
# their capacitance limit, one clock leaf net over the clock slew limit at
# tt, and 5 endpoints short of setup at ss by up to 0.276 ns, each behind
# two or three hold buffers of 1.2 ns at ss while its hold slack at ff was
# 0.36 ns. Each step below is aimed at one of those classes, and the
# summary lists what each changed.
read_views
read_db $build/$close_input.odb
dont_use_cells
hold_sram_neighbours
# As in the repair round, held logic cells may move again (DR35)
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} { $inst setPlacementStatus PLACED }
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

extract $build/$close_input.odb ${tag}_in
set before [summary before]
puts $before
lassign [snapshot] cells_before nets_before
set log {}

# ELECTRICAL
# The tool's repair first. Its estimates time only the nets it makes; the
# others keep their extraction (see flow/repair.tcl). Nets between an SRAM
# pin and its driver are held, so a pin still over its limit after it gets
# its driver one size stronger, up to three times.
start_incremental_repair
repair_design -slew_margin $close_electrical_margin -cap_margin $close_electrical_margin
# What the repair leaves, see mend_electrical in flow/rounds.tcl
lassign [mend_electrical close $close_pin_buffer $close_net_buffer] upsized buffered

# SRAM DATA OUTPUTS
# Each used SRAM data output is to drive one cell within reach of its pin
# (DR28, held by the floorplan check). In run r23 u_band.u_tilted_2's
# dout0[0] drove two cells, the first 33.3 um away. Such an output gets a
# buffer beside the pin, which drives the old loads.
set reach [expr {round(($macro_halo + $sram_output_reach) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} continue
        set found [sram_output_loads $iterm]
        if {![llength $found]} continue
        lassign $found loads distance
        if {[llength $loads] == 1 && $distance <= $reach} continue
        set net [$iterm getNet]
        set pin [$iterm getBBox]
        $net setDoNotTouch 0
        set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        insert_buffer -net [$net getName] -buffer_cell $close_output_buffer -location [list $x $y] \
            -buffer_name close_dout_$buffered
        note [format "SRAM output: %s/%s drove %d cells, the first %.1f um away; a %s beside the pin drives them" \
            [$inst getName] [[$iterm getMTerm] getName] [llength $loads] [ord::dbu_to_microns $distance] $close_output_buffer]
        incr buffered
    }
}

set after_electrical [summary electrical]
puts $after_electrical
foreach name [electrical_violators] { note "electrical: $name still over its limit" }

# CLOCK LEAVES
# A leaf net with a sink over close_clock_slew at ss is cut in two across
# its longer side. The second half gets a copy of the leaf buffer at its
# centre, driven from the leaf buffer's own input, so that no sink gains a
# level of the tree (as the tree stage's leaf split does).
set leaf_copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            # A skew pad (clkbuf_2 before one flop) moves with its half; a
            # net that feeds any larger clock buffer is not a leaf
            set master [[[$iterm getInst] getMaster] getName]
            if {$master eq $clock_pad_cell} {
                lappend sinks $iterm
                continue
            }
            # A dummy load of the tree builder (clkload*, no output net)
            # stays on the leaf buffer
            if {[string match sky130_fd_sc_hd__clkbuf_* $master] &&
                [[[$iterm getInst] findITerm X] getNet] eq "NULL"} continue
            if {[string match sky130_fd_sc_hd__clkbuf_* $master]} { set leaf 0 }
            if {![regexp {^sky130_fd_sc_hd__s?df} $master]} continue
            lappend sinks $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] < 4 || $worst <= $close_clock_slew} continue
    set buffer [$driver getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} continue
    set input [[$buffer findITerm A] getNet]
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    foreach iterm $sinks { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
    set part [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name close_leaf_$leaf_copies
    set copy [copy_leaf_buffer $buffer $input $name $part]
    set sx 0
    set sy 0
    foreach iterm $part {
        lassign [$iterm getAvgXY] found x y
        incr sx $x
        incr sy $y
    }
    $copy setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
    $copy setPlacementStatus PLACED
    note [format "clock leaf: %s (%d sinks, %.3f ns at ss) cut, %d sinks to %s" \
        [$net getName] [llength $sinks] $worst [llength $part] $name]
    incr leaf_copies
}
connect_supplies

# CLOCK SKEW
# The own skew check takes every flop and SRAM clock pin of a clock, at ss.
# In run r23 they spread from 8.867 to 9.696 ns: the latest were SRAM
# port-1 clock pins and the port-1 capture flops behind their skew pads,
# the earliest the integral's gated history branches, 0.135 ns under the
# 0.7 ns limit. Branches whose earliest sink lies more than close_skew_window
# before the clock's latest sink get skew pads at their input, top down,
# as many as fit under the latest sink, as the tree stage pads them (see
# flow/cts.tcl); a branch that has no room is worked on below.
proc span_below {iterm} {
    global arrivals span branches
    if {[dict exists $arrivals $iterm]} {
        set time [dict get $arrivals $iterm]
        dict set span $iterm [list $time $time]
        dict set branches $iterm {}
        return [list $time $time]
    }
    # The walk goes on through clock buffers and gates only
    set output ""
    if {[regexp {__(clkbuf|clkinv|sdlclkp|dlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output $other }
        }
    }
    set early 1e9
    set late -1e9
    set below {}
    if {$output ne ""} {
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [span_below $load] load_early load_late
            if {$load_late < -1e8} continue
            lappend below $load
            set early [expr {min($early, $load_early)}]
            set late [expr {max($late, $load_late)}]
        }
    }
    dict set span $iterm [list $early $late]
    dict set branches $iterm $below
    return [list $early $late]
}

proc plan_lift {iterm floor ceiling padded} {
    global span branches pads close_pad_delay
    lassign [dict get $span $iterm] early late
    if {$early + $padded >= $floor} return
    set need [expr {int(ceil(($floor - $early - $padded) / $close_pad_delay))}]
    set room [expr {int(floor(($ceiling - $late - $padded) / $close_pad_delay))}]
    set count [expr {min($need, $room)}]
    if {$count > 0} {
        lappend pads $iterm $count
        set padded [expr {$padded + $count * $close_pad_delay}]
    }
    foreach load [dict get $branches $iterm] { plan_lift $load $floor $ceiling $padded }
}

set skew_pads 0
for {set round 1} {$round <= $close_skew_rounds} {incr round} {
    sta::find_timing
    set arrivals [sink_arrivals]
    set span {}
    set branches {}
    set pads {}
    foreach port {clk reg_clk} {
        set roots {}
        set latest -1e9
        set earliest 1e9
        foreach load [[[$block findBTerm $port] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [span_below $load] early late
            if {$late < -1e8} continue
            lappend roots $load
            set latest [expr {max($latest, $late)}]
            set earliest [expr {min($earliest, $early)}]
        }
        note [format "clock skew: %s round %d, sinks from %.3f to %.3f ns at ss" $port $round $earliest $latest]
        set floor [expr {$latest - $close_skew_window}]
        set ceiling [expr {$latest - $close_skew_guard}]
        foreach root $roots { plan_lift $root $floor $ceiling 0.0 }
    }
    set added [insert_pads $pads close_pad_$round]
    note "clock skew: round $round, $added pads on [expr {[llength $pads] / 2}] branches"
    incr skew_pads $added
    if {!$added} break
}
sta::find_timing
set arrivals [sink_arrivals]
foreach port {clk reg_clk} {
    set span {}
    set branches {}
    set earliest 1e9
    set latest -1e9
    foreach load [[[$block findBTerm $port] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [span_below $load] early late
        if {$late < -1e8} continue
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
    note [format "clock skew: %s after the pads, sinks from %.3f to %.3f ns at ss" $port $earliest $latest]
}
connect_supplies

# SETUP
# On each path short of close_setup_target, a hold buffer is put back to
# the cell of least delay that leaves every path through it close_hold_margin
# of hold slack, at ff and at ss. The hold buffers of run r23's repair
# round were timed on estimated wires and took 1.2 to 1.3 ns at ss once
# routed, with 0.3 ns of hold slack to spare at ff.
proc hold_slack {inst} {
    set worst 1e9
    set found 0
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        foreach path [find_timing_paths -through $pin -path_delay min -scenes {ss ff}] {
            set worst [expr {min($worst, [get_property $path slack])}]
            incr found
        }
    }
    # No path through the cell is no proof of hold: the swap is refused
    if {!$found} { return -1e9 }
    return $worst
}

set swapped 0
proc setup_round {} {
    global block close_setup_target close_delay_cells close_hold_margin swapped
    for {set pass 1} {$pass <= 3} {incr pass} {
        sta::find_timing
        # The paths are read out in full before any change, since a change
        # leaves the tool's path objects stale
        set work {}
        foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $close_setup_target] {
            set endpoint [get_full_name [get_property $path endpoint]]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [get_cells -quiet -of_objects $pin]
                if {$inst eq "" || [get_property $inst ref_name] ni $close_delay_cells} continue
                set name [get_name $inst]
                if {![dict exists $work $name]} { dict set work $name $endpoint }
            }
        }
        set changed 0
        dict for {name endpoint} $work {
            set master [[[$block findInst $name] getMaster] getName]
            set index [lsearch $close_delay_cells $master]
            foreach candidate [lrange $close_delay_cells 0 [expr {$index - 1}]] {
                replace_cell $name $candidate
                sta::find_timing
                if {[hold_slack $name] >= $close_hold_margin} {
                    note "setup: $name $master to $candidate on the path to $endpoint"
                    incr swapped
                    incr changed
                    break
                }
                replace_cell $name $master
            }
        }
        if {!$changed} break
    }
    # What is left goes to the tool's repair, with the hold buffers held as
    # they are
    set delay_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $close_delay_cells && [string match hold* [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend delay_insts $inst
        }
    }
    repair_timing -setup -setup_margin $close_setup_target -skip_buffer_removal
    foreach inst $delay_insts { $inst setDoNotTouch 0 }
}
# Setup first, then hold to its margin, whose new buffers can take setup
# again, so setup gets a second round
setup_round
repair_timing -hold -hold_margin $close_hold_margin -skip_buffer_removal
setup_round
set after_timing [summary timing]
puts $after_timing

# LEGALIZATION AND NETS TO REROUTE, see flow/route_round.tcl
lassign [reroute_changes $tag $cells_before $nets_before] added resized moved rewired

# DETAILED ROUTE AND ANTENNAS
lassign [route_round $tag] rounds antenna_nets violations antenna_error

# RESULT
set after [write_round $tag]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$tag.electrical.rpt
set report [open $reports/$tag.summary.rpt w]
foreach line [list $before $after_electrical $after_timing $after] { puts $report $line }
puts $report "cells added      $added"
puts $report "cells resized    $resized"
puts $report "cells moved      $moved"
puts $report "nets rewired     $rewired"
puts $report "drivers upsized  [llength [lsort -unique $upsized]]"
puts $report "leaf copies      $leaf_copies"
puts $report "skew pads        $skew_pads"
puts $report "buffers for slew $buffered"
puts $report "hold buffers put back $swapped"
close_summary $report $tag $rounds $antenna_nets $violations $antenna_error
