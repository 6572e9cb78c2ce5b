source flow/settings.tcl
source flow/settings_eco.tcl

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set limit [expr {[info exists ::env(ECO_SHARE_LIMIT)] ? $::env(ECO_SHARE_LIMIT) : $eco_share_limit}]
set base_path $build/final.odb
set eco_path $build/eco/fde_eco_slew.odb

proc fail {message} {
    puts "FAIL $message"
    puts "eco share check: failed"
    exit 1
}

# DATABASES
foreach path [list $base_path $eco_path] {
    if {![file exists $path]} { fail "no database at $path" }
}
proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
set base [load $base_path]
set eco [load $eco_path]

# STANDARD CELLS
# Every instance but macros, taps, fill and decap counts, antenna diodes
# included
proc cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [cells $base]
set after [cells $eco]
if {![dict size $before]} { fail "$base_path holds no standard cells" }

# CHANGES
# repair_timing names its hold buffers holdN, and any delay cell counts with
# them. Antenna diodes come from the antenna repair after rerouting, and
# every other new cell is a buffer of the slew and capacitance repair.
set kinds {hold_buffers slew_buffers antenna_diodes resized moved removed}
foreach kind $kinds { set count($kind) 0 }
set samples {}
set farthest {0.0 ""}
dict for {name state} $after {
    set master [lindex $state 0]
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {[lindex $old 0] ne $master} {
            set kind resized
        } elseif {[lrange $old 1 end] ne [lrange $state 1 end]} {
            set kind moved
        } else {
            continue
        }
        set distance [expr {(abs([lindex $state 1] - [lindex $old 1]) + abs([lindex $state 2] - [lindex $old 2])) / double([$eco getDbUnitsPerMicron])}]
        if {$distance > [lindex $farthest 0]} { set farthest [list $distance $name] }
    } elseif {[[[$eco findInst $name] getMaster] getType] eq "CORE_ANTENNACELL"} {
        set kind antenna_diodes
    } elseif {[regexp {^hold[0-9]+$} $name] || [regexp {__(dlygate|dlymetal|clkdlybuf)} $master]} {
        set kind hold_buffers
    } else {
        set kind slew_buffers
    }
    incr count($kind)
    if {$count($kind) <= 5} { dict lappend samples $kind $name }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr count(removed)
        if {$count(removed) <= 5} { dict lappend samples removed $name }
    }
}
set total 0
foreach kind $kinds { incr total $count($kind) }
set share [expr {100.0 * $total / [dict size $before]}]

# REPORT
file mkdir $build/eco/reports
set report [open $build/eco/reports/fde_eco.share.rpt w]
puts $report "base $base_path, ECO $eco_path, limit $limit %"
puts $report [format "%-22s %7d" base_standard_cells [dict size $before]]
foreach kind $kinds {
    set names [expr {[dict exists $samples $kind] ? [join [dict get $samples $kind] {, }] : ""}]
    puts $report [format "%-22s %7d  %s" $kind $count($kind) $names]
}
puts $report [format "%-22s %7d" changed $total]
puts $report [format "%-22s %7.2f" share_pct $share]
puts $report [format "%-22s %7.1f  %s" farthest_move_um {*}$farthest]
close $report
puts [read [open $build/eco/reports/fde_eco.share.rpt]]

if {$share > $limit} {
    fail [format "the ECO adds, resizes, moves or removes %.2f %% of the base's standard cells, the limit is %.2f %%" $share $limit]
}
puts "eco share check: passed"
