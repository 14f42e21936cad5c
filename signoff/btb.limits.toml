kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# WEST: FETCH ADDRESSES AND PREDICTIONS
[[timing.port]]
name = ["fetch*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["pred*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# NORTH AND SOUTH: LINE BUS
[[timing.port]]
name = ["line_in*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["line_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# EAST: RETIREMENT UPDATES AND AXI4-LITE
[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_r*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# EVERY OTHER PORT, BY MODE
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_writes_per_cycle"
min = 1.0

# DECODE RATE
# A line takes 64 / DECODE_POSITIONS cycles in the shadow decoder.
[[goal]]
figure = "decode_position_cycles"
value = "bench_decode_cycles_per_line * bench_decode_positions"
max = 64

# OUTLINE
# Fixed at RTL freeze from the synthesized area at 52% starting
# utilization, 1.2 times as wide as tall.
[[goal]]
figure = "die_area_um2"
max = 45310

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21
