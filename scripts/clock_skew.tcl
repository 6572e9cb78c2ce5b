source flow/common.tcl
source flow/settings_back.tcl
source flow/calibrated_rc.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
# The ECO's folder has no SRAM view of its own: FLOW_LIB names the base's
set sram_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "$build/lib"}]/[file tail $sram_lib]
file mkdir $reports

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : $clock_skew_limit}]

proc fail {message} {
    puts "FAIL $message"
    puts "clock skew check: failed"
    exit 1
}

# DATABASE AND PARASITICS
# Extracted parasitics are used where the stage wrote them, and placement
# estimates otherwise.
if {![file exists $build/$stage.odb]} { fail "no database at $build/$stage.odb" }
if {![file exists $sram_lib]} { fail "no SRAM Liberty at $sram_lib" }
read_views
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func 0
set_calibrated_rc
set parasitics "placement estimate"
if {[file exists $build/$stage.ss.spef] && [file exists $build/$stage.ff.spef]} {
    foreach corner {ss ff} { read_spef -corner $corner $build/$stage.$corner.spef }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Every flop and SRAM clock pin takes the late arrival of its rising edge.
# Clock gates are not sinks here.
sta::worst_slack_cmd max
set arrivals {}
set ideal 0
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ (\S+) \^max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock kind]} continue
        if {$kind eq "ideal"} { incr ideal; continue }
        set key [list $clock $corner [get_full_name $pin]]
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
            dict set arrivals $key $time
        }
    }
    $paths finish
}
if {$ideal} { fail "$ideal clock arrivals are ideal, the clocks are not propagated" }

# SKEW
set report [open $reports/$stage.clock_skew.rpt w]
puts $report "stage $stage, $parasitics parasitics, limit $limit ns"
puts $report [format "%-8s %-6s %6s %9s %9s %8s  %s" clock corner sinks min_ns max_ns skew_ns "latest sink"]
set failures {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach corner {ss ff} {
        set times {}
        dict for {key time} $arrivals {
            if {[lindex $key 0] eq $clock && [lindex $key 1] eq $corner} { lappend times [list [lindex $key 2] $time] }
        }
        if {![llength $times]} {
            lappend failures "$clock reaches no flop or SRAM clock pin at $corner"
            continue
        }
        set times [lsort -real -index 1 $times]
        set earliest [lindex $times 0 1]
        set latest [lindex $times end 1]
        set skew [expr {$latest - $earliest}]
        puts $report [format "%-8s %-6s %6d %9.3f %9.3f %8.3f  %s" $clock $corner [llength $times] \
            $earliest $latest $skew [lindex $times end 0]]
        if {$skew > $limit} {
            lappend failures [format "%s at %s: skew %.3f ns over %.3f ns" $clock $corner $skew $limit]
        }
    }
}
close $report
puts [read [open $reports/$stage.clock_skew.rpt]]

foreach message $failures { puts "FAIL $message" }
if {[llength $failures]} {
    puts "clock skew check: failed"
    exit 1
}
puts "clock skew check: passed"
