# Putty-RBT limits from the specification. Names of modes, clocks and port
# prefixes follow the architecture. Timing holds at the SS corner with OCV,
# hold also at FF.
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4               # 3% per rail at 1.25 x virus power, judged at 1 x virus power

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power from the bumps

[power]
workload = "test=virus"         # the power virus run of the bench
from_ns = "virus_start_ns"      # steady virus traffic only, not fill and drain
to_ns = "virus_end_ns"
corner = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x28 = 0.8 }   # one access per cycle, on top of Liberty's own

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0                 # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode
[[timing.port]]
name = ["cmd_*", "disp_*"]      # command processor and dispatcher, west edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["be_*", "l2_*"]         # render back-end and L2, south edge
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "d2d_*"                  # die-to-die adapter at the die edge, east
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "ahb_*"                  # AHB-Lite on the fabric clock, north edge
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Every other port in every mode, and drivers and loads on all ports, clocks included
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained throughput of the workload run
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_notifications_per_kcycle"
min = 990

# Outline at RTL freeze: 52% starting utilization, 1.4 to 1
[[goal]]
figure = "die_area_um2"
max = 25000
