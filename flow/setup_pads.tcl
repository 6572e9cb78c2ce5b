source flow/common.tcl
source flow/settings_back.tcl
source flow/settings_close.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl
source flow/route_round.tcl

# SETUP PADS (DR44)
# The last stage on the routed layout, on the third closing round's
# database and the extraction of its routing. Each register still short of
# setup_pad_target at ss gets one skew pad (a clkbuf_2, about
# close_pad_delay at ss) before its clock pin, which moves its capture
# edge later. Cells, nets and wires elsewhere stay as they are. A register
# is padded only if, with the pad's delay taken at close_pad_delay at ss
# and half of that at ff:
#   - each path into it keeps setup_pad_hold_margin of hold at ff and ss,
#   - each path from it keeps setup_pad_margin of setup at ss,
#   - its clock arrival stays close_skew_guard under the latest sink's.
# Otherwise it is listed and left. The closing rounds repair setup by
# resizing and buffering on estimates, and their reroutes and antenna
# rounds can take back what they gained. A pad adds one short net beside
# the register and changes one leaf net by one pin.

set setup_pad_target 0.02            ;# ns at ss, as the closing rounds' target
set setup_pad_margin 0.05            ;# ns of setup at ss left on paths from a padded register
set setup_pad_hold_margin 0.03       ;# ns of hold at ff and ss, as close_hold_margin
# A pad's delay at ff is taken as half of close_pad_delay, its delay at ss;
# the stage's summary then gives the hold slack on the extraction
set setup_pad_delay_ff [expr {$close_pad_delay / 2.0}]

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports $build/logs
set started [clock seconds]
set tag setup_pads
set log {}

read_views
read_db $build/close3.odb
dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_func
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

extract $build/close3.odb ${tag}_in
set before [summary before]
puts $before
lassign [snapshot] cells_before nets_before

# ENDPOINTS
sta::find_timing
set registers {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $setup_pad_target] {
    set pin [get_property $path endpoint]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || ![regexp {^sky130_fd_sc_hd__s?df} [get_property $inst ref_name]]} {
        note [format "left: %s (%.3f ns), not a register's pin" [get_full_name $pin] [get_property $path slack]]
        continue
    }
    set name [get_full_name $inst]
    if {![dict exists $registers $name]} { dict set registers $name [list [get_property $path slack] $inst] }
}

# The worst slack of the given kind over paths, or 1e9 if there is none
proc worst {paths} {
    set slack 1e9
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return $slack
}

set arrivals [sink_arrivals]
set latest -1e9
dict for {pin arrival} $arrivals { set latest [expr {max($latest, $arrival)}] }
set pads {}
dict for {name entry} $registers {
    lassign $entry slack inst
    set clock [[sta::sta_to_db_inst $inst] findITerm CLK]
    set hold_ss 1e9
    set hold_ff 1e9
    set clock_pin ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock_pin $pin
            continue
        }
        set hold_ss [expr {min($hold_ss, [worst [find_timing_paths -to $pin -path_delay min -scenes ss]])}]
        set hold_ff [expr {min($hold_ff, [worst [find_timing_paths -to $pin -path_delay min -scenes ff]])}]
    }
    if {$clock eq "NULL" || $clock_pin eq ""} { error "register $name has no CLK pin" }
    set onward [worst [find_timing_paths -from $clock_pin -path_delay max -scenes ss -group_path_count 10]]
    set arrival [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : 1e9}]
    set reason ""
    if {$hold_ss < $close_pad_delay + $setup_pad_hold_margin} {
        set reason [format "hold %.3f ns at ss" $hold_ss]
    } elseif {$hold_ff < $setup_pad_delay_ff + $setup_pad_hold_margin} {
        set reason [format "hold %.3f ns at ff" $hold_ff]
    } elseif {$onward < $close_pad_delay + $setup_pad_margin} {
        set reason [format "onward setup %.3f ns" $onward]
    } elseif {$arrival + $close_pad_delay > $latest - $close_skew_guard} {
        set reason [format "clock arrival %.3f ns, latest %.3f ns" $arrival $latest]
    }
    if {$reason ne ""} {
        note [format "left: %s (%.3f ns), %s" $name $slack $reason]
        continue
    }
    note [format "pad: %s (%.3f ns; hold %.3f ns at ss and %.3f ns at ff, onward setup %.3f ns, clock %.3f ns)" \
        $name $slack $hold_ss $hold_ff $onward $arrival]
    lappend pads $clock 1
}

start_incremental_repair
set padded [insert_pads $pads setup_pad]
connect_supplies
sta::find_timing
set after_pads [summary pads]
puts $after_pads

# LEGALIZATION AND NETS TO REROUTE, as in the closing rounds
lassign [reroute_changes $tag $cells_before $nets_before] added resized moved rewired

# DETAILED ROUTE AND ANTENNAS
lassign [route_round $tag] rounds antenna_nets violations antenna_error

# RESULT
set after [write_round $tag]
set report [open $reports/$tag.summary.rpt w]
foreach line [list $before $after_pads $after] { puts $report $line }
puts $report "registers short  [dict size $registers]"
puts $report "pads             $padded"
puts $report "cells added      $added"
puts $report "cells moved      $moved"
puts $report "nets rewired     $rewired"
close_summary $report $tag $rounds $antenna_nets $violations $antenna_error
