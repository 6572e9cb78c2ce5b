source flow/common.tcl
source flow/settings_back.tcl

set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]

# REVISION
foreach name {HANDOFF_STEP HANDOFF_DB HANDOFF_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set step $::env(HANDOFF_STEP)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set work [file dirname $out]/work/[file tail $out]
file mkdir $out $work

# CORNERS
set corner_name(ss) $corner_setup
set corner_name(tt) tt_025C_1v80
set corner_name(ff) $corner_hold
set extraction_rules(tt) rules.openrcx.sky130A.nom.calibre
foreach corner {ss tt ff} {
    set cell_lib($corner) $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name($corner).lib
}
# The kit's own view: the flow's copy differs only in three pin limits
set sram_view $pdk/sky130_sram_macros/lib/${sram_master}_$sram_corner.lib

# Writes the file with the comment lines ahead of what the tool wrote
proc prepend_comment {path prefix lines {suffix ""}} {
    set target [open $path.tmp w]
    foreach line $lines { puts $target "$prefix $line$suffix" }
    set source [open $path]
    fcopy $source $target
    close $source
    close $target
    file rename -force $path.tmp $path
}

read_db $database

switch $step {
views {
    foreach name {HANDOFF_NETLIST HANDOFF_GDS} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }

    # LAYOUT
    file copy -force $::env(HANDOFF_GDS) $out/fde.gds.tmp
    file rename -force $out/fde.gds.tmp $out/fde.gds

    # NETLISTS
    file copy -force $::env(HANDOFF_NETLIST) $out/fde.v
    prepend_comment $out/fde.v // [list \
        "Netlist of fde without supply pins, taps and fill, as the flow wrote it ($::env(HANDOFF_NETLIST))" \
        "Copied by flow/handoff_views.tcl (make handoff)"]
    # Taps and decap cells hold devices, so the netlist for LVS keeps them
    set plain_fill {}
    foreach master $fill_cells {
        if {![string match *__decap_* $master]} { lappend plain_fill $master }
    }
    write_verilog -include_pwr_gnd -remove_cells $plain_fill $out/fde.pg.v
    prepend_comment $out/fde.pg.v // [list \
        "Netlist of fde with supply pins, taps and decap cells, without plain fill" \
        "Written by flow/handoff_views.tcl (make handoff) with write_verilog from $database"]

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $out/fde.lef
    prepend_comment $out/fde.lef # [list \
        "Abstract of fde, every occupied layer blocked over the whole block" \
        "Written by flow/handoff_views.tcl (make handoff) with write_abstract_lef from $database"]

    # PIN ORDER
    # A supply pin is a met5 strap with a square at each end. The ends are
    # the feed points and are listed, the strap itself is not.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        switch -glob -- [$bterm getSigType],$name {
            POWER,* - GROUND,* { set interface supply }
            *,pix_* { set interface "pixel stream" }
            *,det_* { set interface detections }
            *,clk - *,reg_clk { set interface clock }
            *,rst_n - *,reg_rst_n { set interface reset }
            *,reg_* { set interface "register port" }
            *,scan_* { set interface scan }
            *,test_mode { set interface test }
            default { error "pin $name belongs to no interface" }
        }
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set sides {}
                if {[$box yMax] == [$die yMax]} { lappend sides north }
                if {[$box yMin] == [$die yMin]} { lappend sides south }
                if {[$box xMin] == [$die xMin]} { lappend sides west }
                if {[$box xMax] == [$die xMax]} { lappend sides east }
                if {$interface eq "supply" && [llength $sides] != 1} continue
                if {[llength $sides] != 1} { error "pin $name has a shape on [llength $sides] edges" }
                set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
                set layer [[$box getTechLayer] getName]
                lappend rows [list $name $direction [lindex $sides 0] $layer $x $y $interface]
                incr shapes
            }
        }
        if {!$shapes} { error "pin $name has no shape on the block's edge" }
    }
    # North and south from west to east, then west and east from south to north
    set rows [lsort -command {apply {{a b} {
        set order {north 0 south 1 west 2 east 3}
        set by_side [expr {[dict get $order [lindex $a 2]] - [dict get $order [lindex $b 2]]}]
        if {$by_side} { return $by_side }
        set along [expr {[lindex $a 2] in {north south} ? 4 : 5}]
        return [expr {[lindex $a $along] < [lindex $b $along] ? -1 : [lindex $a $along] > [lindex $b $along]}]
    }}} $rows]
    set table [open $out/fde.pins.csv.tmp w]
    puts $table "pin,direction,side,layer,x_um,y_um,interface"
    foreach row $rows {
        lassign $row name direction side layer x y interface
        puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name $direction $side $layer $x $y $interface]
    }
    close $table
    file rename -force $out/fde.pins.csv.tmp $out/fde.pins.csv
    puts "pin order: [llength $rows] rows"

    # PARASITICS
    # Extraction drops the router's patches in the database, so it comes
    # after every view that is written from the layout
    set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 rules
    foreach corner {ss tt ff} {
        extract_parasitics -ext_model_file $rules_folder/$extraction_rules($corner)
        write_spef $out/fde.$corner.spef.tmp
        prepend_comment $out/fde.$corner.spef.tmp // [list \
            "Parasitics of fde at $corner, OpenRCX with $extraction_rules($corner)" \
            "Written by flow/handoff_views.tcl (make handoff) with write_spef from $database"]
        file rename -force $out/fde.$corner.spef.tmp $out/fde.$corner.spef
    }
}

sdc {
    foreach name {HANDOFF_SDC MODE} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    set mode $::env(MODE)
    set constraints $::env(HANDOFF_SDC)

    # TIMING
    # Every corner is loaded, so that the reference register that the port
    # budgets count from is the one nearest the mean at all three
    define_corners ss tt ff
    foreach corner {ss tt ff} {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $sram_view
    }
    foreach corner {ss tt ff} {
        read_spef -corner $corner $out/fde.$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints $constraints 0

    # STAND-ALONE SDC
    write_sdc -no_timestamp -digits 4 $out/fde.$mode.sdc.tmp

    # The SRAM's view is loaded once for each corner, and write_sdc repeats
    # its derates for each copy
    set written [open $out/fde.$mode.sdc.tmp]
    set lines [split [string trimright [read $written] \n] \n]
    close $written
    set kept {}
    set references {}
    foreach line $lines {
        if {[string match set_timing_derate* $line] && $line in $kept} continue
        lappend kept $line
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set references $clock $pin 1
        }
    }
    set written [open $out/fde.$mode.sdc.tmp w]
    puts $written [join $kept \n]
    close $written

    set notes {}
    foreach clock {clk reg_clk} {
        if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
            error "the port delays of $clock do not count from one reference pin"
        }
        set means {}
        foreach corner {ss tt ff} {
            lappend means [format "%s %.3f" $corner [mean_clock_arrival $clock $corner]]
        }
        lappend notes "  $clock from [lindex [dict keys [dict get $references $clock]] 0] (mean arrival [join $means {, }] ns)"
    }
    prepend_comment $out/fde.$mode.sdc.tmp # [list \
        "Constraints of fde in the $mode mode, standing alone" \
        "Written by flow/handoff_views.tcl (make handoff) with write_sdc from $constraints," \
        "read on $database with propagated clocks and the ss, tt and ff parasitics" \
        "Port delays count from the clock pin of the register nearest the mean arrival:" \
        {*}$notes]
    file rename -force $out/fde.$mode.sdc.tmp $out/fde.$mode.sdc
}

model {
    if {![info exists ::env(CORNER)]} { error "CORNER is not set" }
    set corner $::env(CORNER)

    # TIMING
    read_liberty $cell_lib($corner)
    read_liberty $sram_view
    read_spef $out/fde.$corner.spef
    # The model counts a driving cell on the clock port into every arc, so
    # the functional SDC is read without its driving cells
    set source [open $out/fde.func.sdc]
    set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
    close $source
    set constraints $work/fde.func.$corner.model.sdc
    set target [open $constraints w]
    puts $target [join $kept \n]
    close $target
    read_constraints $constraints 0

    # MODEL
    write_timing_model -library_name fde_$corner_name($corner) -cell_name fde $out/fde.$corner.lib.tmp

    # SUPPLY PINS
    # The model lists the supply ports as plain inputs. They are written
    # again as pg_pin groups with a voltage map, so that a reader takes them
    # for supplies and not for unconnected inputs.
    set model [open $out/fde.$corner.lib.tmp]
    set text [read $model]
    close $model
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        error "the model has no nominal voltage"
    }
    set voltages {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        switch [$bterm getSigType] {
            POWER { set type primary_power; set level $voltage }
            GROUND { set type primary_ground; set level 0.0 }
            default continue
        }
        set name [$bterm getName]
        set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
        set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        if {[regsub $pattern $text $group text] != 1} { error "the model has no input pin $name" }
        append voltages "  voltage_map ($name, $level);\n"
    }
    if {![regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$voltages" text]} {
        error "the voltage map has no place in the model"
    }

    # AREA
    # The model's area is not the block's outline, and its line has no
    # semicolon. The outline is what the SoC places.
    set die [[ord::get_db_block] getDieArea]
    set outline [format %.3f [expr {[$die dx] * double([$die dy]) / 1e6}]]
    if {[regsub -line {^(\s*)area\s*:\s*[0-9.]+\s*;?\s*$} $text "\\1area : $outline;" text] != 1} {
        error "the model has no single area"
    }

    set model [open $out/fde.$corner.lib.tmp w]
    puts -nonewline $model $text
    close $model
    prepend_comment $out/fde.$corner.lib.tmp "/*" [list \
        "Timing model of fde in the func mode at $corner_name($corner), with the SRAM's typical view" \
        "Written by flow/handoff_views.tcl (make handoff) with write_timing_model from $database," \
        "fde.$corner.spef and fde.func.sdc without its driving cells"] " */"
    file rename -force $out/fde.$corner.lib.tmp $out/fde.$corner.lib
}

default { error "unknown HANDOFF_STEP $step" }
}
