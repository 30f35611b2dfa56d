# Agraffe-G2D: the specification's limits for the level agraffe_g2d (flat block)
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling, twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Clocks by mode. Shift runs both clock ports at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in func, counted from the mean clock arrival at the registers.
# A stream's budget holds for its tready in the other direction too.
[[timing.port]]
name = ["src_*", "dst_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["srch_*", "dsth_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["out_*", "outh_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Static IR drop is judged at SS, with the RAM powers at full rate.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.0

# Sustained output rate at unity scale, printed by the bench's workload run.
# Two lanes, set from trial synthesis, finish one block every 8 cycles.
[[goal]]
figure = "bench_unity_cycles_per_block"
max = 8.0

# Outline, fixed at RTL freeze: a die of 168.480 x 202.230 um, which 53%
# utilization at aspect 1:1.2 gave for the frozen two-lane RTL.
[[goal]]
figure = "die_area_um2"
min = 34071.70
max = 34071.72
