source flow/common.tcl
source flow/settings_back.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports

read_views
read_db $build/eco.odb
dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_func

# FILL
filler_placement $fill_cells
connect_supplies
tee -file $reports/final.check_placement.rpt -variable log {check_placement -verbose}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set removed [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $removed $build/final.v

# EXTRACTION
# OpenRCX reads the kit's calibre-derived rule files, max at ss and min at ff
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 rules
foreach corner {ss ff} {
    extract_parasitics -ext_model_file $rules_folder/$extraction_rules($corner)
    write_spef $build/final.$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.$corner.spef
}

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/final.setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/final.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
tee -quiet -file $reports/final.antennas.rpt {check_antennas}

set cell_area 0.0
set cells 0
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] in $fill_cells} continue
    set used [expr {$used + $area}]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set core [[ord::get_db_block] getCoreArea]
set summary [open $reports/final.summary.rpt w]
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell_area_um2    %.0f" $cell_area]
puts $summary [format "utilization_pct  %.1f" [expr {100.0 * $used / ([$core dx] * double([$core dy]) / 1e6)}]]
puts $summary [format "setup_wns_ss_ns  %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $summary [format "setup_tns_ss_ns  %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
puts $summary [format "hold_wns_ff_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
puts $summary [format "hold_wns_ss_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]]
close $summary
puts [read [open $reports/final.summary.rpt]]
