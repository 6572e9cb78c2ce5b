include = ["signoff/fde.limits.toml", "signoff/fde_sources.toml"]
design = "design.json"
patience = 4

# The database judged; stage = "place" or "cts" judges an earlier one while
# working, and flow names another build folder
[vars]
stage = "final"
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# OUTLINE
# The die of the specification's floorplan: the SRAMs and run r09-l2's
# placed cells with taps at 46% utilization, about 4:1 (5,472 x 1,376 um)
[[goal]]
figure = "die_area_um2"
max = 7529472.0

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
# The kit's abstract with a gate area on each input pin, written at run
# time by flow/antenna_lef.tcl (make antenna-lef), so that nets into the
# SRAMs are held to the antenna rule
lef = "$flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in and scan_en unread"

# POWER
# The workload run gives the activity. The feed points are in the generated
# signoff/fde_sources.toml.
[power]
workload = "test=workload"
