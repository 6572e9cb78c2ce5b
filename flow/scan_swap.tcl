# SCAN FLOPS
# Every sky130_fd_sc_hd__df* flop becomes its sdf* twin under the same name.
# SCE goes to scan_en. Until the chains are stitched, SCD takes the flop's
# own Q, which loads Q as a chain will and leaves no input floating.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en to drive the scan enables" }

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> flop]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} { error "[$inst getName]: no scan twin for [$master getName]" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    if {![dict exists $connections Q]} {
        set net [odb::dbNet_create $block ${name}_scan_q]
        dict set connections Q $net
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan flops: $swapped swapped"
if {$swapped == 0} { error "no flop was swapped for a scan flop" }
