# Procedures shared by the tree stage (flow/cts.tcl), the repair and
# closing rounds (flow/repair.tcl, flow/close.tcl), the automotive ECO
# (flow/eco.tcl) and the floorplan check. Each works on the loaded block.

# EXTRACTION
# In a session of its own (see flow/extract.tcl); both corners' SPEF are
# read back into this one
proc extract {database tag} {
    global build
    exec env EXTRACT_DB=$database EXTRACT_OUT=$build/$tag openroad -no_init -exit flow/extract.tcl \
        > $build/logs/extract_$tag.log 2>@1
    foreach corner {ss ff} { read_spef -corner $corner $build/$tag.$corner.spef }
}

# A stage's figures in one line
proc summary {tag} {
    sta::find_timing
    return [format "%-8s setup %.3f ns (TNS %.1f) at ss, hold %.3f ns at ff, %.3f ns at ss, %d slew and %d capacitance violations" \
        $tag \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# CELL AND NET SNAPSHOT
# Each cell's master, place and orientation, and each signal net's pins.
# Fill has no signal pins and is left out.
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Cells added, resized and moved since a snapshot's cells: the counts of
# the first two and a dict of the moved cells' names
proc cell_changes {cells_before cells_after} {
    set added 0
    set resized 0
    set moved {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $old 0] ne [lindex $state 0]} { incr resized }
        if {[lrange $old 1 end] ne [lrange $state 1 end]} { dict set moved $name 1 }
    }
    return [list $added $resized $moved]
}

# INCREMENTAL REPAIR
# Existing nets keep their extracted parasitics, and the nets that a repair
# makes or splits are estimated with the calibrated wire values. Reading
# SPEF leaves the resizer without a parasitics source, and it then timed
# those nets on bare pins (EST-0027 in run r08's round), so the placement
# source is set by hand; estimate_parasitics would replace the extraction
# on every net.
proc start_incremental_repair {} {
    set_calibrated_rc
    global_route -start_incremental
    est::set_parasitics_src placement
}

# LEGALIZATION
# Only new and resized cells move: every other placed cell of the snapshot
# is locked around the legalization
proc legalize_changed {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $cells_before $name] &&
            [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires come off each net whose set of pins changed, and off each net of a
# cell named in the dict moved. Returns both counts.
proc take_off_wires {nets_before nets_after moved} {
    set block [ord::get_db_block]
    set changed_nets 0
    set moved_nets 0
    dict for {name pins} $nets_after {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        set follows 0
        if {!$changed} {
            foreach pin $pins {
                if {[dict exists $moved [file dirname $pin]]} {
                    set follows 1
                    break
                }
            }
        }
        if {!$changed && !$follows} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$changed} { incr changed_nets } else { incr moved_nets }
    }
    return [list $changed_nets $moved_nets]
}

# A line of the stage's log, kept for its summary
proc note {line} {
    global log
    lappend log $line
    puts $line
}

# ELECTRICAL LEFTOVERS
# Pins over their slew or capacitance limit, from the checker's own list
proc electrical_violators {} {
    tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

# The next stronger cell of the same kind (buf_4 to buf_6, sdfxtp_1 to
# sdfxtp_2), or "" at the strongest
proc stronger {master} {
    if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $master -> base drive]} { return "" }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> other]} continue
        if {[get_property $cell dont_use]} continue
        if {$other > $drive && ($best eq "" || $other < [lindex $best 0])} { set best [list $other $name] }
    }
    return [lindex $best 1]
}

# What the tool's repair leaves over its limit: a pin still over gets its
# driver one size stronger, up to three times, and then a buffer of its
# own. An SRAM input gets one beside the pin, since its slew comes from the
# wire to it (run r23's u_band.u_upright_0 addr1[5] and addr1[6] read
# 0.23 ns behind a buf_16 against their 0.15 ns); any other net gets one
# right after its driver, which is then the strongest of its kind (run
# r23's _32409_, an o21ai_4 on 180 fF with an antenna diode). The buffers
# are named PREFIX_pin_N and PREFIX_net_N. Returns the upsized drivers and
# the number of buffers.
# Cells, nets and pins go from the timer to the database as objects, never
# by name: a bus net's database name escapes its brackets, and a lookup by
# the timer's name found no net there (port1_upright[19] in the ECO's
# first try on r23c).
proc mend_electrical {prefix pin_buffer net_buffer} {
    global sram_master
    set upsized {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        sta::find_timing
        set drivers {}
        foreach name [electrical_violators] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] ne "output"} continue
                set cell [get_cells -of_objects $other]
                dict set drivers [get_full_name $cell] $cell
            }
        }
        set changed 0
        dict for {name cell} $drivers {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set master [[$inst getMaster] getName]
            set next [stronger $master]
            if {$next eq ""} {
                note "electrical: $name is $master, the strongest of its kind"
                continue
            }
            replace_cell $cell $next
            note "electrical: $name $master to $next"
            lappend upsized $name
            incr changed
        }
        if {!$changed} break
    }
    sta::find_timing
    set buffered 0
    set done {}
    foreach name [electrical_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "electrical: pin $name of the violation list is not found" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $done [get_full_name $net]]} continue
        [sta::sta_to_db_net $net] setDoNotTouch 0
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $sram_master && [get_property $pin direction] eq "input"} {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            insert_buffer -load_pins [list $pin] -buffer_cell $pin_buffer -location [list $x $y] \
                -buffer_name ${prefix}_pin_$buffered
            note "electrical: $name gets a $pin_buffer beside it"
        } else {
            dict set done [get_full_name $net] 1
            insert_buffer -net $net -buffer_cell $net_buffer -buffer_name ${prefix}_net_$buffered
            note "electrical: net [get_full_name $net] gets a $net_buffer after its driver"
        }
        incr buffered
    }
    return [list $upsized $buffered]
}

# SRAM DATA OUTPUTS
# The loads of an SRAM data output and the distance in database units from
# its pin to the first of them, or an empty list for an output that drives
# nothing
proc sram_output_loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} { lappend loads $other }
    }
    if {![llength $loads]} { return {} }
    set pin [$iterm getBBox]
    set load [[lindex $loads 0] getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$load xMin] + [$load xMax]) / 2) +
                        abs(([$pin yMin] + [$pin yMax]) / 2 - ([$load yMin] + [$load yMax]) / 2)}]
    return [list $loads $distance]
}

# CLOCK TREE
# The arrival at ss of each register and SRAM clock pin, by its odb pin, as
# last timed: the caller brings the timing up to date first
proc sink_arrivals {} {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\d+ ss \^max \S+ \^ \(clock prop\)} [$path tag]]} {
                dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [$path arrival]]
                break
            }
        }
        $paths finish
    }
    return $arrivals
}

# Skew pads: pads is a list of clock input pins, each with the number of
# pad buffers to put before it, named PREFIX_N. Returns how many were put.
proc insert_pads {pads prefix} {
    global clock_pad_cell
    set added 0
    foreach {iterm count} $pads {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -load_pins [list $pin] -buffer_cell $clock_pad_cell -location $location \
                -buffer_name ${prefix}_$added
            [$iterm getNet] setSigType CLOCK
            incr added
        }
    }
    return $added
}

# A copy of the leaf buffer, named name and driven from the leaf buffer's
# own input net, takes over the given sinks on a net of its own, so that no
# sink gains a level of the tree. The caller places it.
proc copy_leaf_buffer {buffer input name iterms} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $copy
}
