source flow/settings.tcl

# Signals allowed onto met5 and the tilted row turned upright
set signal_layers {met1 met2 met3 met4 met5}
set macro_orient {north R0 south R0}
