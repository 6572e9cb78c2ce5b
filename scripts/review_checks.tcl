# Review findings that need a layout (doc/design_review.rst):
#   DR8   every SRAM address and mask pin that is not tied is driven by
#         the SRAM driver cell, its transition at ss is within the SDC
#         limit, and drivers beyond their placement reach are listed
#   DR11  routed setup slack at ss from the capture flops of banks U0, U3,
#         T0 and T3 (both ports) to the lanes
# Reads STAGE.odb and its STAGE.ss.spef and STAGE.ff.spef. Any finding
# outside its bound, a missing file or an empty group fails the check.
# REVIEW_REACH (um) and REVIEW_MIN_SLACK (ns) override the bounds;
# make review-checks-bad sees the check fail on a slack bound of 20 ns.
source flow/common.tcl
source flow/settings_back.tcl

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set reach [expr {[info exists ::env(REVIEW_REACH)] ? $::env(REVIEW_REACH) : $sram_driver_reach}]
set min_slack [expr {[info exists ::env(REVIEW_MIN_SLACK)] ? $::env(REVIEW_MIN_SLACK) : 0.0}]
set sram_lib $build/lib/[file tail $sram_lib]
# A run with overridden bounds reports beside the real one, not over it
set overridden [expr {[info exists ::env(REVIEW_REACH)] || [info exists ::env(REVIEW_MIN_SLACK)]}]
set report_path $build/reports/$stage.review[expr {$overridden ? "_bounds" : ""}].rpt
file mkdir $build/reports

set failures 0
proc fail {message} {
    global failures lines
    incr failures
    lappend lines "FAIL $message"
}
set lines {}

foreach file [list $build/$stage.odb $build/$stage.ss.spef $build/$stage.ff.spef $sram_lib] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        puts "review checks: failed"
        exit 1
    }
}

read_views
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func 0
foreach corner {ss ff} { read_spef -corner $corner $build/$stage.$corner.spef }
set block [ord::get_db_block]

# DR8: SRAM ADDRESS AND MASK DRIVERS
lappend lines "DR8: SRAM address and mask pins, driver within $reach um"
set pins 0
set tied 0
set far {}
set worst_distance 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} continue
        incr pins
        set net [$iterm getNet]
        set name [$inst getName]/$pin
        if {$net eq "NULL"} { fail "$name is unconnected"; continue }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { fail "$name has no cell driver"; continue }
        set cell [[$driver getInst] getMaster]
        # A tied pin is a constant and has no transition
        if {[$cell getName] eq [lindex $tie_cell 0]} { incr tied; continue }
        set a [$iterm getBBox]
        set b [[$driver getInst] getBBox]
        set distance [ord::dbu_to_microns [expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2) +
            abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}]]
        set worst_distance [expr {max($worst_distance, $distance)}]
        if {[$cell getName] ne $sram_driver} { fail "$name is driven by [$cell getName], not $sram_driver" }
        # The placement stage puts each driver within the reach; the tree and
        # routing stages' legalization may move it further, which is listed.
        # The transition below is what the reach is for, and is judged.
        if {$distance > $reach} { lappend far [format "%s %.1f um" $name $distance] }
    }
}
if {$pins == 0} { fail "no SRAM address or mask pin found" }
lappend lines [format "  %d pins, %d tied, farthest driver %.1f um, %d drivers beyond %.0f um" \
    $pins $tied $worst_distance [llength $far] $reach]
foreach entry $far { lappend lines "    beyond: $entry" }

# Transitions at the pins, at ss on the extracted parasitics
sta::find_timing
set worst_slew 0.0
set worst_slew_pin ""
set sram_pins {}
foreach pin [get_pins -quiet *u_macro/addr*] { lappend sram_pins $pin }
foreach pin [get_pins -quiet *u_macro/wmask0*] { lappend sram_pins $pin }
foreach pin $sram_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { fail "no transition for [get_full_name $pin]"; continue }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
if {![llength $sram_pins]} { fail "no SRAM address or mask pin in the timing graph" }
lappend lines [format "  worst transition %.3f ns at %s (SDC limit %.2f ns)" $worst_slew $worst_slew_pin $sram_pin_max_transition]
if {$worst_slew > $sram_pin_max_transition} {
    fail [format "transition %.3f ns at %s over %.2f ns" $worst_slew $worst_slew_pin $sram_pin_max_transition]
}

# DR11: CAPTURE TO LANE
# Bank b fills bits 18b to 18b+17 of each capture word
lappend lines "DR11: setup slack at ss from the capture flops, at least $min_slack ns"
foreach {group image bank} {U0 upright 0 U3 upright 3 T0 tilted 0 T3 tilted 3} {
    set flops {}
    foreach port {port0 port1} {
        foreach cell [get_cells -quiet u_band.${port}_${image}*] {
            if {[regexp {\[([0-9]+)\]} [get_full_name $cell] -> bit] && $bit / 18 == $bank} {
                lappend flops $cell
            }
        }
    }
    if {![llength $flops]} { fail "$group: no capture flops found"; continue }
    set paths [find_timing_paths -from $flops -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "$group: no timed path from [llength $flops] capture flops"; continue }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set end [get_full_name [$path pin]]
    lappend lines [format "  %s: %d flops, worst slack %.3f ns to %s" $group [llength $flops] $slack $end]
    if {$slack < $min_slack} { fail [format "%s: slack %.3f ns below %.3f ns" $group $slack $min_slack] }
}

set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
    puts "review checks: failed ($failures)"
    exit 1
}
puts "review checks: passed"
