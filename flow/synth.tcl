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
abc -D $abc_delay_ps -liberty $cell_lib -constr $build/abc.constr {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $reports/synth_check.rpt check -assert
tee -o $reports/synth_stat.rpt stat -liberty $cell_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
