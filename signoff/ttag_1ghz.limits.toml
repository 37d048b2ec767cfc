kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 placed cells

# The 1 GHz speed grade of the block: release 1.4's function, memories and
# outline with the core clock at 1000 MHz. Port budgets keep the share of the
# cycle that the 850 MHz grade's budgets take (530, 470, 640 and 590 ps of
# 1176 ps), rounded up; uncertainty and derates do not scale.

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.4              # 3% of supply at 1.25 times power-virus power

[power]                        # SRAM power for IR analysis
macro_mw = { fakeram_256x128 = 3.53, fakeram7_64x28 = 0.95 }   # the 850 MHz grade's 3.0 and 0.8 mW times 1000/850, rounded up

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.502]

[[timing.port]]
name = ["load_in_*"]
modes = ["func"]
input_ns = [0.0, 0.502]

[[timing.port]]
name = ["load_out_*"]
modes = ["func"]
output_ns = [0.0, 0.502]

# scan ports, where functional mode times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# four 256x128 and six 64x28 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 6144.0
max = 6145.2

# one quad a cycle on predicted hits to both banks
[[goal]]
figure = "bench_hit_quads_per_kcycle"
min = 1000

# worst correctly predicted hit, request to quad
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# 4 x 3.53 mW and 6 x 0.95 mW set on the macros, plus the switching of the nets they drive
[[goal]]
figure = "macro_power_mw"
min = 19.81
max = 20.8

# the 850 MHz grade's outline, 134.46 x 186.57 um, so that the faster grade drops into the same slot
[[goal]]
figure = "die_area_um2"
min = 24800
max = 25400
