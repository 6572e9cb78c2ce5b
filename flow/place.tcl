source flow/common.tcl

read_views
read_db $build/global_place.odb
dont_use_cells
read_constraints $sdc_func
source flow/settings_back.tcl
source flow/calibrated_rc.tcl
set_calibrated_rc

set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# REGISTERS AT THEIR LOADS
# The integral's first-row flag is held once for each pixel column, so that
# each copy drives only the row masks of its own column. Global placement is
# not timing driven, and in run r16 it put the four copies side by side at
# x about 1,250 um, not among the columns 3.4 mm apart that they mask. Each
# register named in placed_at_loads starts at the centre of its loads, before
# repair buffers its net; legalization below moves it to the nearest site.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set wanted 0
    foreach pattern $placed_at_loads { if {[string match $pattern $name]} { set wanted 1 } }
    if {!$wanted || [$inst findITerm Q] eq "NULL"} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set sx 0
    set sy 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {!$loads} continue
    set x [expr {$sx / $loads}]
    set y [expr {$sy / $loads}]
    puts [format "%s: %d loads, moved from %.1f %.1f to %.1f %.1f um" $name $loads         [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]         [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setLocation $x $y
    incr moved
}
if {!$moved} { error "no register matches placed_at_loads ($placed_at_loads)" }

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# REPAIR
# Both corners are loaded, so slew, capacitance and fanout are repaired at
# ss and ff together with the run-time SRAM view. Gain-based buffering goes
# first: without it the repair of the spread placement rebuilt Steiner trees
# net by net and had not finished after 8 minutes; with it the repair takes
# about 80 s.
repair_design -buffer_gain $repair_buffer_gain
connect_supplies

# SETUP
repair_timing -setup -setup_margin $setup_margin
connect_supplies

# SRAM PIN DRIVERS
# The address and mask pins need a strong driver close by. Each pin that is
# not driven by an sram_driver within sram_driver_reach gets one just outside
# the halo, on the side of the SRAM that carries the pin. Tied pins are left.
set reach [expr {round($sram_driver_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
set offset [expr {round(($macro_halo + $row_height) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set driver [lindex [$net getITerms] 0]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {![$driver isOutputSignal]} continue
        set driver_cell [[[$driver getInst] getMaster] getName]
        if {$driver_cell eq [lindex $tie_cell 0]} continue
        set source [[$driver getInst] getBBox]
        set distance [expr {abs(([$source xMin] + [$source xMax]) / 2 - $x) +
                            abs(([$source yMin] + [$source yMax]) / 2 - $y)}]
        if {$driver_cell eq $sram_driver && $distance <= $reach} continue
        set sides [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
            [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
        switch [lindex [lsort -integer -stride 2 -index 0 $sides] 1] {
            west { set x [expr {[$macro xMin] - $offset}] }
            east { set x [expr {[$macro xMax] + $offset}] }
            south { set y [expr {[$macro yMin] - $offset}] }
            north { set y [expr {[$macro yMax] + $offset}] }
        }
        set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
        insert_buffer -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_cell $sram_driver -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name drive_$name -net_name ${name}_driven
        incr added
    }
}
puts "SRAM pin drivers: $added added"
connect_supplies

# LEGALIZATION
# Legalizing moves some repair buffers far from their loads, so the design
# is repaired once more and legalized again.
detailed_placement
# The SRAM pin nets and their cells are held before this repair: in run
# r21 it put a clkbuf_1 (load_slew5775, load_slew5774) between the buf_8
# drivers above and two address pins of u_band.u_upright_0 (DR27)
hold_sram_neighbours
estimate_parasitics -placement
repair_design
detailed_placement
tee -file $reports/place.check_placement.rpt -variable log {check_placement -verbose}
connect_supplies
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $reports/place.$net.rpt
}
check_constraints place

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
