# SETTINGS
# Each can be set before this file is sourced
foreach {setting value} [list \
    scan_core_clock clk \
    scan_register_clock reg_clk \
    scan_core_chains 7 \
    scan_enable_port scan_en \
    scan_in_port scan_in \
    scan_out_port scan_out \
    scan_sync_first {\.stage_1(\$|$)} \
    scan_chain_file $build/scan_chains.txt] {
    if {![info exists $setting]} { set $setting $value }
}

set block [ord::get_db_block]

# SOURCES
# Walks back from a net through buffers, and through clock gates from GCLK
# to CLK, to the input port that drives it. Returns "" for anything else.
proc scan_source {net} {
    global scan_sources
    set id [$net getId]
    if {[info exists scan_sources($id)]} { return $scan_sources($id) }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input NULL
        if {[regexp {__s?dlclkp_} $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
            set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set source [scan_source [$input getNet]]
        }
    }
    set scan_sources($id) $source
    return $source
}

# SCAN FLOPS
array unset scan_sources
set core_flops {}
set register_flops {}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    if {[$master findMTerm Q] eq "NULL"} { error "[$inst getName]: [$master getName] has no Q output" }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [scan_source $clock_net]}]
    if {$clock eq $scan_core_clock} {
        lappend core_flops $inst
    } elseif {$clock eq $scan_register_clock} {
        lappend register_flops $inst
    } else {
        lappend unclocked "[$inst getName] ([expr {$clock eq "" ? "no port" : $clock}])"
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops are clocked by neither clock:\n[join [lrange $unclocked 0 9] \n]"
}
if {[llength $core_flops] < $scan_core_chains || [llength $register_flops] == 0} {
    error "too few scan flops: [llength $core_flops] on $scan_core_clock, [llength $register_flops] on $scan_register_clock"
}

# REGIONS
# The core flops are cut into chains of equal count by x, so every chain owns
# a slice of the die's length.
proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst $core_flops {
    lappend placed [list $inst {*}[scan_centre $inst]]
}
set placed [lsort -integer -index 1 $placed]
set regions {}
set total [llength $placed]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    lappend regions [list $scan_core_clock [lrange $placed $first $last]]
}
set placed {}
foreach inst $register_flops {
    lappend placed [list $inst {*}[scan_centre $inst]]
}
lappend regions [list $scan_register_clock $placed]

# ORDER
# Each region is walked in vertical strips, up one strip and down the next,
# starting from the side that faces its scan_in pin. A strip width of
# sqrt(3 A / n) keeps the walk shortest when n flops spread evenly over the
# area A.
set die [$block getDieArea]
set chains {}
set chain 0
foreach region $regions {
    lassign $region clock placed
    set xs [lsort -integer [lmap entry $placed { lindex $entry 1 }]]
    set ys [lsort -integer [lmap entry $placed { lindex $entry 2 }]]
    set west [lindex $xs 0]
    set east [lindex $xs end]
    set area [expr {double($east - $west + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set strip [expr {max(1, round(sqrt(3.0 * $area / [llength $placed])))}]

    set pin [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$pin eq "NULL"} { error "no port $scan_in_port\[$chain\]" }
    set pin_x [expr {([$die xMin] + [$die xMax]) / 2}]
    if {[llength [$pin getBPins]]} {
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set start [expr {abs($pin_x - $west) <= abs($pin_x - $east) ? $west : $east}]

    set keyed {}
    foreach entry $placed {
        lassign $entry inst x y
        set column [expr {abs($x - $start) / $strip}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}] $x]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
        lindex $entry 0
    }]

    # A chain that ends on a synchronizer's first stage puts a second load on
    # that stage, so the last flop that is not a first stage moves to the end.
    if {[regexp $scan_sync_first [[lindex $order end] getName]]} {
        set index [llength $order]
        while {[incr index -1] >= 0} {
            if {![regexp $scan_sync_first [[lindex $order $index] getName]]} break
        }
        if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
        set order [list {*}[lreplace $order $index $index] [lindex $order $index]]
    }

    lappend chains [list $chain $clock $order]
    incr chain
}

# SCAN ENABLE
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} { error "no net on port $scan_enable_port" }
set rewired 0
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne "NULL" && [scan_source [$enable getNet]] eq $scan_enable_port} continue
        $enable disconnect
        $enable connect [$enable_port getNet]
        incr rewired
    }
}
puts "scan enables: $rewired connected to $scan_enable_port"

# STITCH
proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

foreach entry $chains {
    lassign $entry chain clock order
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
    }
    if {[llength [$net getITerms]]} { error "[$port getName] already has loads, the chains may be stitched already" }
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [scan_q_net $inst]
    }
}

# SCAN OUTPUTS
# Each scan_out bit is tied off, possibly behind a port buffer. The input
# nearest the tie moves to the last Q of the chain, and a tie left with no
# connection is removed.
foreach entry $chains {
    lassign $entry chain clock order
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on port $scan_out_port\[$chain\]" }
    set sink $port
    set net [$port getNet]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { error "[$port getName] has no driver" }
        set tie [$driver getInst]
        set master [[$tie getMaster] getName]
        if {$master eq [lindex $tie_cell 0]} break
        if {![regexp {__(buf|clkbuf)_\d+$} $master]} {
            error "[$port getName] is driven by [$tie getName] ($master), not by a tie"
        }
        set sink [$tie findITerm A]
        set net [$sink getNet]
    }
    $sink disconnect
    $sink connect [scan_q_net [lindex $order end]]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        $driver disconnect
        odb::dbNet_destroy $net
    }
    set used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr used }
    }
    if {!$used} { odb::dbInst_destroy $tie }
}

# CHAIN FILE
# One line a chain: index, clock, length, then the flops from scan_in to scan_out
file mkdir [file dirname $scan_chain_file]
set output [open $scan_chain_file w]
foreach entry $chains {
    lassign $entry chain clock order
    puts $output [join [list $chain $clock [llength $order] {*}[lmap inst $order { $inst getName }]]]
    puts "scan chain $chain: $clock, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $output
puts "scan chains: [llength $chains] written to $scan_chain_file"
