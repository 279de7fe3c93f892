# Moorhen-BB chip level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 12000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Core clock: 117.5 MHz in operation and MBIST, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Forwarded clocks: clk divided by 5, to the radios and to the host
[[timing.clock]]
name = ["sclk*", "hclk_tx"]
modes = ["func", "mbist"]
period_ns = 42.55
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["sclk*", "hclk_tx"]
modes = ["shift"]
period_ns = 200.0
uncertainty_ns = [0.05, 0.25]
optional = true

# Host receive clock, asynchronous to clk
[[timing.clock]]
name = "hclk_rx"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk_rx"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

# Radio pins: 65% of the 42.55 ns sclk period each way
[[timing.port]]
name = ["rf*"]
modes = ["func", "mbist"]
input_ns = [0.0, 27.7]
output_ns = [0.0, 27.7]
driver = "sg13g2_buf_4"
load_ff = 10000

# Host link: input against hclk_rx, output against the forwarded hclk_tx
[[timing.port]]
name = ["host_rxd*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["host_txd*", "host_irq", "host_sync"]
modes = ["func", "mbist"]
output_ns = [0.0, 17.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Clock, reset and test pins, and the forwarded clock outputs
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Scan shift at 25 MHz: the tester changes every input 5 to 10 ns after
# the rising edge of clk at its pin, and strobes outputs in the last 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [12.5, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput: one I/Q sample every 15 core cycles on every track
[[goal]]
figure = "bench_sample_cycles"
max = 15

# MBIST: all eight macros in one run
[[goal]]
figure = "bench_mbist_cycles"
max = 25000

# Outline at RTL freeze: a square core at 53% utilization of the standard
# cells and SRAMs of both levels (1,402,245 um2 routed), 1,626.6 um a side,
# inside the 363 um pad-ring margin; the window is 52% to 54%
[[goal]]
figure = "die_area_um2"
min = 5460000
max = 5610000
