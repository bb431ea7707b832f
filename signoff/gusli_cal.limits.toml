kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The IR analysis takes every SRAM at no less than the specification's estimate at 900 MHz: 1.5 mW
# per 256x32 and 2.5 mW per 256x64 or 128x64. The kit's SRAM model with the workload's activity gives
# about 2.55 mW to a macro accessed every cycle (2.69 pJ a cycle and 0.13 mW leakage), but far less to
# one accessed a few times a step, and such a macro must be brought up to its estimate.

[[timing.clock]]
name = ["clk_fast"]
modes = ["fast", "mon"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["clk_safe"]
modes = ["fast", "mon"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_cap"]
modes = ["fast", "mon"]
period_ns = 6.25
uncertainty_ns = [0.008, 0.1875]

[[timing.clock]]
name = ["pclk"]
modes = ["fast", "mon"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["cap_*"]
modes = ["fast", "mon"]
input_ns = [0.0, 2.8]
against = "pin"

[[timing.port]]
name = ["rf_*", "alarm*"]
modes = ["fast"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rf_*", "alarm*"]
modes = ["mon"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["apb_*"]
modes = ["fast", "mon"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_fft_cycles"
max = 2650

# Outline at 53% starting utilization of the frozen netlist's cells and SRAMs, 1.3:1
[[goal]]
figure = "die_area_um2"
max = 30500
