# The ECO's own limits come first. For each clock the first matching
# [[timing.clock]] entry binds, so its hold uncertainty of 0.06 ns would be
# shadowed by the locked 0.04 ns if it came after them. The transition
# limit of 1.0 ns can't be stated here, because the locked file sets
# timing.max_slew_ns to 1.5 and a second value is refused. The ECO's SDCs
# set it, and electrical holds the design to the SDC's limit.
include = ["signoff/fde_eco.limits.toml", "signoff/fde.limits.toml", "signoff/fde_sources.toml"]
design = "design.json"
patience = 4

# The ECO judged against the base it started from; -D eco=FOLDER or
# -D base=FOLDER judge other build folders
[vars]
base = "build/flow"
eco = "build/flow/eco"

# The ECO's netlist is proved equal to the frozen base netlist
[files]
synth = "$base/final.v"
odb = "$eco/fde_eco_slew.odb"
gds = "$eco/fde_eco_slew.gds"

# FROZEN
# Pins, ports, outline, the clock tree and the logic stay as in the base,
# and so do met5 and via4, which carry only the grid. [frozen] has no kind
# for the macros or for the rails and met4 straps alone: placement would
# also count the resized cells that legalization moves and the fill around
# them, and met1 to met4 carry the rerouted signal wires. The macros and
# the rest of the grid are judged by macros and grid, and the ECO's own
# share report counts every moved cell.
[frozen]
start = "$base/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
reason = "the automotive ECO adds buffers and delay cells and resizes cells only, on the routed base with its macros, pins, grid and clock tree frozen"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fde_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_eco_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
# The base's run-time abstract with a gate area on each input pin
lef = "$base/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits address and mask transitions to 0.04 ns, which no kit cell meets even on a bare pin; they are held to the SDC limit, and the flow drives each from a buf_8 within 20 um, which gives about 0.09 ns at ss"

# PORT BUDGETS OF THE SHIFT MODE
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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "the four-phase request and acknowledge levels of the register port, each through an fde_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through fde_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage_1", "u_reg_reset.stage_2"]
modes = ["func"]
reason = "register-domain reset pin, asserted asynchronously and released through fde_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_2"]
reason = "the synchronized core reset, read in the register domain through an fde_sync for REG_STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_wdata", "u_regs.held_write"]
reason = "held in reg_clk flops from before the request level rises until the acknowledge returns; the core copies them once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held in clk flops from before the acknowledge level rises until the request falls; the register domain copies them once it sees the synchronized acknowledge"

# SCAN
# The base netlist already holds the chains, so equivalence compares them too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the eight chains are stitched after global placement of the base; the RTL ties scan_out low and leaves scan_in and scan_en unread"

# POWER
[power]
workload = "test=workload"
