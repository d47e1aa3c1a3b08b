# Two variants of one configuration, chosen by -D variant=NAME:
#   block    the hard macro as delivered, and the default: every check, with the kit's main DRC rules
#   density  the drc check with the kit's density rules added, which make signoff runs with --only drc
# The kit's density rules are written for a whole die. The block meets every one of them on the layers
# it draws, but TM2.c (TopMetal2 at least 25 %) can be met only by the chip's TopMetal2 fill, since the
# requirements' Layers line gives TopMetal2 to the chip. In the block's own configuration that rule
# would hold its verdict open for good, so the density rules run in a variant of their own, with the
# pending row narrowed to it, and make signoff fails if that variant fails (specification, section Fill).
include = ["signoff/zapateado_dec.limits.toml", "signoff/decks/$variant.toml"]
name = "zapateado_dec-$variant"
design = "design.json"

# The die is about 4 mm2, so every tool gets twice its usual time
patience = 2

[vars]
variant = "block"

# The synthesis of the RTL and its layout
[files]
synth = "build/flow/lanes2/synth/synth.v"
def = "build/flow/lanes2/final.def"
gds = "build/flow/lanes2/final.gds"

# Releases 1.2 to 1.7 are new layouts in the floorplan of releases 1.0 and 1.1, whose outline and pins
# are the same. The start is release 1.6's routed layout, rebuilt from its commit by make base.
[frozen]
start = "build/release_1_6/tree/build/flow/lanes2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write", "u_apb.read_data", "u_apb.drop"]
modes = ["func"]
reason = "held address, direction and write data load only at a launch and stay still until the acknowledge has crossed back; the read data and the drop flag change only where ack rises and are read only while the synchronized ack is high; no reset changes any of them"

[[allow]]
what = "latch"
names = ["u_scan_lockup"]
reason = "lockup latch between the last clk flop and the pclk segment of scan chain 7"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "the APB bridge judges a transfer on psel alone, and the byte offset bits 1:0 are ignored (Interface, APB and Registers)"

[[allow]]
what = "unread_input"
names = ["pwdata[15]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable field of the register map lies on bits 15 or 23 to 31, and fields not listed ignore writes (Interface, Registers)"

# outline frozen with the RTL: 56 % starting utilization at 1.5:1 (specification, Floorplan)
[[goal]]
figure = "die_width_um"
max = 2457.12

[[goal]]
figure = "die_height_um"
max = 1640.52

# Workload power of release 1.2, at least 20 % below release 1.1's 19.40 mW
[[goal]]
figure = "power_mw"
max = 15.5

# Committed hand-off views, written by make views
[[rebuilt]]
committed = "views/zapateado_dec.lef"
built = "build/views/zapateado_dec.lef"

[[rebuilt]]
committed = "views/zapateado_dec_slow.lib"
built = "build/views/zapateado_dec_slow.lib"

[[rebuilt]]
committed = "views/zapateado_dec_fast.lib"
built = "build/views/zapateado_dec_fast.lib"

[[rebuilt]]
committed = "views/zapateado_dec.sdc"
built = "build/views/zapateado_dec.sdc"

[[rebuilt]]
committed = "views/zapateado_dec_spares.txt"
built = "build/views/zapateado_dec_spares.txt"

# The bench's bound on a transfer held open while pclk stops across rst_n (review row R15)
[[fault]]
patch = "tests/faults/apb_stale_request_hangs.patch"
fails = "bench"

# The release 1.0 delta, which loops channels with a large steady impedance level through P resets (review row R23)
[[fault]]
patch = "tests/faults/r23_release_1_0_delta.patch"
fails = "bench"

# Bank flags ignored, so bits from before a reset enter a channel's first block update (review row R29)
[[fault]]
patch = "tests/faults/cic_bank_flags_ignored.patch"
fails = "bench"

# An early vector written into its bank on arrival overwrites the bits of pass f - 7, which the updates
# of pass f read after it (review row R31)
[[fault]]
patch = "tests/faults/cic_early_vector_banked.patch"
fails = "bench"
