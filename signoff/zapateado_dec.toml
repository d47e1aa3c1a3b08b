include = "signoff/zapateado_dec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/lanes3/synth/synth.v"
def = "build/flow/lanes3/final.def"
gds = "build/flow/lanes3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zapateado_dec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zapateado_dec.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the clears from the pins during scan"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_init.init_done"]
modes = ["func"]
reason = "four-phase request and acknowledge of the APB handshake, and the ready flag, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write", "u_apb.read_data"]
modes = ["func"]
reason = "held address, direction, write data and read data, stable from the request until the acknowledge has crossed back"

[[allow]]
what = "latch"
names = ["u_scan_lockup"]
reason = "lockup latch between the last clk flop and the pclk segment of scan chain 7"
