# HOMUX sign-off limits for its first functional ECO, the same as the design's own

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 standard cells, because synthesis settings alone move the count by half
cells = 62000

# Setup at slow with OCV, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock, 6 x 19.44 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.5734
uncertainty_ns = [0.05, 0.2572]

# Add and transmit clocks, 77.76 MHz, asynchronous to the core
[[timing.clock]]
name = ["add_clk"]
modes = ["func"]
period_ns = 12.8601
uncertainty_ns = [0.05, 0.3858]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 12.8601
uncertainty_ns = [0.05, 0.3858]

# Forwarded line clock, generated on its output pad from the transmit clock
[[timing.clock]]
name = ["line_clk"]
modes = ["func"]
period_ns = 12.8601
uncertainty_ns = [0.05, 0.3858]

# Scan shift at 25 MHz on all three clock pads
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Add bus, against the add clock at its pad
[[timing.port]]
name = ["add_*"]
modes = ["func"]
input_ns = [1.0, 5.8]
against = "pin"

# Line bus, against the forwarded clock at its pad
[[timing.port]]
name = ["line_*"]
modes = ["func"]
output_ns = [0.0, 8.4]
against = "pin"

# Tester ports in scan shift, a quarter of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "pin"

# Board load on every output
[[timing.port]]
name = ["*"]
load_ff = 5000

# Drop 2% per rail at 1.25 times peak-workload power, that is 1.6% at the workload's own power
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Line rate, 2,488.32 Mb/s, from the workload run's FIGURE line_mbps
[[goal]]
figure = "bench_line_mbps"
min = 2488.32

# Die fixed at RTL freeze: 2,800 um square, from 52% core utilization of the placed design,
# which is larger than the pad ring's 2,700 um
[[goal]]
figure = "die_area_um2"
max = 7840000
