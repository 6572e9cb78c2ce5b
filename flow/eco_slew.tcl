# AUTOMOTIVE ECO, LAST PINS OVER THE TRANSITION LIMIT
# From the second round's database (flow/eco_round2.tcl) and its own
# extraction. Round 2 mends the pins over the limit on the first round's
# extraction, and the cells it upsizes load their input nets, which it
# does not time again once routed. Here each pin still over the limit less
# eco_round2_margin, on round 2's extraction, gets its net's driver one
# size stronger and, at the strongest, a buffer (mend_electrical); the
# changes are legalized and routed with antenna rounds, the fill goes back,
# and the outputs and the extraction are written again. Nothing else is
# repaired, so a database with no such pin comes out unchanged but for its
# fill.
source flow/common.tcl
source flow/settings_back.tcl
source flow/settings_eco.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl
source flow/eco_procs.tcl

set log {}
set tag fde_eco_slew
eco_session $eco/fde_eco.odb
foreach corner {ss ff} { read_spef -corner $corner $eco/fde_eco.$corner.spef }
set before [summary before]
puts $before
tee -file $reports/$tag.electrical_before.rpt {report_check_types -max_slew -max_capacitance -violators}

# The ECO's plain fill comes out, so that an upsized cell has room
set count [llength [$block getInsts]]
remove_fillers
set fill_removed [expr {$count - [llength [$block getInsts]]}]
lassign [snapshot] cells_before nets_before

start_incremental_repair
set_max_transition [expr {$eco_max_transition * (1.0 - $eco_round2_margin / 100.0)}] [current_design]
lassign [mend_electrical eco3 $eco_pin_buffer $eco_net_buffer] upsized buffered
set_max_transition $eco_max_transition [current_design]
set mended [summary mended]
puts $mended

legalize_changed $cells_before
connect_supplies
lassign [snapshot] cells_after nets_after
lassign [cell_changes $cells_before $cells_after] added resized moved
lassign [take_off_wires $nets_before $nets_after $moved] rewired_pins rewired_moved
set moved [dict size $moved]
puts "$tag: $added cells added, $resized resized, $moved moved; [expr {$rewired_pins + $rewired_moved}] nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/$tag.congestion.rpt
lassign [route_round] rounds antenna_error antenna_nets violations

# FILL
filler_placement -prefix ECO_FILLER_ $eco_fill_cells
connect_supplies
tee -file $reports/$tag.check_placement.rpt -variable placement_log {check_placement -verbose}

# OUTPUTS
# Written before extraction, which drops the router's patches
write_db $eco/$tag.odb
write_def $eco/$tag.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $eco/$tag.v

# EXTRACTION
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 rules
foreach corner {ss ff} {
    extract_parasitics -ext_model_file $rules_folder/$extraction_rules($corner)
    write_spef $eco/$tag.$corner.spef
}
foreach corner {ss ff} { read_spef -corner $corner $eco/$tag.$corner.spef }

# REPORTS
set after [summary after]
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/$tag.setup_paths.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/$tag.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$tag.electrical.rpt

set report [open $reports/$tag.summary.rpt w]
foreach line [list $before $mended $after] { puts $report $line }
puts $report "fill taken out   $fill_removed"
puts $report "cells added      $added"
puts $report "cells resized    $resized"
puts $report "cells moved      $moved"
puts $report "drivers upsized  [llength [lsort -unique $upsized]]"
puts $report "buffers for slew $buffered"
puts $report "nets rewired     [expr {$rewired_pins + $rewired_moved}] ($rewired_moved for moved cells only)"
puts $report "antenna rounds   $rounds"
puts $report "antenna nets     $antenna_nets"
if {$antenna_error ne ""} { puts $report "antenna repair stopped: $antenna_error" }
puts $report "router violations $violations"
puts $report "threads          $eco_threads"
puts $report "minutes          [expr {([clock seconds] - $started) / 60}]"
foreach line $log { puts $report $line }
close $report
puts [read [open $reports/$tag.summary.rpt]]
