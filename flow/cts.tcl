source flow/common.tcl
source flow/settings_back.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports

read_views
read_db $build/place.odb
dont_use_cells
hold_sram_neighbours

read_constraints $sdc_func
set_calibrated_rc

set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAM clock pins on a macro tree of their own and
# balances it against the gated branches with long delay chains, which left
# SRAMs up to 1.4 ns after the flops. The pins are taken off for the build
# and joined to the nearest ungated leaf net afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        lappend sram_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# CLOCK GATE SPLIT
# See flow/clock_gate_split.tcl
source flow/clock_gate_split.tcl

set split 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set made [split_clock_gate $inst]
    if {$made} { puts "[$inst getName]: split into [expr {$made + 1}] gates" }
    incr split $made
}
connect_supplies
detailed_placement
puts "clock gate split: $split copies"

# CLOCK TREE
# The tree is built without the tool's own rule, and the trunk gets one
# below, so that the rule can be dropped alone if repair trips on it.
# Without a buffer distance the builder left tree wires of millimetres
# unbuffered: in run r07's routed layout clkbuf_4_8_0_clk_regs drove
# 714 fF, and the wire to one of its leaf buffers took 2.0 ns at ss. At the
# calibrated 1.57 ohm/um and 0.153 fF/um, 400 um of wire takes about 20 ps.
set clock_buffer_distance 400.0      ;# um
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none \
    -distance_between_buffers $clock_buffer_distance

# Leaf nets reached from the port through clock buffers alone
set leaves {}
foreach {iterm port} $sram_clock_pins {
    if {[dict exists $leaves $port]} continue
    set front [list [$block findNet $port]]
    set found {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set flops 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
                    set output [[[$load getInst] findITerm X] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                } elseif {[regexp {^sky130_fd_sc_hd__s?df} [$master getName]]} {
                    incr flops
                }
            }
            if {$flops} { lappend found $net }
        }
        set front $next
    }
    dict set leaves $port $found
}
# Each SRAM clock pin joins the leaf net that clocks the capture flops of
# its own port, or else the nearest ungated leaf net. In run r08 the nearest
# leaf drivers stood 300 to 700 um from the port-1 clock pins, and the
# stretched leaf nets gave their flops up to 0.53 ns of clock slew at ss.
# A pin farther than a cluster diameter from its leaf driver therefore gets
# a clock buffer of its own beside that driver, which keeps the leaf net
# compact and drives the long wire alone.
proc leaf_of_port {inst pin leaves} {
    set port [expr {$pin eq "clk0" ? "dout0" : "dout1"}]
    foreach iterm [$inst getITerms] {
        if {![string match "$port\\\[*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set clock [[$load getInst] findITerm CLK]
            if {$clock eq "NULL"} continue
            set leaf [$clock getNet]
            if {$leaf ne "NULL" && $leaf in $leaves} { return $leaf }
        }
    }
    return ""
}

proc leaf_driver {net} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} { return $load }
    }
}

set sram_clock_buffers 0
foreach {iterm port} $sram_clock_pins {
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    set best [leaf_of_port $inst [[$iterm getMTerm] getName] [dict get $leaves $port]]
    if {$best eq ""} {
        foreach net [dict get $leaves $port] {
            set driver [[[leaf_driver $net] getInst] getBBox]
            set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "no ungated leaf net of $port for [$inst getName]" }
    $iterm connect $best
    set driver [[leaf_driver $best] getInst]
    set origin [$driver getBBox]
    set distance [expr {abs([$origin xMin] - [$box xMin]) + abs([$origin yMin] - [$box yMin])}]
    if {$distance > $clock_cluster_diameter * [$block getDbUnitsPerMicron]} {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        insert_buffer -load_pins [list $pin] -buffer_cell $sram_clock_buffer \
            -location [list [ord::dbu_to_microns [$origin xMin]] [ord::dbu_to_microns [$origin yMin]]] \
            -buffer_name sram_clock_$sram_clock_buffers
        [$iterm getNet] setSigType CLOCK
        incr sram_clock_buffers
    }
}
puts "SRAM clock pins: [expr {[llength $sram_clock_pins] / 2}] joined to leaf nets, $sram_clock_buffers through buffers of their own"


# PORT BUFFERS
# The tree builder hangs its roots and balancing chains straight on the
# port net, which then spans the die: in the first routed layout the clk
# port drove 0.34 pF with a 1.45 ns slew through the SDC's buf_4 driver.
# One root buffer beside each clock pin takes the whole port net, so the
# port sees a single input.
set core [$block getCoreArea]
foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {max([$box yMin], [$core yMin]) + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    set net [$bterm getNet]
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -location [list $x $y] \
        -buffer_name clock_port_$port
    # The tool appends a number to the name, so the buffer is found as the
    # port net's one load
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] != 1} { error "$port drives [llength $loads] inputs after its port buffer, not 1" }
    set buffer [[lindex $loads 0] getInst]
    if {![string match clock_port_$port* [$buffer getName]]} { error "$port drives [$buffer getName], not its port buffer" }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
    }
    puts "$port: port buffer at $x $y"
}

# The root buffers stand at the sinks' centre, about 700 um from the clock
# pin. Left to the default, the port buffer drove that wire alone (0.58 pF,
# 1.9 ns to the root at ss on the spread floorplan), so clock wires are
# buffered at the tree's own buffer distance.
set before_repeaters {}
foreach inst [$block getInsts] { dict set before_repeaters [$inst getName] 1 }
repair_clock_nets -max_wire_length $clock_buffer_distance
# The repeaters come as plain buffers of the repair's choice, down to buf_4;
# in run r18 a buf_4 drove 248 fF of the clk trunk with 1.07 ns of slew at
# ss (DR33). Each gets the root buffer's cell.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set sized 0
foreach inst [$block getInsts] {
    if {[dict exists $before_repeaters [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $clock_root_buffer} {
        if {![$inst swapMaster $root_master]} { error "clock repeater [$inst getName]: no swap to $clock_root_buffer" }
        incr sized
    }
}
puts "clock wire repeaters: $sized sized to $clock_root_buffer"
unset before_repeaters
detailed_placement
connect_supplies

# LEAF SPLIT
# The builder gives each clock gate's branch a small tree of its own and
# does not hold its leaf nets to the cluster diameter. In run r18 the clock
# pins over 150 ps at tt hung on such leaf nets, 10 to 22 sinks spread over
# up to 316 x 220 um (u_sequencer.g_stage[26], u_variance.g_block[2]), and
# one leaf of the free tree (clknet_leaf_122_clk_regs, 311 x 78 um). A leaf
# net whose sinks span more than clock_leaf_span (width plus height) is cut
# in halves across its longer side until each part spans no more or holds
# two sinks. The first part stays on the leaf buffer, and each other part
# gets a copy of it at the part's centre, driven from the leaf buffer's own
# input, so that no sink gains a level of the tree.
proc sink_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc split_sinks {iterms span} {
    lassign [sink_box $iterms] x0 y0 x1 y1
    if {($x1 - $x0) + ($y1 - $y0) <= $span || [llength $iterms] <= 2} { return [list $iterms] }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_sinks [lrange $sorted $half end] $span]]
}

set span [expr {round($clock_leaf_span * [$block getDbUnitsPerMicron])}]
set split_nets 0
set copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
            lappend sinks $iterm
        }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] < 3} continue
    set buffer [$driver getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} continue
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} continue
    set parts [split_sinks $sinks $span]
    if {[llength $parts] < 2} continue
    incr split_nets
    foreach part [lrange $parts 1 end] {
        set name clock_leaf_$copies
        set copy [copy_leaf_buffer $buffer $input $name $part]
        lassign [sink_box $part] x0 y0 x1 y1
        $copy setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "leaf split: $split_nets leaf nets cut, $copies leaf buffer copies"
connect_supplies
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the built tree, so the constraints are read
# again once it exists.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# SKEW PADDING
# The builder's balance of the gated branches against the free ones, and of
# sinks hung on upper levels, is off by up to 0.8 ns at ss. Each branch is
# delayed at its input by as many pad buffers as fit between its latest sink
# and the latest sink of its clock, top down, so a branch is padded once for
# all sinks below it.
proc latest_below {iterm} {
    global arrivals latest branches
    if {[dict exists $arrivals $iterm]} {
        dict set branches $iterm {}
        dict set latest $iterm [dict get $arrivals $iterm]
        return [dict get $arrivals $iterm]
    }
    set output ""
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output $other }
    }
    set time -1e9
    set below {}
    if {$output ne ""} {
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load_time [latest_below $load]
            if {$load_time > -1e8} {
                lappend below $load
                set time [expr {max($time, $load_time)}]
            }
        }
    }
    dict set branches $iterm $below
    dict set latest $iterm $time
    return $time
}

proc plan_pads {iterm target padded} {
    global latest branches pads clock_pad_delay
    set count [expr {max(0, int(floor(($target - [dict get $latest $iterm] - $padded) / $clock_pad_delay)))}]
    if {$count} { lappend pads $iterm $count }
    foreach load [dict get $branches $iterm] {
        plan_pads $load $target [expr {$padded + $count * $clock_pad_delay}]
    }
}

set padded 0
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    sta::worst_slack_cmd max
    set arrivals [sink_arrivals]
    set latest {}
    set branches {}
    set pads {}
    foreach port {clk reg_clk} {
        set roots {}
        set target -1e9
        foreach load [[[$block findBTerm $port] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lappend roots $load
            set target [expr {max($target, [latest_below $load])}]
        }
        foreach root $roots { plan_pads $root $target 0.0 }
    }
    set added [insert_pads $pads clock_pad_$round]
    puts "skew padding round $round: $added buffers on [expr {[llength $pads] / 2}] branches"
    incr padded $added
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# TRUNK RULE
# Nets that only feed clock buffers form the trunk. The leaf nets keep the
# default rule.
set trunk {}
if {$clock_trunk_ndr} {
    create_ndr -name clock_trunk -width {met1:met4 *2} -spacing {met1:met4 *2}
    set trunk_ndr [$block findNonDefaultRule clock_trunk]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
        }
        if {$loads && $loads == $buffers} {
            $net setNonDefaultRule $trunk_ndr
            lappend trunk [$net getName]
        }
    }
}
puts "clock trunk rule on [llength $trunk] nets"

tee -quiet -file $reports/cts.skew_before_repair.rpt {report_clock_skew -setup -scenes ss}
puts [format "before repair: setup %.3f ns at ss, hold %.3f ns at ff" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at ss and hold at ff in
# the same pass. With the calibrated wires the placement's drivers break
# the slew limit on about 600 pins, so the design is repaired first.
repair_design
repair_timing -setup -setup_margin $setup_margin_tree
repair_timing -hold -hold_margin $hold_margin
connect_supplies

detailed_placement
estimate_parasitics -placement
tee -file $reports/cts.check_placement.rpt -variable log {check_placement -verbose}
connect_supplies
check_constraints cts

# REPORTS
tee -quiet -file $reports/cts.skew.rpt {report_clock_skew -setup -scenes ss}
tee -quiet -append -file $reports/cts.skew.rpt {report_clock_skew -hold -scenes ff}
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/cts.setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/cts.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.electrical.rpt
set summary [open $reports/cts.summary.rpt w]
puts $summary [format "setup_wns_ss_ns  %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $summary [format "setup_tns_ss_ns  %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
puts $summary [format "hold_wns_ff_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
puts $summary [format "hold_wns_ss_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]]
puts $summary [format "skew_pad_buffers %d" $padded]
puts $summary [format "trunk_nets       %d" [llength $trunk]]
close $summary
puts [read [open $reports/cts.summary.rpt]]

write_db $build/cts.odb
write_def $build/cts.def
