# Run-time copy of the SRAM's abstract with antenna gate areas. The kit's
# LEF states no gate area on the SRAM's inputs, so neither the flow's
# antenna repair nor the sign-off antenna check would see the nets that
# end there. Each input pin gets ANTENNAGATEAREA, as 'signoff help closing'
# advises for sky130 SRAMs. The copy lies under build/, outside the
# repository.
source flow/settings.tcl
source flow/settings_back.tcl

set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set target build/flow/lef/[file tail $source]
file mkdir [file dirname $target]

set input [open $source]
set text [read $input]
close $input

set expected [regexp -all -line {^\s*DIRECTION INPUT ;} $text]
set inputs [regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} $text \
    "&\n\\1ANTENNAGATEAREA $sram_antenna_gate_area ;" text]
if {$inputs == 0 || $inputs != $expected} {
    puts stderr "antenna gate area added to $inputs of $expected SRAM input pins"
    exit 1
}

set output [open $target.tmp w]
puts -nonewline $output $text
close $output
file rename -force $target.tmp $target
puts "$target: gate area $sram_antenna_gate_area um2 on $inputs input pins"
