source flow/common.tcl

# NETLIST
read_views
read_verilog $build/synth.v
link_design $design
dont_use_cells
source flow/scan_swap.tcl

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc units {value} { return [expr {round($value * $::dbu)}] }

# Rows and sites count from the core's corner as the tool snapped it
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# MACRO SLOTS
# Banks 0 and 1 of each image sit west of the classifier column and banks 2
# and 3 east of it. Upright banks and the low classifier word form the north
# row, tilted banks and the high word the south row.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}
if {[llength $macros] != 2 * $macro_columns} {
    error "expected [expr {2 * $macro_columns}] $sram_master instances, found [llength $macros]"
}
array set slot {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_band[./]u_(upright|tilted)_([0-3])[./]u_macro$} $name -> image bank]} {
        set row [expr {$image eq "upright" ? "north" : "south"}]
        set column [expr {$bank < 2 ? $bank : $bank + 1}]
    } elseif {[regexp {u_classifiers[./]u_(low|high)[./]u_macro$} $name -> half]} {
        set row [expr {$half eq "low" ? "north" : "south"}]
        set column 2
    } else {
        error "$name: SRAM without a slot"
    }
    if {[info exists slot($row,$column)]} { error "$name: slot $row $column taken twice" }
    set slot($row,$column) $inst
}

# MACRO ROWS
# The columns are spread along the core: the gaps between them are logic
# channels as wide as the core allows, and the end gaps take
# macro_end_share of an inner gap.
set master [[lindex $macros 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set core_width [microns [$core dx]]
set macro_gap [expr {($core_width - $macro_columns * $macro_width) / ($macro_columns - 1 + 2 * $macro_end_share)}]
puts [format "SRAM columns %.1f um apart, %.1f um from the core ends" $macro_gap [expr {$macro_end_share * $macro_gap}]]

proc row_bottom {target} {
    global core_y row_height macro_height macro_top_grid macro_top_offset
    global macro_top_tolerance macro_search_rows
    set nearest [expr {round(($target - $core_y) / $row_height)}]
    set found {}
    for {set distance 0} {$distance <= $macro_search_rows && $found eq ""} {incr distance} {
        foreach step [lsort -unique [list -$distance $distance]] {
            set bottom [expr {$core_y + ($nearest + $step) * $row_height}]
            set residue [expr {fmod($bottom + $macro_height - $macro_top_offset, $macro_top_grid)}]
            set error [expr {min($residue, $macro_top_grid - $residue)}]
            if {$error <= $macro_top_tolerance} { set found [list $bottom $error]; break }
        }
    }
    if {$found eq ""} {
        error "no row near $target puts the SRAM top edge within $macro_top_tolerance um of the routing offset"
    }
    lassign $found bottom error
    puts [format "macro row at %.2f um, top edge %.2f um off the offset" $bottom $error]
    return $bottom
}
set bottom(south) [row_bottom $channel_south]
set bottom(north) [row_bottom [expr {$die_height - $channel_north - $macro_height}]]

foreach row {north south} {
    set x [snap [expr {$core_x + $macro_end_share * $macro_gap}] $core_x $site_width]
    for {set column 0} {$column < $macro_columns} {incr column} {
        set inst $slot($row,$column)
        $inst setOrient [dict get $macro_orient $row]
        $inst setLocation [units $x] [units $bottom($row)]
        $inst setPlacementStatus FIRM
        set halo [units $macro_halo]
        odb::dbBox_create $inst $halo $halo $halo $halo
        set x [snap [expr {$x + $macro_width + $macro_gap}] $core_x $site_width]
    }
}

# MACRO LEGALITY
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % [expr {int($grid)}] != 0} { error "$name is off the manufacturing grid" }
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CLASSIFIER CORNERS
# The detailed routes of runs r15 and r17 settled everywhere but at the
# corners where the middle channel meets the gaps beside the classifier
# column: channel wires turn there into the gap and meet the SRAM's clock,
# select and address pins, and cells covered 36% of the box. A hard
# placement blockage at each of those corners leaves the met1 and met2
# tracks to the wires (design review DR26).
lassign $corner_blockage_out out_x out_y
set corner_boxes {}
foreach name $corner_blockage_macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "corner blockage: no instance $name" }
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    # The corners that face the middle channel: the south edge of the
    # north row, the north edge of the south row
    if {[$inst getOrient] eq [dict get $macro_orient north]} {
        set y_edge [microns [$box yMin]]
        set ys [list [expr {$y_edge - $out_y}] $y_edge]
    } else {
        set y_edge [microns [$box yMax]]
        set ys [list $y_edge [expr {$y_edge + $out_y}]]
    }
    foreach xs [list [list [expr {$x1 - $out_x}] [expr {$x1 + $corner_blockage_in}]] \
                     [list [expr {$x2 - $corner_blockage_in}] [expr {$x2 + $out_x}]]] {
        lassign $xs bx1 bx2
        lassign $ys by1 by2
        odb::dbBlockage_create $block [units $bx1] [units $by1] [units $bx2] [units $by2]
        lappend corner_boxes [list [units $bx1] [units $by1] [units $bx2] [units $by2]]
        puts [format "placement blockage %.1f %.1f %.1f %.1f at a corner of %s" $bx1 $by1 $bx2 $by2 $name]
    }
}
# The rows are cut at each box as they are at the SRAM halos, so that the
# taps go to the ends of the cut rows and none sits inside a box
foreach box $corner_boxes {
    lassign $box bx1 by1 bx2 by2
    foreach row [$block getRows] {
        set rb [$row getBBox]
        if {[$rb yMax] <= $by1 || [$rb yMin] >= $by2 || [$rb xMax] <= $bx1 || [$rb xMin] >= $bx2} continue
        set name [$row getName]
        set site [$row getSite]
        set pitch [$site getWidth]
        set orient [$row getOrient]
        set x0 [$rb xMin]
        set y0 [$rb yMin]
        set x_end [$rb xMax]
        odb::dbRow_destroy $row
        # West part up to the box, east part from the box, on whole sites
        set west [expr {($bx1 - $x0) / $pitch}]
        if {$west > 0} { odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $west $pitch }
        set east_x [expr {$x0 + (($bx2 - $x0 + $pitch - 1) / $pitch) * $pitch}]
        set east [expr {($x_end - $east_x) / $pitch}]
        if {$east > 0} { odb::dbRow_create $block ${name}_e $site $east_x $y0 $orient HORIZONTAL $east $pitch }
    }
}

# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
connect_supplies

# PINS
proc ordered_ports {names} {
    set found {}
    foreach base $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $name]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} { error "no port matches $base" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}

proc place_row {names centre edge_y pitch space} {
    global pin_layer pin_width pin_depth
    set count 0
    foreach group $names { incr count [llength $group] }
    set span [expr {($count - 1) * $pitch + ([llength $names] - 1) * $space}]
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
    set origin [microns [lindex [$tracks getGridX] 0]]
    set x [snap [expr {$centre - $span / 2}] $origin $pitch]
    set placed {}
    foreach group $names {
        foreach name $group {
            place_pin -pin_name $name -layer $pin_layer -location [list $x $edge_y] \
                -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
            lappend placed $name
            set x [expr {$x + $pitch}]
        }
        set x [expr {$x - $pitch + $space}]
    }
    return $placed
}

set gap_west [$slot(north,1) getBBox]
set gap_east [$slot(north,2) getBBox]
set north_centre [microns [expr {([$gap_west xMax] + [$gap_east xMin]) / 2}]]
set south_centre [microns [expr {([[$slot(south,2) getBBox] xMin] + [[$slot(south,2) getBBox] xMax]) / 2}]]

set placed [place_row [list [ordered_ports $pins_north]] $north_centre \
    [expr {$die_height - $pin_depth / 2}] $pin_pitch_north 0]
lappend placed {*}[place_row [list [ordered_ports $pins_south_west] [ordered_ports $pins_south_middle] \
    [ordered_ports $pins_south_east]] $south_centre [expr {$pin_depth / 2}] $pin_pitch_south $pin_group_space]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# CONSTRAINTS
read_constraints $sdc_func
check_constraints floorplan

report_design_area
write_db $build/floorplan.odb
