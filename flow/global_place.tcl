source flow/common.tcl

read_views
read_db $build/pdn.odb
dont_use_cells
read_constraints $sdc_func
source flow/settings_back.tcl
source flow/calibrated_rc.tcl
set_calibrated_rc

# conb_1 beside some cells breaks npc.2, so every legalization keeps it a
# site apart from its neighbours
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM DATA OUTPUTS
# An SRAM data output may drive 27.6 fF in the macro's view, about 150 um
# of wire, so whatever it drives is held beside its pin while the rest is
# placed. A band bank's output drives one capture flop, which is held. A
# classifier output drives logic, so it gets a buffer that is held instead.
# The held cells are staggered over rows just outside the halo and are
# legalized with the rest after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_units [expr {round($row_height * $dbu)}]
set halo_units [expr {round($macro_halo * $dbu)}]
set held {}
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x y iterm
        set net [$iterm getNet]
        set sinks {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { lappend sinks $other }
        }
        if {![llength $sinks]} continue
        set target [[lindex $sinks 0] getInst]
        if {[llength $sinks] != 1 || ![regexp {__s?dfx} [[$target getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell $sram_output_buffer \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name sram_output_$buffered
            # The tool appends a number to the name, so the buffer is found
            # as the one load of the SRAM pin's new net
            set target ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} { set target [$other getInst] }
            }
            if {$target eq "" || ![string match sram_output_* [$target getName]]} {
                error "[$inst getName]/[[$iterm getMTerm] getName]: buffer not found after insertion"
            }
            incr buffered
        }
        set width [[$target getMaster] getWidth]
        set step [expr {($index % $sram_output_stagger) * $row_units}]
        if {$y - [$macro yMin] < [$macro yMax] - $y} {
            set row_y [expr {[$macro yMin] - $halo_units - $row_units - $step}]
        } else {
            set row_y [expr {[$macro yMax] + $halo_units + $step}]
        }
        $target setLocation [expr {$x - $width / 2}] $row_y
        $target setPlacementStatus FIRM
        lappend held $target
        incr index
    }
}
connect_supplies
puts "SRAM outputs: [llength $held] cells held beside their pins, $buffered of them new buffers"

# GLOBAL PLACEMENT
# Timing-driven placement is kept only if it converges. Otherwise the stage
# falls back to wirelength-driven placement and says so. It is off for now
# (timing_driven in flow/settings.tcl): with the logic spread over the whole
# core, its first repair pass had not finished after 17 minutes at the stock
# 64% overflow, nor after 10 minutes at 35%, and the placement stage repairs
# the legalized design anyway. Stack samples showed both passes in
# repair_design, rebuilding Steiner trees net after net.
set options [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$timing_driven && [catch {global_placement -timing_driven -timing_driven_net_reweight_overflow {35 20} {*}$options} message]} {
    puts "timing-driven global placement failed ($message), placing for wirelength"
    global_placement {*}$options
} elseif {!$timing_driven} {
    global_placement {*}$options
}

foreach inst $held { $inst setPlacementStatus PLACED }

check_constraints global_place
write_db $build/global_place.odb
