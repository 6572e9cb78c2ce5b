source flow/settings.tcl

set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_$sram_corner.lib
set target build/flow/lib/[file tail $source]
file mkdir [file dirname $target]

set input [open $source]
set text [read $input]
close $input

# The 0.04 ns limit on addr0, wmask0 and addr1 stops repair_design at ss
# (RSZ-0090). OpenSTA takes no set_max_transition on a pin (STA-0100), so the
# run-time copy carries the limit that the flow repairs to.
set replaced [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $text \
    "\\1$sram_pin_max_transition\\2" text]
if {$replaced != 3} {
    puts stderr "expected 3 limits of 0.04 ns in $source (addr0, wmask0, addr1), found $replaced"
    exit 1
}

set output [open $target.tmp w]
puts -nonewline $output $text
close $output
file rename -force $target.tmp $target
puts "$target: $replaced pin limits set to $sram_pin_max_transition ns"
