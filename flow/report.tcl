source flow/common.tcl

set stage $::env(STAGE)
read_views
read_db $build/$stage.odb
read_constraints $sdc_func 0
set_parasitic_layers
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 taps 0 macros 0 buffers 0]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {$name eq $tap_cell} {
        dict incr counts taps
        dict set area taps [expr {[dict get $area taps] + $size}]
    } else {
        dict incr counts cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match sky130_fd_sc_hd__df* $name]} { dict incr counts flops }
        if {[string match sky130_fd_sc_hd__sdf* $name]} { dict incr counts flops; dict incr counts scan_flops }
        if {[string match sky130_fd_sc_hd__sdlclkp* $name]} { dict incr counts clock_gates }
        if {[string match sky130_fd_sc_hd__*buf_* $name]} { dict incr counts buffers }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]

# TIMING
# Functional mode as signed off, test controls held low
set worst_setup [sta::worst_slack_cmd max]
set total_setup [sta::total_negative_slack_cmd max]
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $reports/$stage.paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/$stage.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt

set summary [open $reports/$stage.summary.rpt w]
puts $summary "stage                 $stage"
dict for {key value} $counts { puts $summary [format "%-21s %d" $key $value] }
puts $summary [format "cell_area_um2         %.0f" [dict get $area cells]]
puts $summary [format "tap_area_um2          %.0f" [dict get $area taps]]
puts $summary [format "macro_area_um2        %.0f" [dict get $area macros]]
puts $summary [format "core_area_um2         %.0f" $core_area]
puts $summary [format "utilization_pct       %.1f" [expr {100.0 * $used / $core_area}]]
puts $summary [format "setup_wns_ns          %.3f" [sta::time_sta_ui $worst_setup]]
puts $summary [format "setup_tns_ns          %.3f" [sta::time_sta_ui $total_setup]]
close $summary
puts [read [open $reports/$stage.summary.rpt]]
