include = "signoff/caloocan_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/caloocan_rx/synth.v"
odb = "build/caloocan_rx/final.odb"
gds = "build/caloocan_rx/final.gds"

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

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"
