include = "signoff/pinite_teq.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/pinite_teq/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pinite_teq/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/pinite_teq/$variant/6_final.gds"

# Static IR drop, fed where the chip's met5 grid joins the block: both ends of every met5
# strap, on the west and east die edges (VDD at y = 38.08 + 27.2 k um, VSS at y = 24.48 + 27.2 k um)
[power]
sources.VDD = [
  ["met5", 0.8, 38.08], ["met5", 3540.28, 38.08], ["met5", 0.8, 65.28], ["met5", 3540.28, 65.28],
  ["met5", 0.8, 92.48], ["met5", 3540.28, 92.48], ["met5", 0.8, 119.68], ["met5", 3540.28, 119.68],
  ["met5", 0.8, 146.88], ["met5", 3540.28, 146.88], ["met5", 0.8, 174.08], ["met5", 3540.28, 174.08],
  ["met5", 0.8, 201.28], ["met5", 3540.28, 201.28], ["met5", 0.8, 228.48], ["met5", 3540.28, 228.48],
  ["met5", 0.8, 255.68], ["met5", 3540.28, 255.68], ["met5", 0.8, 282.88], ["met5", 3540.28, 282.88],
  ["met5", 0.8, 310.08], ["met5", 3540.28, 310.08], ["met5", 0.8, 337.28], ["met5", 3540.28, 337.28],
  ["met5", 0.8, 364.48], ["met5", 3540.28, 364.48], ["met5", 0.8, 391.68], ["met5", 3540.28, 391.68],
  ["met5", 0.8, 418.88], ["met5", 3540.28, 418.88], ["met5", 0.8, 446.08], ["met5", 3540.28, 446.08],
  ["met5", 0.8, 473.28], ["met5", 3540.28, 473.28], ["met5", 0.8, 500.48], ["met5", 3540.28, 500.48],
  ["met5", 0.8, 527.68], ["met5", 3540.28, 527.68], ["met5", 0.8, 554.88], ["met5", 3540.28, 554.88],
  ["met5", 0.8, 582.08], ["met5", 3540.28, 582.08], ["met5", 0.8, 609.28], ["met5", 3540.28, 609.28],
  ["met5", 0.8, 636.48], ["met5", 3540.28, 636.48], ["met5", 0.8, 663.68], ["met5", 3540.28, 663.68],
  ["met5", 0.8, 690.88], ["met5", 3540.28, 690.88], ["met5", 0.8, 718.08], ["met5", 3540.28, 718.08],
  ["met5", 0.8, 745.28], ["met5", 3540.28, 745.28], ["met5", 0.8, 772.48], ["met5", 3540.28, 772.48],
  ["met5", 0.8, 799.68], ["met5", 3540.28, 799.68], ["met5", 0.8, 826.88], ["met5", 3540.28, 826.88],
  ["met5", 0.8, 854.08], ["met5", 3540.28, 854.08], ["met5", 0.8, 881.28], ["met5", 3540.28, 881.28],
  ["met5", 0.8, 908.48], ["met5", 3540.28, 908.48], ["met5", 0.8, 935.68], ["met5", 3540.28, 935.68],
  ["met5", 0.8, 962.88], ["met5", 3540.28, 962.88], ["met5", 0.8, 990.08], ["met5", 3540.28, 990.08],
  ["met5", 0.8, 1017.28], ["met5", 3540.28, 1017.28], ["met5", 0.8, 1044.48], ["met5", 3540.28, 1044.48],
  ["met5", 0.8, 1071.68], ["met5", 3540.28, 1071.68], ["met5", 0.8, 1098.88], ["met5", 3540.28, 1098.88],
  ["met5", 0.8, 1126.08], ["met5", 3540.28, 1126.08], ["met5", 0.8, 1153.28], ["met5", 3540.28, 1153.28],
  ["met5", 0.8, 1180.48], ["met5", 3540.28, 1180.48], ["met5", 0.8, 1207.68], ["met5", 3540.28, 1207.68],
  ["met5", 0.8, 1234.88], ["met5", 3540.28, 1234.88], ["met5", 0.8, 1262.08], ["met5", 3540.28, 1262.08],
  ["met5", 0.8, 1289.28], ["met5", 3540.28, 1289.28], ["met5", 0.8, 1316.48], ["met5", 3540.28, 1316.48],
  ["met5", 0.8, 1343.68], ["met5", 3540.28, 1343.68], ["met5", 0.8, 1370.88], ["met5", 3540.28, 1370.88],
  ["met5", 0.8, 1398.08], ["met5", 3540.28, 1398.08], ["met5", 0.8, 1425.28], ["met5", 3540.28, 1425.28],
  ["met5", 0.8, 1452.48], ["met5", 3540.28, 1452.48], ["met5", 0.8, 1479.68], ["met5", 3540.28, 1479.68],
  ["met5", 0.8, 1506.88], ["met5", 3540.28, 1506.88], ["met5", 0.8, 1534.08], ["met5", 3540.28, 1534.08],
  ["met5", 0.8, 1561.28], ["met5", 3540.28, 1561.28], ["met5", 0.8, 1588.48], ["met5", 3540.28, 1588.48],
  ["met5", 0.8, 1615.68], ["met5", 3540.28, 1615.68], ["met5", 0.8, 1642.88], ["met5", 3540.28, 1642.88],
  ["met5", 0.8, 1670.08], ["met5", 3540.28, 1670.08], ["met5", 0.8, 1697.28], ["met5", 3540.28, 1697.28],
  ["met5", 0.8, 1724.48], ["met5", 3540.28, 1724.48], ["met5", 0.8, 1751.68], ["met5", 3540.28, 1751.68],
  ["met5", 0.8, 1778.88], ["met5", 3540.28, 1778.88], ["met5", 0.8, 1806.08], ["met5", 3540.28, 1806.08],
  ["met5", 0.8, 1833.28], ["met5", 3540.28, 1833.28], ["met5", 0.8, 1860.48], ["met5", 3540.28, 1860.48],
  ["met5", 0.8, 1887.68], ["met5", 3540.28, 1887.68], ["met5", 0.8, 1914.88], ["met5", 3540.28, 1914.88],
  ["met5", 0.8, 1942.08], ["met5", 3540.28, 1942.08], ["met5", 0.8, 1969.28], ["met5", 3540.28, 1969.28],
  ["met5", 0.8, 1996.48], ["met5", 3540.28, 1996.48], ["met5", 0.8, 2023.68], ["met5", 3540.28, 2023.68],
  ["met5", 0.8, 2050.88], ["met5", 3540.28, 2050.88], ["met5", 0.8, 2078.08], ["met5", 3540.28, 2078.08],
  ["met5", 0.8, 2105.28], ["met5", 3540.28, 2105.28], ["met5", 0.8, 2132.48], ["met5", 3540.28, 2132.48],
  ["met5", 0.8, 2159.68], ["met5", 3540.28, 2159.68], ["met5", 0.8, 2186.88], ["met5", 3540.28, 2186.88],
  ["met5", 0.8, 2214.08], ["met5", 3540.28, 2214.08],
]
sources.VSS = [
  ["met5", 0.8, 24.48], ["met5", 3540.28, 24.48], ["met5", 0.8, 51.68], ["met5", 3540.28, 51.68],
  ["met5", 0.8, 78.88], ["met5", 3540.28, 78.88], ["met5", 0.8, 106.08], ["met5", 3540.28, 106.08],
  ["met5", 0.8, 133.28], ["met5", 3540.28, 133.28], ["met5", 0.8, 160.48], ["met5", 3540.28, 160.48],
  ["met5", 0.8, 187.68], ["met5", 3540.28, 187.68], ["met5", 0.8, 214.88], ["met5", 3540.28, 214.88],
  ["met5", 0.8, 242.08], ["met5", 3540.28, 242.08], ["met5", 0.8, 269.28], ["met5", 3540.28, 269.28],
  ["met5", 0.8, 296.48], ["met5", 3540.28, 296.48], ["met5", 0.8, 323.68], ["met5", 3540.28, 323.68],
  ["met5", 0.8, 350.88], ["met5", 3540.28, 350.88], ["met5", 0.8, 378.08], ["met5", 3540.28, 378.08],
  ["met5", 0.8, 405.28], ["met5", 3540.28, 405.28], ["met5", 0.8, 432.48], ["met5", 3540.28, 432.48],
  ["met5", 0.8, 459.68], ["met5", 3540.28, 459.68], ["met5", 0.8, 486.88], ["met5", 3540.28, 486.88],
  ["met5", 0.8, 514.08], ["met5", 3540.28, 514.08], ["met5", 0.8, 541.28], ["met5", 3540.28, 541.28],
  ["met5", 0.8, 568.48], ["met5", 3540.28, 568.48], ["met5", 0.8, 595.68], ["met5", 3540.28, 595.68],
  ["met5", 0.8, 622.88], ["met5", 3540.28, 622.88], ["met5", 0.8, 650.08], ["met5", 3540.28, 650.08],
  ["met5", 0.8, 677.28], ["met5", 3540.28, 677.28], ["met5", 0.8, 704.48], ["met5", 3540.28, 704.48],
  ["met5", 0.8, 731.68], ["met5", 3540.28, 731.68], ["met5", 0.8, 758.88], ["met5", 3540.28, 758.88],
  ["met5", 0.8, 786.08], ["met5", 3540.28, 786.08], ["met5", 0.8, 813.28], ["met5", 3540.28, 813.28],
  ["met5", 0.8, 840.48], ["met5", 3540.28, 840.48], ["met5", 0.8, 867.68], ["met5", 3540.28, 867.68],
  ["met5", 0.8, 894.88], ["met5", 3540.28, 894.88], ["met5", 0.8, 922.08], ["met5", 3540.28, 922.08],
  ["met5", 0.8, 949.28], ["met5", 3540.28, 949.28], ["met5", 0.8, 976.48], ["met5", 3540.28, 976.48],
  ["met5", 0.8, 1003.68], ["met5", 3540.28, 1003.68], ["met5", 0.8, 1030.88], ["met5", 3540.28, 1030.88],
  ["met5", 0.8, 1058.08], ["met5", 3540.28, 1058.08], ["met5", 0.8, 1085.28], ["met5", 3540.28, 1085.28],
  ["met5", 0.8, 1112.48], ["met5", 3540.28, 1112.48], ["met5", 0.8, 1139.68], ["met5", 3540.28, 1139.68],
  ["met5", 0.8, 1166.88], ["met5", 3540.28, 1166.88], ["met5", 0.8, 1194.08], ["met5", 3540.28, 1194.08],
  ["met5", 0.8, 1221.28], ["met5", 3540.28, 1221.28], ["met5", 0.8, 1248.48], ["met5", 3540.28, 1248.48],
  ["met5", 0.8, 1275.68], ["met5", 3540.28, 1275.68], ["met5", 0.8, 1302.88], ["met5", 3540.28, 1302.88],
  ["met5", 0.8, 1330.08], ["met5", 3540.28, 1330.08], ["met5", 0.8, 1357.28], ["met5", 3540.28, 1357.28],
  ["met5", 0.8, 1384.48], ["met5", 3540.28, 1384.48], ["met5", 0.8, 1411.68], ["met5", 3540.28, 1411.68],
  ["met5", 0.8, 1438.88], ["met5", 3540.28, 1438.88], ["met5", 0.8, 1466.08], ["met5", 3540.28, 1466.08],
  ["met5", 0.8, 1493.28], ["met5", 3540.28, 1493.28], ["met5", 0.8, 1520.48], ["met5", 3540.28, 1520.48],
  ["met5", 0.8, 1547.68], ["met5", 3540.28, 1547.68], ["met5", 0.8, 1574.88], ["met5", 3540.28, 1574.88],
  ["met5", 0.8, 1602.08], ["met5", 3540.28, 1602.08], ["met5", 0.8, 1629.28], ["met5", 3540.28, 1629.28],
  ["met5", 0.8, 1656.48], ["met5", 3540.28, 1656.48], ["met5", 0.8, 1683.68], ["met5", 3540.28, 1683.68],
  ["met5", 0.8, 1710.88], ["met5", 3540.28, 1710.88], ["met5", 0.8, 1738.08], ["met5", 3540.28, 1738.08],
  ["met5", 0.8, 1765.28], ["met5", 3540.28, 1765.28], ["met5", 0.8, 1792.48], ["met5", 3540.28, 1792.48],
  ["met5", 0.8, 1819.68], ["met5", 3540.28, 1819.68], ["met5", 0.8, 1846.88], ["met5", 3540.28, 1846.88],
  ["met5", 0.8, 1874.08], ["met5", 3540.28, 1874.08], ["met5", 0.8, 1901.28], ["met5", 3540.28, 1901.28],
  ["met5", 0.8, 1928.48], ["met5", 3540.28, 1928.48], ["met5", 0.8, 1955.68], ["met5", 3540.28, 1955.68],
  ["met5", 0.8, 1982.88], ["met5", 3540.28, 1982.88], ["met5", 0.8, 2010.08], ["met5", 3540.28, 2010.08],
  ["met5", 0.8, 2037.28], ["met5", 3540.28, 2037.28], ["met5", 0.8, 2064.48], ["met5", 3540.28, 2064.48],
  ["met5", 0.8, 2091.68], ["met5", 3540.28, 2091.68], ["met5", 0.8, 2118.88], ["met5", 3540.28, 2118.88],
  ["met5", 0.8, 2146.08], ["met5", 3540.28, 2146.08], ["met5", 0.8, 2173.28], ["met5", 3540.28, 2173.28],
  ["met5", 0.8, 2200.48], ["met5", 3540.28, 2200.48],
]


# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/pinite_teq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pinite_teq_shift.sdc"]

# SRAMs, with antenna gate areas added to their input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = [
  "u_block_buffer_0/u_ram_even/u_macro/addr0*", "u_block_buffer_0/u_ram_even/u_macro/addr1*", "u_block_buffer_0/u_ram_even/u_macro/wmask0*",
  "u_block_buffer_0/u_ram_odd/u_macro/addr0*", "u_block_buffer_0/u_ram_odd/u_macro/addr1*", "u_block_buffer_0/u_ram_odd/u_macro/wmask0*",
  "u_block_buffer_1/u_ram_even/u_macro/addr0*", "u_block_buffer_1/u_ram_even/u_macro/addr1*", "u_block_buffer_1/u_ram_even/u_macro/wmask0*",
  "u_block_buffer_1/u_ram_odd/u_macro/addr0*", "u_block_buffer_1/u_ram_odd/u_macro/addr1*", "u_block_buffer_1/u_ram_odd/u_macro/wmask0*",
  "u_block_buffer_2/u_ram_even/u_macro/addr0*", "u_block_buffer_2/u_ram_even/u_macro/addr1*", "u_block_buffer_2/u_ram_even/u_macro/wmask0*",
  "u_block_buffer_2/u_ram_odd/u_macro/addr0*", "u_block_buffer_2/u_ram_odd/u_macro/addr1*", "u_block_buffer_2/u_ram_odd/u_macro/wmask0*",
  "u_block_buffer_3/u_ram_even/u_macro/addr0*", "u_block_buffer_3/u_ram_even/u_macro/addr1*", "u_block_buffer_3/u_ram_even/u_macro/wmask0*",
  "u_block_buffer_3/u_ram_odd/u_macro/addr0*", "u_block_buffer_3/u_ram_odd/u_macro/addr1*", "u_block_buffer_3/u_ram_odd/u_macro/wmask0*",
  "u_soft_memory/u_macro/addr0*", "u_soft_memory/u_macro/addr1*", "u_soft_memory/u_macro/wmask0*",
  "u_channel_state/u_macro/addr0*", "u_channel_state/u_macro/addr1*", "u_channel_state/u_macro/wmask0*",
]
reason = "The SRAM view limits address and mask slew to 0.04 ns, the last index of its flat tables, which no driver meets; these pins are held to the SDC's 1.0 ns instead"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo_*/write_gray", "u_lane_fifo_*/read_gray", "u_lane_fifo_*/write_binary[3]", "u_lane_fifo_*/read_binary[3]"]
reason = "Gray pointers of the lane elastic buffers, each into a two-flop synchronizer; synthesis merges the top Gray bit with the equal top bit of the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo_*/overflow_toggle"]
reason = "overflow event as a toggle level into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/request", "u_register_file/acknowledge"]
reason = "four-phase register handshake, request and acknowledge as levels"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo_*/storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/hold_write", "u_register_port/hold_address", "u_register_port/hold_data", "u_register_file/read_data"]
reason = "access and read data, without reset, loaded only while the other side is idle (the access on a start after the core has dropped its acknowledge, the read data on the core's access before its acknowledge rises) and used only after the handshake synchronizer, so neither reset changes them while they are sampled"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-flop reset synchronizer in every domain that it clears; in shift they are held high by case analysis and pass no crossing"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the chains are stitched by location after placement; test_mode is 0 in the functional mode that equivalence compares"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees, inserted after placement"

# Scan ports in the functional mode, where they are idle and keep the shift budgets
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# West pin order for the lane receivers, as the floorplan writes it
[[rebuilt]]
committed = "doc/generated/pinite_teq_west_pins.csv"
built = "build/flow/results/sky130hd/pinite_teq/$variant/pinite_teq_west_pins.csv"
