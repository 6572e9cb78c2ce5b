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

# GLOBAL PLACEMENT
# Timing-driven placement is kept only if it converges. Otherwise the stage
# falls back to wirelength-driven placement and says so.
set options [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$timing_driven && [catch {global_placement -timing_driven {*}$options} message]} {
    puts "timing-driven global placement failed ($message), placing for wirelength"
    global_placement {*}$options
} elseif {!$timing_driven} {
    global_placement {*}$options
}

check_constraints global_place
write_db $build/global_place.odb
