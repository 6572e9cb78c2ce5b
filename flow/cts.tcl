source flow/common.tcl
source flow/settings_back.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports

read_views
read_db $build/place.odb
dont_use_cells
read_constraints $sdc_func
set_parasitic_layers

set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREE
# The tree is built without the tool's own rule, and the trunk gets one
# below, so that the rule can be dropped alone if repair trips on it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
repair_clock_nets
detailed_placement
connect_supplies

# TRUNK RULE
# Nets that only feed clock buffers form the trunk. The leaf nets keep the
# default rule.
set trunk {}
if {$clock_trunk_ndr} {
    create_ndr -name clock_trunk -width {met1:met4 *2} -spacing {met1:met4 *2}
    set trunk_ndr [[ord::get_db_block] findNonDefaultRule clock_trunk]
    foreach net [[ord::get_db_block] getNets] {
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

# PROPAGATED CLOCKS
# The port budgets count from the built tree, so the constraints are read
# again once it exists.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

tee -quiet -file $reports/cts.skew_before_repair.rpt {report_clock_skew -setup -scenes ss}
puts [format "before repair: setup %.3f ns at ss, hold %.3f ns at ff" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at ss and hold at ff in
# the same pass.
repair_timing -setup -setup_margin $setup_margin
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
puts $summary [format "trunk_nets       %d" [llength $trunk]]
close $summary
puts [read [open $reports/cts.summary.rpt]]

write_db $build/cts.odb
write_def $build/cts.def
