# Llanquihue-UBR, flat block on ASAP7: the specification's targets
kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3                # per rail, with the macro power below

[power]
macro_mw.fakeram_256x64 = 3.0      # staging SRAM
macro_mw.fakeram7_2048x39 = 2.0    # modem table SRAM

[routing]
top_layer = "M7"               # M8 and M9 carry the chip's grid
top_supply_layer = "M7"

# clocks: 1.024 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ports in func: east ready 490 ps, other inputs 440 ps, outputs 390 ps
[[timing.port]]
name = ["e_ready"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ports in shift: the same shares of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: one symbol per cycle with eight bursts in flight
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 54% starting utilization of cells and macros,
# 1.1 tall to 1 wide, a die of 222.156 x 244.350 um
[[goal]]
figure = "die_area_um2"
max = 54300
