# LAUDATION-DPT full-rate derivative dpt_4l: limits from the specification of the derivative
# Revision C at four clip lanes. Clocks, modes, corners, port budgets, layers, IR drop and the
# throughput goals are those of dpt. The outline is the derivative's own, so revision A's
# die-area goal does not apply, and the lane count is held at four.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling at twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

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
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "cfg_clk*"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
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
[[goal]]
figure = "bench_clip_lanes"
min = 4
max = 4

# outline: the derivative's own die, 1.6:1 with the wide side north-south
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.59
max = 1.61
