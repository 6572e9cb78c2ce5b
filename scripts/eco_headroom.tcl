source flow/common.tcl
source flow/settings_back.tcl
source flow/calibrated_rc.tcl

# BUILD FOLDER
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sram_lib $build/lib/[file tail $sram_lib]
file mkdir $reports

# The automotive revision's targets
set eco_max_transition [expr {[info exists ::env(ECO_MAX_TRANSITION)] ? $::env(ECO_MAX_TRANSITION) : 1.0}]
set eco_hold_uncertainty 0.06        ;# ns, against 0.04 in the base
set eco_change_share 4.0             ;# percent of the standard-cell instances

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set share_limit [expr {[info exists ::env(ECO_HEADROOM_SHARE)] ? $::env(ECO_HEADROOM_SHARE) : $eco_change_share}]

proc fail {message} {
    puts "FAIL $message"
    puts "ECO headroom check: failed"
    exit 1
}

# DATABASE AND PARASITICS
# The check needs the extracted layout: estimates would hide what the ECO
# has to mend.
foreach path [list $build/$stage.odb $build/$stage.ss.spef $build/$stage.ff.spef $sram_lib] {
    if {![file exists $path]} { fail "no $path" }
}
read_views
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func 0
foreach corner {ss ff} { read_spef -corner $corner $build/$stage.$corner.spef }

# INSTANCES
# Standard cells without taps, fill, decap and antenna diodes
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_cell || $name eq $antenna_diode} continue
    if {[string match sky130_fd_sc_hd__fill_* $name] || [string match sky130_fd_sc_hd__decap_* $name]} continue
    incr instances
}
if {!$instances} { fail "$build/$stage.odb holds no standard cells" }

# TRANSITIONS OVER THE ECO LIMIT
# The typical corner is not loaded: its transitions lie below those at ss.
set_max_transition $eco_max_transition [current_design]
set slow_pins {}
foreach corner {ss ff} {
    tee -quiet -variable text "report_check_types -max_slew -violators -scenes $corner"
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            # A port over the limit is listed by its own name
            set object [get_pins -quiet $pin]
            if {[llength $object]} {
                # A pin that STA finds no net for counts as a net of its own
                set net [get_nets -quiet -of_objects $object]
                dict set slow_pins $pin [expr {[llength $net] && $net ne "NULL" ? [get_full_name $net] : $pin}]
            } else {
                dict set slow_pins $pin [[[ord::get_db_block] findBTerm $pin] getNet] getName]
            }
        }
    }
}

# HOLD SLACK UNDER THE ECO MARGIN
# Endpoints at ff with less than the ECO's added uncertainty of hold slack
set hold_margin_eco [expr {$eco_hold_uncertainty - 0.04}]
tee -quiet -variable text "report_checks -path_delay min -scenes ff -slack_max $hold_margin_eco \
    -group_path_count 100000 -endpoint_path_count 1 -format end"
set tight {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} {
        dict set tight $pin $slack
    }
}

# REPORT
set budget [expr {int(floor($instances * $share_limit / 100.0))}]
set slow_nets [lsort -unique [dict values $slow_pins]]
set needed [expr {[llength $slow_nets] + [dict size $tight]}]
set report [open $reports/$stage.eco_headroom.rpt w]
puts $report "stage $stage, extracted parasitics, ss and ff"
puts $report [format "standard_cell_instances      %d" $instances]
puts $report [format "pins_over_%.1f_ns             %d" $eco_max_transition [dict size $slow_pins]]
puts $report [format "nets_over_%.1f_ns             %d" $eco_max_transition [llength $slow_nets]]
puts $report [format "hold_endpoints_under_%d_ps    %d" [expr {round($hold_margin_eco * 1000)}] [dict size $tight]]
puts $report [format "eco_budget_%.0f_pct            %d" $share_limit $budget]
set shown 0
foreach pin [dict keys $slow_pins] {
    if {[incr shown] > 10} break
    puts $report "  slow   $pin"
}
set shown 0
foreach {pin slack} [lsort -stride 2 -index 1 -real $tight] {
    if {[incr shown] > 10} break
    puts $report [format "  hold   %-60s %.3f" $pin $slack]
}
close $report
puts [read [open $reports/$stage.eco_headroom.rpt]]

# One changed instance is counted for each net with a slow pin, its driver
# resized or a buffer added, and one for each tight endpoint
if {$needed > $budget} {
    fail "the ECO faces $needed pins and endpoints, over its budget of $budget instances ($share_limit % of $instances)"
}
puts "ECO headroom check: passed"
