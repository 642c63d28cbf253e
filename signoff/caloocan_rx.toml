include = "signoff/caloocan_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/caloocan_rx/synth.v"
odb = "build/caloocan_rx/final.odb"
gds = "build/caloocan_rx/final.gds"

# Workload power at the typical corner: at most 130 mW, about 21% below
# release 1.1's 164.5 mW (run rel14). A goal of the project's, not a limit
# of the specification.
[[goal]]
figure = "power_mw"
max = 130

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/caloocan_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caloocan_rx_shift.sdc"]

# Port budgets in scan shift: the tester's, a quarter of the 40 ns shift
# period on each side, since the specification gives port budgets for func only
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in func: each chain's ports carry the budget of its clock's
# interface in the SDC (mac_* for clk_core, cfg_* for clk_cfg, adc_* for
# clk_adc); these are the tightest of the three
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [2.0, 3.1]
output_ns = [0.0, 3.1]

# asynchronous inputs and the sample FIFO crossing
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_adc_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through reset_sync"

# Bit 3 of a Gray code equals bit 3 of its binary count, so synthesis keeps
# one flop for read_gray[3] and read_binary[3] under the latter's name.
[[crossing]]
scheme = "synchroniser"
from = [
  "u_sample_fifo.write_gray[*]_reg",
  "u_sample_fifo.read_gray[*]_reg",
  "u_sample_fifo.read_binary[3]_reg",
  "u_sample_fifo.overflow_toggle_reg",
  "u_sample_fifo.clear_request_reg",
]
reason = "Gray pointers and single-bit levels, each into its own two-flop sync_bit"

[[crossing]]
scheme = "reset"
from = ["u_rst_adc.second_stage_reg"]
reason = "the released clk_adc reset is taken on clk_core by u_reset_sync to raise the FIFO clear request"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage[*][*]_reg"]
to = ["u_channelizer.pair_high[*]_reg", "u_channelizer.pair_low[*]_reg"]
reason = "a FIFO word is read only after the write pointer that covers it has passed its synchronizer"

# register bridge
[[crossing]]
scheme = "other"
from = ["u_axi_slave.request_*"]
to = ["u_cfg_bridge.*"]
reason = "clk_cfg is derived from the clk_core PLL and edge-aligned with it at the pins, and the SDC times these paths in full as synchronous. The request toggle keeps one access in flight, and its address, data and write flag hold still from the toggle until the response toggle returns."

[[crossing]]
scheme = "other"
from = ["u_cfg_bridge.response_*"]
to = ["u_axi_slave.*"]
reason = "clk_cfg is derived from the clk_core PLL and edge-aligned with it at the pins, and the SDC times these paths in full as synchronous. The response code and read data change only with the response toggle and hold still until the next request, which the slave issues after it has taken them."

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"

# unused interface bits
[[allow]]
what = "constant_output"
names = ["mac_status[3]"]
reason = "Bit 3 is 0 in every mac_status code that the interface defines."

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "Every register is a whole 32-bit word at a multiple of 4, so address bits 1:0 are not decoded."

[[allow]]
what = "unread_input"
names = ["cfg_wstrb"]
reason = "Write strobes are ignored, and every write replaces the whole register."
