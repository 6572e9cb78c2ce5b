source flow/settings.tcl

set build build/flow
set reports $build/reports
file mkdir $reports

# KIT
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_lef $pdk/sky130_sram_macros/lef/$sram_master.lef
set cell_lib(ss) $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_setup.lib
set cell_lib(ff) $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_hold.lib
set sram_lib $build/lib/${sram_master}_$sram_corner.lib   ;# run-time copy, see sram_lib.tcl

set_thread_count $threads

proc read_views {} {
    global tech_lef cell_lef sram_lef cell_lib sram_lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners ss ff
    foreach corner {ss ff} {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $sram_lib
    }
}

proc set_parasitic_layers {} {
    global clock_layer
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer $clock_layer
}

proc dont_use_cells {} {
    global dont_use
    foreach pattern $dont_use { set_dont_use [get_lib_cells */$pattern -quiet] }
}

# Any warning while the SDC is read, such as a name that matches nothing,
# stops the stage, because OpenSTA only warns and drops the constraint. The
# flow's own reading leaves the test controls free, see the functional SDC.
proc read_constraints {path {flow 1}} {
    if {$flow} { set ::flow_test_free 1 }
    set failed [catch { tee -variable log -quiet [list read_sdc $path] } message]
    unset -nocomplain ::flow_test_free
    puts $log
    if {$failed} { error "reading $path failed: $message" }
    set warnings [regexp -all -line -inline {^.*(Warning|Error|\[WARNING|\[ERROR).*$} $log]
    if {[llength $warnings]} {
        error "reading $path gave [llength $warnings] warnings:\n[join $warnings \n]"
    }
}

# Endpoints without a check, inputs and outputs without a delay, clocks
# that reach nothing and loops all stop the stage.
proc check_constraints {tag} {
    global reports
    tee -variable log {check_setup -verbose}
    set report [open $reports/$tag.check_setup.rpt w]
    puts $report $log
    close $report
    if {[string trim $log] ne ""} {
        error "check_setup is not clean, see $reports/$tag.check_setup.rpt"
    }
}

proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
}
