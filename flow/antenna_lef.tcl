# Run-time copies of the SRAM's and the cells' abstracts, with antenna
# values that follow their layouts. Both copies lie under build/, outside
# the repository, and the flow reads them from global route on.
#
# SRAM: the kit's LEF states no gate area on the SRAM's inputs, so neither
# the flow's antenna repair nor the sign-off antenna check would see the
# nets that end there. Each input pin gets ANTENNAGATEAREA, as 'signoff
# help closing' advises for sky130 SRAMs.
#
# Cells: the kit's LEF gives the antenna diode's pin an ANTENNAGATEAREA as
# large as its ANTENNADIFFAREA (0.4347 um2 on diode_2), although the cell
# holds a diffusion and no gate. check_antennas adds that area to the gate
# area of every net the diode is on, so each diode lowered a net's ratio as
# well as raising its limit. On a test net of 501 um of met3 into an
# sdfxtp_1 D pin (0.159 um2) with two diodes, check_antennas read a ratio
# of 778 against 2,948, where the metal over the real gate is 5,035. In
# this copy an antenna cell's pins keep their diffusion area and lose the
# gate area, so a diode only raises the limit, as in the layout. Any other
# signal input without a gate area gets the SRAM's, so that no net ends
# unchecked; in the kit's hd library there is none, and the count is
# printed.
source flow/settings.tcl
source flow/settings_back.tcl

set target_folder build/flow/lef
file mkdir $target_folder

proc read_text {path} {
    set input [open $path]
    set text [read $input]
    close $input
    return $text
}

proc write_text {path text} {
    set output [open $path.tmp w]
    puts -nonewline $output $text
    close $output
    file rename -force $path.tmp $path
}

# SRAM
set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set text [read_text $source]
set expected [regexp -all -line {^\s*DIRECTION INPUT ;} $text]
set inputs [regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} $text \
    "&\n\\1ANTENNAGATEAREA $sram_antenna_gate_area ;" text]
if {$inputs == 0 || $inputs != $expected} {
    puts stderr "antenna gate area added to $inputs of $expected SRAM input pins"
    exit 1
}
write_text $target_folder/[file tail $source] $text
puts "$target_folder/[file tail $source]: gate area $sram_antenna_gate_area um2 on $inputs input pins"

# CELLS
set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set text [read_text $source]
set output ""
set position 0
set macros 0
set antenna_cells {}
set removed 0
set added {}
foreach {whole name} [regexp -all -inline -indices -line {^MACRO (\S+)$} $text] {
    set name [string range $text {*}$name]
    set start [lindex $whole 0]
    if {![regexp -indices -start $start -line "^END [string map {. \\.} $name]$" $text end]} {
        puts stderr "macro $name has no END line"
        exit 1
    }
    set stop [lindex $end 1]
    set macro [string range $text $start $stop]
    append output [string range $text $position [expr {$start - 1}]]
    incr macros
    if {[regexp -line {^\s*CLASS CORE ANTENNACELL ;} $macro]} {
        lappend antenna_cells $name
        incr removed [regsub -all -line {^\s*ANTENNAGATEAREA [0-9.]+ ;\n} $macro "" macro]
        if {![regexp {ANTENNADIFFAREA} $macro]} {
            puts stderr "antenna cell $name states no diffusion area"
            exit 1
        }
    } else {
        # Signal inputs without a gate area
        set pins [regexp -all -inline -indices -line {^  PIN (\S+)$} $macro]
        set edited ""
        set at 0
        foreach {pin_whole pin_name} $pins {
            set pin_name [string range $macro {*}$pin_name]
            set pin_start [lindex $pin_whole 0]
            regexp -indices -start $pin_start -line "^  END [string map {\[ \\\[ \] \\\] . \\.} $pin_name]$" $macro pin_end
            set pin [string range $macro $pin_start [lindex $pin_end 1]]
            if {[regexp -line {^\s*DIRECTION INPUT ;} $pin] && ![regexp -line {^\s*USE (POWER|GROUND) ;} $pin]
                && ![regexp {ANTENNAGATEAREA} $pin]} {
                regsub -line {^(\s*)DIRECTION INPUT ;$} $pin "&\n\\1ANTENNAGATEAREA $sram_antenna_gate_area ;" pin
                lappend added $name/$pin_name
            }
            append edited [string range $macro $at [expr {$pin_start - 1}]] $pin
            set at [expr {[lindex $pin_end 1] + 1}]
        }
        set macro "$edited[string range $macro $at end]"
    }
    append output $macro
    set position [expr {$stop + 1}]
}
append output [string range $text $position end]
if {$antenna_cells ne $antenna_cell_masters || $removed != [llength $antenna_cells]} {
    puts stderr "antenna cells: found [join $antenna_cells {, }] with $removed gate areas, expected [join $antenna_cell_masters {, }] with one each"
    exit 1
}
write_text $target_folder/[file tail $source] $output
puts "$target_folder/[file tail $source]: $macros macros, gate area taken off [join $antenna_cells {, }],\
    $sram_antenna_gate_area um2 added on [llength $added] signal inputs[expr {[llength $added] ? ": [join $added {, }]" : ""}]"
