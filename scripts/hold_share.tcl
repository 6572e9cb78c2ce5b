source flow/settings.tcl
source flow/settings_back.tcl

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set limit [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : $hold_share_limit}]
set database $build/$stage.odb
file mkdir $build/reports

if {![file exists $database]} {
    puts "FAIL no database at $database"
    puts "hold share check: failed"
    exit 1
}
read_db $database

# AREAS
# repair_timing names every buffer it inserts for hold holdN. Macros, taps,
# fill and decap are not standard-cell area here.
set cell_area 0.0
set hold_area 0.0
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_cell} continue
    if {[string match sky130_fd_sc_hd__fill_* $name] || [string match sky130_fd_sc_hd__decap_* $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_cells $name
    }
}
if {$cell_area == 0.0} {
    puts "FAIL $database holds no standard cells"
    puts "hold share check: failed"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

set report [open $build/reports/$stage.hold_share.rpt w]
puts $report "stage $stage, limit $limit %"
puts $report [format "standard_cell_area_um2  %.0f" $cell_area]
puts $report [format "hold_cell_area_um2      %.0f" $hold_area]
puts $report [format "hold_cells              %d" [tcl::mathop::+ 0 {*}[dict values $hold_cells]]]
puts $report [format "hold_share_pct          %.2f" $share]
dict for {name count} [lsort -stride 2 $hold_cells] { puts $report [format "  %-28s %d" $name $count] }
close $report
puts [read [open $build/reports/$stage.hold_share.rpt]]

if {$share >= $limit} {
    puts [format "FAIL hold repair cells take %.2f %% of the standard-cell area, the limit is %.2f %%" $share $limit]
    puts "hold share check: failed"
    exit 1
}
puts "hold share check: passed"
