set settings [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/place.odb"}]
source $settings
# sram_output_loads
source flow/rounds.tcl
set_thread_count $threads

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "PASS $message"
}
proc verdict {} {
    if {$::failures} {
        puts "floorplan check: $::failures failures"
        exit 1
    }
    puts "floorplan check: clean"
    exit 0
}

# DATABASE
if {![file exists $database]} {
    fail "no database at $database"
    verdict
}
if {[file extension $database] eq ".def"} {
    set pdk $::env(PDK_ROOT)/sky130A/libs.ref
    read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    read_lef $pdk/sky130_sram_macros/lef/$sram_master.lef
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# SETTINGS
set allowed_signal_layers {met1 met2 met3 met4}
if {[lsort $signal_layers] ne [lsort $allowed_signal_layers]} {
    fail "signal routing layers are {$signal_layers}, the specification allows exactly met1 to met4"
} else {
    pass "signal routing layers met1 to met4"
}
if {"met5" ni $supply_layers} { fail "met5 is not among the supply layers {$supply_layers}" }
if {[dict get $macro_orient north] ne "R0" || [dict get $macro_orient south] ne "MX"} {
    fail "settings orient the rows as {$macro_orient}, not north R0 and south MX"
}
if {$macro_end_share <= 0} { fail "settings leave no gap at the core ends (macro_end_share $macro_end_share)" }
set macro_gap 60.0                   ;# um, the least gap between SRAMs

# UTILIZATION
# Standard cells with taps, and the SRAMs, over the core. Fill and decap
# cells are not counted, so the routed database reads like the placed one.
set final [expr {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "final"}]
set area 0.0
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(fill|decap)_} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match sky130_fd_sc_hd__df* [$master getName]]} { incr plain_flops }
    if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} { incr scan_flops }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    fail "the database has no core rows"
} else {
    set utilization [expr {100.0 * $area / $core_area}]
    lassign $utilization_window low high
    set figure [format "utilization %.1f%% (target %.0f%%, window %.0f to %.0f%%)" \
        $utilization $utilization_target $low $high]
    if {$utilization >= $low && $utilization <= $high} {
        pass $figure
    } elseif {$utilization_enforced || $final} {
        fail $figure
    } else {
        puts "NOTE $figure, reported only until the RTL is complete"
    }
}

# OUTLINE
# The outline is about 4:1 (doc/plan.rst, Floorplan)
if {![info exists outline_ratio_window]} { set outline_ratio_window {3.6 4.4} }
lassign $outline_ratio_window low high
set ratio [expr {double([$die dx]) / [$die dy]}]
set figure [format "outline %.0f x %.0f um, ratio %.2f (window %.1f to %.1f)" \
    [microns [$die dx]] [microns [$die dy]] $ratio $low $high]
if {$ratio >= $low && $ratio <= $high} { pass $figure } else { fail $figure }

# SRAM ROWS
set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp {u_band[./]u_(upright|tilted)_([0-3])[./]u_macro$} $name -> image bank]} {
        set row [expr {$image eq "upright" ? "north" : "south"}]
        set column [expr {$bank < 2 ? $bank : $bank + 1}]
    } elseif {[regexp {u_classifiers[./]u_(low|high)[./]u_macro$} $name -> half]} {
        set row [expr {$half eq "low" ? "north" : "south"}]
        set column 2
    } else {
        fail "$name has no place in the plan"
        continue
    }
    dict lappend rows $row [list $column $inst]
}
set row_bottom {}
set row_failures $failures
foreach row {north south} {
    set orient [expr {$row eq "north" ? "R0" : "MX"}]
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {[llength $members] != $macro_columns} {
        fail "$row row holds [llength $members] SRAMs, not $macro_columns"
    }
    set west {}
    foreach member $members {
        lassign $member column inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], the $row row is $orient"
        }
        if {![dict exists $row_bottom $row]} { dict set row_bottom $row [$box yMin] }
        if {[$box yMin] != [dict get $row_bottom $row]} {
            fail "$name is out of line with the $row row"
        }
        if {$west ne ""} {
            set gap [microns [expr {[$box xMin] - [$west xMax]}]]
            if {$gap < $macro_gap} { fail [format "%s is %.2f um from its western neighbour, under %.0f um" $name $gap $macro_gap] }
            if {$gap < 0} { fail "$name is out of column order" }
        }
        set west $box

        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            fail "$name has no halo"
        } elseif {[microns [$halo xMin]] < $macro_halo || [microns [$halo yMin]] < $macro_halo ||
                  [microns [$halo xMax]] < $macro_halo || [microns [$halo yMax]] < $macro_halo} {
            fail "$name has a halo under $macro_halo um"
        }
    }
}
if {[dict exists $row_bottom north] && [dict exists $row_bottom south] &&
    [dict get $row_bottom north] <= [dict get $row_bottom south]} {
    fail "the upright row is not north of the tilted row"
}
if {$failures == $row_failures} { pass "SRAM rows, orientations, gaps and halos" }

# KEEP-OUTS
# No standard cell may sit in an SRAM halo, and every side gap carries a
# soft blockage
set halo_units [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
# Global placement is not legal yet, so cells in halos are judged only on a
# legalized database
set legalized [expr {![info exists ::env(FLOORPLAN_STAGE)] || $::env(FLOORPLAN_STAGE) ne "global"}]
if {!$legalized} { puts "NOT JUDGED cells in SRAM halos: the database is not legalized yet" }
set intruders 0
foreach inst [$block getInsts] {
    if {!$legalized} break
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[$box xMax] > [$macro xMin] - $halo_units && [$box xMin] < [$macro xMax] + $halo_units &&
            [$box yMax] > [$macro yMin] - $halo_units && [$box yMin] < [$macro yMax] + $halo_units} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies inside an SRAM halo" }
        }
    }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells lie inside SRAM halos" }
if {!$intruders && $legalized} { pass "SRAM halos clear" }

# SRAM DATA OUTPUTS
# Each used data output drives one cell, held within reach of its pin from
# global placement on
set output_reach [expr {[info exists ::env(FLOORPLAN_OUTPUT_REACH)] ? $::env(FLOORPLAN_OUTPUT_REACH) : $sram_output_reach}]
set reach [expr {round(($macro_halo + $output_reach) * $dbu)}]
set outputs 0
set far 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} continue
        set found [sram_output_loads $iterm]
        if {![llength $found]} continue
        incr outputs
        lassign $found loads distance
        if {[llength $loads] != 1 || $distance > $reach} {
            incr far
            if {$far <= 5} {
                fail [format "%s/%s drives %d cells, the first %.1f um away" [$inst getName] \
                    [[$iterm getMTerm] getName] [llength $loads] [microns $distance]]
            }
        }
    }
}
if {$far > 5} { fail "[expr {$far - 5}] more SRAM data outputs drive far or several cells" }
if {!$outputs} {
    fail "no SRAM data output drives a cell"
} elseif {!$far} {
    pass "$outputs SRAM data outputs each drive one cell beside the pin"
}

# PINS
proc group_of {name groups} {
    foreach {group bases} $groups {
        set stem [regsub {\[[0-9]+\]$} $name {}]
        if {$stem in $bases} { return $group }
    }
    return ""
}
set groups [list north $pins_north west $pins_south_west middle $pins_south_middle east $pins_south_east]
set edge_x {}
set window {}
set north_gap {}
set north_members [lsort -integer -index 0 [dict get $rows north]]
if {[llength $north_members] == $macro_columns} {
    set north_gap [list [[lindex $north_members 1 1] getBBox] [[lindex $north_members 2 1] getBBox]]
}
set south_members [lsort -integer -index 0 [dict get $rows south]]
if {[llength $south_members] == $macro_columns} {
    set centre_box [[lindex $south_members 2 1] getBBox]
    set centre [expr {([$centre_box xMin] + [$centre_box xMax]) / 2}]
    set half [expr {round($pin_window_south * $dbu / 2)}]
    set window [list [expr {$centre - $half}] [expr {$centre + $half}]]
}
set pin_failures $failures
set spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group [group_of $name $groups]
    set pins [$bterm getBPins]
    if {$group eq ""} { fail "$name belongs to no pin group"; continue }
    if {![llength $pins]} { fail "$name is not placed"; continue }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {met2 met4}} { fail "$name is on $layer, pins go on met2 or met4" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
        fail "$name is on a short edge"
        continue
    }
    if {$group eq "north"} {
        if {[$box yMax] != [$die yMax]} { fail "$name is not on the north edge" }
        if {$north_gap ne "" && ($x < [[lindex $north_gap 0] xMax] || $x > [[lindex $north_gap 1] xMin])} {
            fail "$name is outside the gap between U1 and C0"
        }
    } else {
        if {[$box yMin] != [$die yMin]} { fail "$name is not on the south edge" }
        if {$window ne "" && ($x < [lindex $window 0] || $x > [lindex $window 1])} {
            fail [format "%s is outside the %.0f um window under C1" $name $pin_window_south]
        }
        dict lappend spans $group $x
    }
}
foreach {west east} {west middle middle east} {
    if {[dict exists $spans $west] && [dict exists $spans $east] &&
        [tcl::mathfunc::max {*}[dict get $spans $west]] >= [tcl::mathfunc::min {*}[dict get $spans $east]]} {
        fail "the $west pin group overlaps the $east group"
    }
}
if {$failures == $pin_failures} { pass "pins on their edges and inside their windows" }

# MET5
set met5_failures $failures
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getName] eq "met5"} { fail "signal net [$net getName] has met5 wiring" }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} { fail "signal pin [$bterm getName] is on met5" }
        }
    }
}
if {$failures == $met5_failures} { pass "met5 carries power only" }

# SCAN
if {$scan_flops == 0} {
    fail "no scan flops"
} elseif {$plain_flops} {
    fail "$plain_flops flops are not scan flops"
} else {
    pass "$scan_flops scan flops, no plain flop"
}

verdict
