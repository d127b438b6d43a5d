# LAUDATION-DPT 1.2 GHz speed grade: limits from the specification of the grade
# Function, modes and corners are those of release 1.0.1. The core clock is 0.833 ns, the
# register clock half of it and scan shift unchanged. Port budgets, uncertainty and OCV keep their
# released values in ps. Macro power scales with the clock. The outline is revision B's.
kind = "block"
kit = "asap7"
cells = 100000                    # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3
size_ratio = 1.0                  # the synthesized netlist holds at most 'cells'

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.4    # 3.0 mW at 1.06 GHz, scaled to 1.2 GHz
macro_mw.fakeram7_64x256 = 1.7    # 1.5 mW at 1.06 GHz, scaled to 1.2 GHz
macro_mw.fakeregfile_64x64 = 1.7

# corners
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "cfg_clk*"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional interfaces
[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
[[timing.port]]
name = "leaf_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
# csr_phase is a core_clk output to the AXI4-Lite master, which runs on core_clk, so it keeps
# the share of the core period that it has at 1.06 GHz (755 of 943 ps)
[[timing.port]]
name = "csr_phase"
modes = ["func"]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clock, reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput, from the workload and latency runs
[[goal]]
figure = "node_step_rate"
value = "bench_loaded_steps * 4 / (bench_loaded_cycles * bench_clip_lanes)"
min = 1.0
[[goal]]
figure = "build_cycles_per_triangle"
value = "bench_build_cycles / bench_build_triangles"
max = 65
[[goal]]
figure = "bench_step_latency"
max = 9

# outline: revision B's die, 143.424 x 214.92 um
[[goal]]
figure = "die_area_um2"
max = 30825
[[goal]]
figure = "die_width_um"
min = 143.424
max = 143.424
[[goal]]
figure = "die_height_um"
min = 214.92
max = 214.92
