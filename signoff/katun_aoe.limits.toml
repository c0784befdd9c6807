# ----------------------------------------------------------------------------
# katun_aoe.limits.toml  Katun-AOE sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling, twice the planned 48,000 cells
cells = 96000

[limits]
# 3% per rail at 1.25 times the power-virus power. Static drop is linear in
# the load current, so the bar at the virus power itself is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[timing]
# Crossings and asynchronous inputs, bounded by the faster clock
max_delay_ns = 1.0

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "host_clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------------

# Ingress, north edge, core clock
[[timing.port]]
name      = "s_axis_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Egress, south edge, host clock
[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Tester, scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Neighbouring blocks' drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Power, routing and throughput
# ----------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# One event in and one response out per core cycle, in every sustained run
# that prints these figures (the power virus among them)
[[goal]]
figure = "bench_min_events_per_cycle"
min    = 0.999

[[goal]]
figure = "bench_min_responses_per_cycle"
min    = 0.999

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 329.022 x 72.900 um: 50% utilization of the area free of macros and halos
# for the frozen netlist, at 4.5:1 (Katun-AOE Specification, section 5.1)
[[goal]]
figure = "die_area_um2"
min    = 23985.0
max    = 23986.5
