# pfe: the specification's limits for sign-off

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0             # Gray pointer buses and other mac_rx_clk crossings: one core period

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "mac_rx_clk"
modes          = ["func"]
period_ns      = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports

[[timing.port]]
name      = ["mac_rx_*"]
modes     = ["func"]
input_ns  = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name      = ["dma_credit"]
modes     = ["func"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = ["dma_*"]
modes     = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for IR analysis

[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeram_256x64 = 5.0, fakeram_256x128 = 8.0 }

# Bench goals

[[goal]]
figure = "bench_beats_per_cycle"
min    = 0.78

[[goal]]
figure = "bench_latency_cycles"
max    = 24

# Outline at RTL freeze: 54% of the core less the keep-out, width 1.5 x height,
# die 233.982 x 157.410 um

[[goal]]
figure = "die_area_um2"
max    = 36832
