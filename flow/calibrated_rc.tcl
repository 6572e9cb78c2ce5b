# Placement estimates take the measured averages, and global-route
# estimates the LEF value of each layer scaled by the same ratio
proc set_calibrated_rc {} {
    global wire_rc layer_rc_scale signal_layers
    foreach corner {ss ff} {
        set resistance [dict get $wire_rc($corner) resistance]
        set capacitance [dict get $wire_rc($corner) capacitance]
        set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $capacitance
        set_wire_rc -clock -corner $corner -resistance $resistance -capacitance $capacitance
        foreach name $signal_layers {
            set layer [[ord::get_db_tech] findLayer $name]
            set width [ord::dbu_to_microns [$layer getWidth]]
            set layer_resistance [expr {[$layer getResistance] / $width * 1e-3}]
            set layer_capacitance [expr {[$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]
            set_layer_rc -corner $corner -layer $name \
                -resistance [expr {$layer_resistance * [dict get $layer_rc_scale($corner) resistance]}] \
                -capacitance [expr {$layer_capacitance * [dict get $layer_rc_scale($corner) capacitance]}]
        }
    }
}
