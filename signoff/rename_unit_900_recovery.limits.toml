# Rename and allocate unit, 900 MHz grade, power-recovered layout with spare cells: the grade's limits
# with goals on power and cell area

kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                    # static, per rail

[routing]
top_layer = "M7"                     # metal stack ends at M7
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.271   # checkpoint macro estimate, 1.2 mW at 850 MHz scaled to 900 MHz
macro_mw.fakeregfile_64x64 = 2.118   # history buffer macro estimate, 2.0 mW at 850 MHz scaled to 900 MHz

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                    # 900 MHz, one eighth of the DDR5-7200 transfer rate
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                     # 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORTS, FUNCTIONAL MODE
# Each budget keeps the share of the cycle that it has at 850 MHz, since the blocks on both sides
# of a port are closed at the faster clock too. Rounded up, so the block never gets more time.

[[timing.port]]
name = ["decode_*", "config_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["decode_ready"]
modes = ["func"]
output_ns = [0.0, 0.558]

[[timing.port]]
name = ["dispatch_*"]
modes = ["func"]
output_ns = [0.0, 0.605]

[[timing.port]]
name = ["commit_*", "flush_*", "release_*"]
modes = ["func"]
input_ns = [0.0, 0.558]

[[timing.port]]
name = ["fill_in*"]
modes = ["func"]
input_ns = [0.0, 0.501]

[[timing.port]]
name = ["fill_out*"]
modes = ["func"]
output_ns = [0.0, 0.501]

[[timing.port]]
name = ["*"]                         # ports without a budget of their own take the tightest given
modes = ["func"]
input_ns = [0.0, 0.558]
output_ns = [0.0, 0.605]

# PORTS, SCAN SHIFT MODE

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# DRIVERS AND LOADS, EVERY MODE

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_uops_per_cycle"      # sustained workload, caps not binding
min = 3.8

[[goal]]
figure = "bench_rename_latency_cycles"   # decode pins to dispatch pins
max = 4

[[goal]]
figure = "bench_restore_latency_cycles"  # flush at the pins to restored map
max = 4

[[goal]]
figure = "die_area_um2"              # the outline of releases 1.0 to 1.2, so the layout drops into the same place
min = 21120
max = 21200

[[goal]]
figure = "power_mw"                  # TT workload, macros at their estimates; release 1.2 36.83 mW
max = 35.8

[[goal]]
figure = "cell_area_um2"             # standard cells with the spares; release 1.2 8,962.8 um2
max = 8850
