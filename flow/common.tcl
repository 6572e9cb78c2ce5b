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

# SRAM PIN NEIGHBOURS
# The placement stage puts a strong driver within reach of every SRAM
# address and mask pin and holds a cell beside every SRAM data output. In
# run r18 the later stages undid both: repair hung a clkbuf_1 between a
# driver and u_band.u_upright_0/addr1[5] (0.256 ns against 0.15 ns), moved
# 27 drivers beyond 20 um, and left a data output 40.8 um from its cell
# (design review DR27, DR28). From the end of placement on, those cells
# keep their place, and the nets between them and the SRAM pins are left
# alone by repair. The cells themselves may be resized: a dont-touch
# capture flop stopped the tree stage's hold repair (RSZ-3009), which
# wanted a buffer before its scan input. DEF carries no dont-touch mark, so
# each stage that reads a database sets them again.
proc hold_sram_neighbours {} {
    global sram_master
    set block [ord::get_db_block]
    set cells 0
    set nets 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(addr[01]|wmask0|dout[01])\[} $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set output [string match dout* $pin]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                set cell [$other getInst]
                if {[string match *conb* [[$cell getMaster] getName]]} continue
                if {[$cell getPlacementStatus] eq "PLACED"} {
                    $cell setPlacementStatus FIRM
                    incr cells
                }
            }
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                incr nets
            }
        }
    }
    puts "SRAM pin neighbours: $cells cells fixed in place and $nets nets held"
}
