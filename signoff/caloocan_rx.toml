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
