# The specification's limits for the PFR engine, one flat level.

kind = "block"
kit = "asap7"
cells = 100000                 # judged at 1.5 times, 150,000; trial synthesis gave about 138,000 at WINDOW_DEPTH 16

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # M8 and M9 carry the chip grid
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.909           # crossings between clk and ring_clk, and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0               # register ring at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "wr_*"                  # write ingress; the write buffer sits across the die
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "rb_*"                  # read-back from the ECC decoder
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "st_*"                  # program status, one byte per channel
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "egr_*"                 # program egress to the channel sequencers
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "map_*"                 # map updates
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "ring_in_*"             # register ring
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
corner = "SS"                  # the static drop is judged at SS, 0.63 V, 100 C, as every target
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 0.5
macro_mw.fakeram7_64x28 = 0.5

[[goal]]
figure = "bench_sustained_beats_pct"     # FIGURE sustained_beats_pct from the sustained workload
min = 100

[[goal]]
figure = "bench_parity_writeback_max_cycles"   # FIGURE parity_writeback_max_cycles, ingress acceptance to bank write
max = 8

[[goal]]
figure = "macro_area_um2"      # 16 x 256x128, 2 x 256x64, 256x32 and 64x28
min = 24315

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: die 402.84 x 201.42 um, core 398.52 x 199.26 um
max = 81141
