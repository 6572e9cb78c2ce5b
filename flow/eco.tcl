source flow/common.tcl
source flow/settings_back.tcl
source flow/settings_eco.tcl
source flow/calibrated_rc.tcl

# BUILD FOLDERS
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set eco $build/eco
set reports $eco/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports
set_thread_count $eco_threads
set started [clock seconds]

# BASE DATABASE
# The routed base after fill. The ECO SDC adds the automotive hold
# uncertainty and transition limit to the base constraints.
read_views
read_db $build/final.odb
dont_use_cells
foreach master $eco_dont_use { set_dont_use [get_lib_cells */$master] }
set ::clock_tree_built 1
read_constraints $sdc_eco_func
set_placement_padding -global -left $eco_place_pad -right $eco_place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set layers [lindex $signal_layers 0]-[lindex $signal_layers end]
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# BASE PARASITICS
# The sign-off run keeps its own extraction of the database it judged,
# OUT/parasitics/CORNER.spef, and the ECO starts from the whole run on the
# base. ECO_PARASITICS names another folder of the same kind.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "build/signoff/fde/parasitics"}]
read_spef -corner ss $parasitics/$corner_setup.spef
read_spef -corner ff $parasitics/$corner_hold.spef

proc summary {tag} {
    sta::find_timing
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    return [format "%-7s setup %.3f ns (TNS %.1f) at ss, hold %.3f ns at ff and %.3f ns at ss, %d slew and %d capacitance violations" \
        $tag \
        [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $ff min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $ss min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before [summary before]
puts $before

# CELL AND NET SNAPSHOT
# Fill and decap cells are left out, they have no signal pins
proc snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# REPAIR
# Existing nets keep the extracted parasitics, and nets that the repair
# makes or splits are estimated with the calibrated wire values. Reading
# SPEF leaves the resizer without a parasitics source, and it then times
# those nets on bare pins (EST-0027), so the placement source is set by
# hand. estimate_parasitics would replace the extraction on every net.
set_calibrated_rc
global_route -start_incremental
est::set_parasitics_src placement
foreach master $eco_repair_dont_use { set_dont_use [get_lib_cells */$master] }
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach master $eco_hold_cells { unset_dont_use [get_lib_cells */$master] }
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set repaired [summary repaired]
puts $repaired

# FILL AROUND THE CHANGES
# The base is filled wall to wall, so the fill within reach of each new or
# resized cell is taken out to make room for legalization. Antenna repair
# needs the same room beside the gates it protects.
proc take_out_fill {insts} {
    global row_height eco_fill_reach_x eco_fill_reach_rows
    set row_height_dbu [ord::microns_to_dbu $row_height]
    set bin_dbu [ord::microns_to_dbu 20.0]
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height_dbu}]
        for {set bin [expr {[$box xMin] / $bin_dbu}]} {$bin <= [$box xMax] / $bin_dbu} {incr bin} {
            dict lappend fill [list $row $bin] $inst
        }
    }
    set reach_x [ord::microns_to_dbu $eco_fill_reach_x]
    set reach_y [expr {$eco_fill_reach_rows * $row_height_dbu}]
    set removed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [expr {[$box yMin] - $reach_y}]
        set y1 [expr {[$box yMax] + $reach_y}]
        for {set row [expr {$y0 / $row_height_dbu}]} {$row <= $y1 / $row_height_dbu} {incr row} {
            for {set bin [expr {$x0 / $bin_dbu}]} {$bin <= $x1 / $bin_dbu} {incr bin} {
                if {![dict exists $fill [list $row $bin]]} continue
                foreach spacer [dict get $fill [list $row $bin]] {
                    set other [$spacer getBBox]
                    if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} continue
                    dict set removed [$spacer getName] $spacer
                }
            }
        }
    }
    foreach spacer [dict values $removed] { odb::dbInst_destroy $spacer }
    return [dict size $removed]
}

set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
    }
}
set fill_removed [take_out_fill [dict values $changed]]
puts "eco: [dict size $changed] cells new or resized, $fill_removed fill cells taken out around them"

# DETAILED PLACEMENT
# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
unset locked
connect_supplies

# NETS TO REROUTE
# Wires come off the nets whose set of pins changed and the nets of every
# cell that moved, whose old wires end where the pins no longer are. The
# nets of a cell resized in place keep theirs, and the router mends them at
# the new pins, because taking those off too made the router's first pass
# as slow as a first route in the base's repair round.
lassign [snapshot] cells_after nets_after
set added 0
set resized 0
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} { incr resized }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} { dict set moved $name 1 }
}
set rewired 0
set rewired_moved 0
dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    set follows 0
    foreach pin $pins {
        if {[dict exists $moved [file dirname $pin]]} { set follows 1 }
    }
    if {!$changed && !$follows} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rewired
    if {!$changed} { incr rewired_moved }
}
set moved [dict size $moved]
puts "eco: $added cells added, $resized resized, $moved moved; $rewired nets lose their wires, $rewired_moved of them only for a moved cell"
global_route -end_incremental -congestion_report_file $reports/fde_eco.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/fde_eco.drc.rpt -verbose 1

# ANTENNAS
# All fill comes out before the first antenna repair and goes back with
# the rest below. Taking it out only beside the reported gates left too
# little room on r23c's base: one gate took eleven diodes on one spot and
# their legalization failed (DPL-0036). As in the base's repair round, a
# stop of the antenna repair ends the loop and stands in the summary.
set rounds 0
set antenna_error ""
while {[check_antennas -report_file $reports/fde_eco.antennas.rpt] && $rounds < $antenna_route_rounds} {
    if {!$rounds} {
        set count [llength [$block getInsts]]
        remove_fillers
        incr fill_removed [expr {$count - [llength [$block getInsts]]}]
    }
    if {[catch {repair_antennas $antenna_diode -iterations $eco_antenna_iterations -ratio_margin $antenna_ratio_margin} message]} {
        set antenna_error $message
        break
    }
    connect_supplies
    detailed_route -output_drc $reports/fde_eco.drc.rpt -verbose 1
    incr rounds
}
set antenna_nets [check_antennas -report_file $reports/fde_eco.antennas.rpt]
set violations [detailed_route_num_drvs]

# FILL
filler_placement -prefix ECO_FILLER_ $eco_fill_cells
connect_supplies
tee -file $reports/fde_eco.check_placement.rpt -variable log {check_placement -verbose}

# OUTPUTS
# Written before extraction, which drops the router's patches
write_db $eco/fde_eco.odb
write_def $eco/fde_eco.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $eco/fde_eco.v

# EXTRACTION
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 rules
foreach corner {ss ff} {
    extract_parasitics -ext_model_file $rules_folder/$extraction_rules($corner)
    write_spef $eco/fde_eco.$corner.spef
}
foreach corner {ss ff} { read_spef -corner $corner $eco/fde_eco.$corner.spef }

# REPORTS
set after [summary after]
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/fde_eco.setup_paths.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/fde_eco.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/fde_eco.electrical.rpt

set report [open $reports/fde_eco.summary.rpt w]
puts $report $before
puts $report $repaired
puts $report $after
puts $report "cells added      $added"
puts $report "cells resized    $resized"
puts $report "cells moved      $moved"
puts $report "fill taken out   $fill_removed"
puts $report "nets rewired     $rewired ($rewired_moved for moved cells only)"
puts $report "antenna rounds   $rounds"
puts $report "antenna nets     $antenna_nets"
if {$antenna_error ne ""} { puts $report "antenna repair stopped: $antenna_error" }
puts $report "router violations $violations"
puts $report "threads          $eco_threads"
puts $report "minutes          [expr {([clock seconds] - $started) / 60}]"
close $report
puts [read [open $reports/fde_eco.summary.rpt]]
