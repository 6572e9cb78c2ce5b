# AUTOMOTIVE ECO, ROUND 1
# From the base's routed database and the parasitics of its sign-off run:
# repair, legalization of the changed cells, routing and antennas. Writes
# fde_eco_round1.odb and its figures; flow/eco_round2.tcl goes on from there.
source flow/common.tcl
source flow/settings_back.tcl
source flow/settings_eco.tcl
source flow/calibrated_rc.tcl
source flow/rounds.tcl
source flow/eco_procs.tcl

eco_session $build/final.odb

# BASE PARASITICS
# The sign-off run keeps its own extraction of the database it judged,
# OUT/parasitics/CORNER.spef, and the ECO starts from the whole run on the
# base. ECO_PARASITICS names another folder of the same kind.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "build/signoff/fde/parasitics"}]
read_spef -corner ss $parasitics/$corner_setup.spef
read_spef -corner ff $parasitics/$corner_hold.spef

set before [summary before]
puts $before

# FILL
# The base is filled wall to wall, and all fill comes out before anything
# moves, so that legalization finds room beside each new or resized cell.
# In r23c's ECO, fill taken out only within 10 um of those cells left
# _32135_ no room: it moved 383 um from its loads and drove 2.89 ns at ss.
# In its first try the same left no room beside a gate for its antenna
# diodes (DPL-0036). The fill goes back after routing.
set count [llength [$block getInsts]]
remove_fillers
set fill_removed [expr {$count - [llength [$block getInsts]]}]

# CELL AND NET SNAPSHOT
lassign [snapshot] cells_before nets_before

# REPAIR
# See start_incremental_repair in flow/rounds.tcl. The hold buffers come
# after the slew repair and can drive long nets to SRAM inputs, so what is
# over the margin after hold repair is mended as in the closing rounds, with
# the delay cells kept out again.
set log {}
set extracted [extracted_setup $eco_setup_window]
start_incremental_repair
lassign [compensate_estimate $extracted [list ss $parasitics/$corner_setup.spef ff $parasitics/$corner_hold.spef]] \
    compensated largest_gain
note [format "setup: %d endpoints within %.1f ns of the extraction, %d clock pins compensated, largest gain %.3f ns" \
    [dict size $extracted] $eco_setup_window [llength $compensated] $largest_gain]
foreach master $eco_repair_dont_use { set_dont_use [get_lib_cells */$master] }
repair_design -slew_margin $eco_slew_margin
repair_setup $eco_setup_margin $compensated
foreach master $eco_hold_cells { unset_dont_use [get_lib_cells */$master] }
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach master $eco_hold_cells { set_dont_use [get_lib_cells */$master] }
# mend_electrical reads the limit itself, so the limit is lowered by the
# margin while it works and set back after
set_max_transition [expr {$eco_max_transition * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
lassign [mend_electrical eco $eco_pin_buffer $eco_net_buffer] upsized buffered
set_max_transition $eco_max_transition [current_design]
set repaired [summary repaired]
puts $repaired

# DETAILED PLACEMENT
# Only new and resized cells move
legalize_changed $cells_before
connect_supplies

# NETS TO REROUTE
# Wires come off the nets whose set of pins changed and the nets of every
# cell that moved, whose old wires end where the pins no longer are. The
# nets of a cell resized in place keep theirs, and the router mends them at
# the new pins, because taking those off too made the router's first pass
# as slow as a first route in the base's repair round.
lassign [snapshot] cells_after nets_after
lassign [cell_changes $cells_before $cells_after] added resized moved
lassign [take_off_wires $nets_before $nets_after $moved] rewired_pins rewired_moved
set rewired [expr {$rewired_pins + $rewired_moved}]
set moved [dict size $moved]
puts "eco: $added cells added, $resized resized, $moved moved; $rewired nets lose their wires, $rewired_moved of them only for a moved cell"
global_route -end_incremental -congestion_report_file $reports/fde_eco.congestion.rpt

# FULL REROUTE
# With eco_reroute_all, every signal net with a guide loses its wires after
# the incremental global route, and the router takes the whole block from
# the guides, as the base's route stage did. Clock nets keep theirs, since
# the tree is frozen. See settings_eco.tcl for the cause.
set rerouted_all 0
if {$eco_reroute_all} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {![llength [$net getGuides]] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted_all
    }
    note "router: $rerouted_all signal nets lose their wires and are routed again from their guides"
}

lassign [route_round] rounds antenna_error antenna_nets violations

# ROUND 1 DATABASE
# The second round, flow/eco_round2.tcl, is a stage of its own and starts
# from this database and the figures below, so that a change to it does
# not route the first round again.
write_db $eco/fde_eco_round1.odb.tmp
set minutes1 [expr {([clock seconds] - $started) / 60}]
set figures [open $eco/fde_eco_round1.tcl w]
puts $figures "# Figures of the ECO's first round, written by flow/eco.tcl"
foreach name {before repaired fill_removed upsized buffered added resized moved rewired rewired_moved rerouted_all rounds antenna_error antenna_nets violations log minutes1} {
    puts $figures [list set $name [set $name]]
}
close $figures
file rename -force $eco/fde_eco_round1.odb.tmp $eco/fde_eco_round1.odb
