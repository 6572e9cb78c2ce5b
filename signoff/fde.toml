include = "signoff/fde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits address and mask transitions to 0.04 ns, which no kit cell meets even on a bare pin; they are held to the SDC limit, and the flow drives each from a buf_8 within 20 um, which gives about 0.09 ns at ss"

# PORT BUDGETS OF THE SHIFT MODE
# The locked budgets cover the functional mode. In shift mode both clocks run
# at 40 ns and the ports keep their functional budgets.
[[timing.port]]
name = ["pix_*", "det_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]
