yosys -import
source flow/settings.tcl

set build build/flow
set reports $build/reports
file mkdir $reports
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_setup.lib
set sram_lib $pdk/sky130_sram_macros/lib/${sram_master}_$sram_corner.lib
if {[info exists ::env(RTL_LIST)]} { set rtl_list $::env(RTL_LIST) }

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# READ
# Cells and SRAM come in as black boxes, so that the clock gates and the
# macros that the RTL instantiates stay as written.
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
set list [open $rtl_list]
foreach line [split [read $list] \n] {
    set path [string trim $line]
    if {$path eq "" || [string index $path 0] eq "#"} continue
    read_verilog -sv $path
}
close $list
hierarchy -check -top $design -chparam LANES $lanes

# UNITS
# Each unit stays a module of its own up to mapping, so that ABC maps each
# alone (see MAPPING). The names of derived modules carry their parameters,
# so a unit is found by its module name inside them.
foreach module [concat $abc_units $abc_own_script_modules] {
    select -assert-any *$module*
    setattr -mod -set keep_hierarchy 1 *$module*
}

# COARSE
set coarse_options {}
if {$booth} { lappend coarse_options -booth }
synth -top $design -flatten {*}$coarse_options -run :fine

# FINE
# The fine step of synth runs opt -full, whose opt_share turns two adders
# in front of a mux into one adder behind it. In each lane that put the
# 21-bit score add after the 34-bit compare, 10.7 ns of logic at ss in run
# r08, so the step is written out here without opt_share.
opt -fast -full
memory_map
opt -mux_undef -mux_bool -undriven -fine
techmap -map +/techmap.v -map $adder_map
opt -fast
synth -top $design -flatten -noabc -run check:

# REGISTER NAMES
# Each flop is named after the register bit that it holds, so that the
# names survive into layout for equivalence and scan.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints
# ABC's default mapper (&nf) recovers area on paths that it judges fast
# enough, and mapped the integral's parallel-prefix carries to a nine-stage
# maj3 ripple, 8.7 ns at ss before any wire (design review DR25). The
# modules in abc_own_script_modules are mapped with the structural choices
# of dch and the delay-driven map instead, which keep the prefix carries;
# the whole design mapped that way costs about 8,000 cells, so the other
# units keep the default. Mapped unit by unit, the trials of
# runs/r19_synthesis.rst came out with fewer cells and better lane slack
# than in one piece. ABC's result for a unit still moves with a change in
# another unit's RTL, so a figure holds only for the netlist it was read
# on.
set script [open $build/abc_own.script w]
puts $script [join [list strash "&get -n" "&fraig -x" "&put" dc2 strash "dch -f" \
    "map -D $abc_delay_ps" "buffer -p" "upsize -D $abc_delay_ps" "dnsize -D $abc_delay_ps" "stime -p"] \n]
close $script
foreach module $abc_own_script_modules {
    abc -liberty $cell_lib -constr $build/abc.constr -script $build/abc_own.script {*}$dont_use_args *$module*
}
abc -D $abc_delay_ps -liberty $cell_lib -constr $build/abc.constr {*}$dont_use_args
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top $design
splitnets
opt_clean -purge
hilomap -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $reports/synth_check.rpt check -assert
tee -o $reports/synth_stat.rpt stat -liberty $cell_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
