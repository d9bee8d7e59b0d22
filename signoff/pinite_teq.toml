include = "signoff/pinite_teq.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/pinite_teq/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pinite_teq/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/pinite_teq/$variant/6_final.gds"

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
reason = "access and read data held from request to acknowledge, used only after the handshake synchronizer"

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
