# Face detection engine, automotive ECO: the targets that tighten the
# base's locked limits
kind = "block"
kit = "sky130hd"

# CLOCKS
# Hold uncertainty of 0.06 ns at every corner and in both modes, setup as
# in the base
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.36]
