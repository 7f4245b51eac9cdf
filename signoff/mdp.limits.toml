kind = "block"
kit = "asap7"
cells = 96000    # ceiling for the size check, twice the estimate of 48,000 cells; the design itself is sized to the estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ldp_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "stp_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "rdy_*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "squash_*"
modes = ["func"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_loads_per_cycle"
min = 4.0

# Outline frozen with the RTL: 213.84 x 106.92 um, 2:1 at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 22864

# Utilization of the frozen outline: cells, taps and macros over the die, spare cells counted
[[goal]]
figure = "utilisation_pct"
max = 56.0
