# Taveta-IRC two-lane derivative (LANES = 2), limits from the specification's targets
# (SS with OCV; hold also at FF)
kind = "block"
kit = "asap7"
# twice the planned size at LANES = 2 (about 62,000 cells by synthesis)
cells = 124000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge: input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

# east edge: output stream to the detector
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# sustained whitening rate, resource elements per microsecond at four layers: 50 for each lane
[[goal]]
figure = "bench_re_per_us"
min = 100.0

# input handshake to output handshake of one vector
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# last residual of a symbol to the refresh of every group's factor
[[goal]]
figure = "bench_max_refresh_cycles"
max = 4096

# outline fixed at the derivative's first synthesis: 231.552 x 144.720 um, 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33509.0
max = 33511.0
