source flow/common.tcl
source flow/settings_back.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports

read_views
read_db $build/setup_pads.odb
dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_func

# FILL
filler_placement $fill_cells

# NPC SPACING
# An and2_0 that abuts a decap cell breaks npc.2 (three places in run r05).
# Each decap cell beside such a cell is taken out and its gap filled again
# with plain fill cells, which carry no npc layer.
set npc_masters {sky130_fd_sc_hd__and2_0}
set plain_fill {}
set decaps {}
foreach master $fill_cells {
    if {[string match *__decap_* $master]} { lappend decaps $master } else { lappend plain_fill $master }
}
set block [ord::get_db_block]
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $decaps} continue
    set box [$inst getBBox]
    dict lappend edges [list [$box yMin] [$box xMin]] $inst
    dict lappend edges [list [$box yMin] [$box xMax]] $inst
}
set swapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $npc_masters} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        set key [list [$box yMin] $x]
        if {![dict exists $edges $key]} continue
        foreach decap [dict get $edges $key] {
            if {$decap ni $swapped} { lappend swapped $decap }
        }
    }
}
# filler_placement does not see fill that is already placed, so the gap
# is filled by hand, widest plain fill first
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set plain_widths {}
foreach master $plain_fill {
    set width [expr {[[[ord::get_db] findMaster $master] getWidth] / $site_width}]
    lappend plain_widths [list $width $master]
}
set plain_widths [lsort -integer -decreasing -index 0 $plain_widths]
set added 0
foreach decap $swapped {
    lassign [$decap getLocation] x y
    set orient [$decap getOrient]
    set sites [expr {[[$decap getMaster] getWidth] / $site_width}]
    set name [$decap getName]
    odb::dbInst_destroy $decap
    foreach pair $plain_widths {
        lassign $pair width master
        while {$sites >= $width} {
            set fill [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_npc_$added]
            $fill setOrient $orient
            $fill setLocation $x $y
            $fill setPlacementStatus PLACED
            set x [expr {$x + $width * $site_width}]
            set sites [expr {$sites - $width}]
            incr added
        }
    }
}
puts "npc spacing: [llength $swapped] decap cells beside [join $npc_masters {, }] replaced by fill"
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
