# Pinite-TEQ specification limits

kind = "block"
kit = "sky130hd"

# Ceiling on the synthesized size: twice the corrected estimate of 131,000 cells at TAPS = 2.
# The first estimate of 38,000 assumed about 310 cells a multiplier; the first synthesis at the
# smallest tap count gave 130,816 cells.
cells = 262000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Each SRAM counts at 3 mW on top of its Liberty power
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 13.333

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 41.658
uncertainty_ns = [0.05, 1.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Scan shift: every flop on clk_core at 25 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Lane receivers
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [2.0, 18.0]

# Decoder links
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["apr_*"]
modes = ["func"]
input_ns = [0.0, 6.7]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads on every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Sustained throughput at three iterations
[[goal]]
figure = "bench_block_cycles"
max = 790

# Outline at RTL freeze: 3,541.08 x 2,224.96 um, which 46% starting utilization gives the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 7879000
