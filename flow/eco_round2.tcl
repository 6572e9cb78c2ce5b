# AUTOMOTIVE ECO, ROUND 2
# From the first round's database (flow/eco.tcl) and its own extraction:
# pins still over the limit, setup and hold again, routing and antennas,
# fill, outputs, extraction and the summary of both rounds.
source flow/common.tcl
source flow/settings_back.tcl
source flow/settings_eco.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl
source flow/eco_procs.tcl

eco_session $eco/fde_eco_round1.odb
source $eco/fde_eco_round1.tcl

# SECOND ROUND
# On the first round's own extraction, each pin still over the limit less
# eco_round2_margin is mended as in the closing rounds, setup is repaired
# to eco_round2_setup_margin, and hold is repaired again on the extracted
# wires, since stronger drivers speed paths up. The first round of r23c's
# ECO with this script ended with 4 pins at 1.02 and 1.03 ns at ss on two
# nets, each a flop driving one upsized gain buffer far away, which no
# step before routing had seen.
file mkdir $build/logs
extract $eco/fde_eco_round1.odb eco_round1
set round1 [summary round1]
puts $round1
lassign [snapshot] cells_round1 nets_round1
# The pins are mended first, on the extraction alone. In the ECO of
# de30531 on r26, mend_electrical after compensate_estimate (an estimate,
# then the extraction read in again) stopped at its first upsize with
# EST-0104 (inconsistent parasitics state); in this order the same round 2
# on that run's round-1 database ran through setup and hold repair.
start_incremental_repair
set_max_transition [expr {$eco_max_transition * (1.0 - $eco_round2_margin / 100.0)}] [current_design]
lassign [mend_electrical eco2 $eco_pin_buffer $eco_net_buffer] upsized2 buffered2
set_max_transition $eco_max_transition [current_design]
set extracted [extracted_setup $eco_setup_window]
lassign [compensate_estimate $extracted [list ss $build/eco_round1.ss.spef ff $build/eco_round1.ff.spef]] \
    compensated largest_gain
note [format "setup, round 2: %d endpoints within %.1f ns of the extraction, %d clock pins compensated, largest gain %.3f ns" \
    [dict size $extracted] $eco_setup_window [llength $compensated] $largest_gain]
repair_setup $eco_round2_setup_margin $compensated
foreach master $eco_hold_cells { unset_dont_use [get_lib_cells */$master] }
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach master $eco_hold_cells { set_dont_use [get_lib_cells */$master] }
legalize_changed $cells_round1
connect_supplies
lassign [snapshot] cells_round2 nets_round2
lassign [cell_changes $cells_round1 $cells_round2] added2 resized2 moved2
lassign [take_off_wires $nets_round1 $nets_round2 $moved2] rewired2_pins rewired2_moved
set moved2 [dict size $moved2]
puts "eco round 2: $added2 cells added, $resized2 resized, $moved2 moved; [expr {$rewired2_pins + $rewired2_moved}] nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/fde_eco.congestion2.rpt
lassign [route_round] rounds2 antenna_error2 antenna_nets violations
if {$antenna_error eq ""} { set antenna_error $antenna_error2 }

# FILL
filler_placement -prefix ECO_FILLER_ $eco_fill_cells
connect_supplies
tee -file $reports/fde_eco.check_placement.rpt -variable placement_log {check_placement -verbose}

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
puts $report "drivers upsized  [llength [lsort -unique $upsized]]"
puts $report "buffers for slew $buffered"
puts $report "nets rewired     $rewired ($rewired_moved for moved cells only)"
puts $report "nets rerouted    $rerouted_all from their guides, every signal net (eco_reroute_all $eco_reroute_all)"
puts $report "antenna rounds   $rounds"
puts $report $round1
puts $report "round 2          $added2 cells added, $resized2 resized, $moved2 moved, [expr {$rewired2_pins + $rewired2_moved}] nets rewired, [llength [lsort -unique $upsized2]] drivers upsized, $buffered2 buffers for slew, $rounds2 antenna rounds"
puts $report "antenna nets     $antenna_nets"
if {$antenna_error ne ""} { puts $report "antenna repair stopped: $antenna_error" }
puts $report "router violations $violations"
puts $report "threads          $eco_threads"
puts $report "minutes          $minutes1 in round 1, [expr {([clock seconds] - $started) / 60}] in round 2"
foreach line $log { puts $report $line }
close $report
puts [read [open $reports/fde_eco.summary.rpt]]
