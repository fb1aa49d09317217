# Madrone-TCD release 1.1 sign-off configuration: the scan_en port buffer as an ECO on the routed
# release 1.1 block
include = ["signoff/madrone_tcd.limits.toml", "signoff/madrone_tcd.power.toml"]
name = "madrone_tcd-eco-scan"
design = "build/eco/design.json"
patience = 3

# ctl_clk is core_clk divided by two at the source, rising edges aligned
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/eco/synth/madrone_tcd.v"
def = "build/flow/results/ihp-sg13g2/madrone_tcd/release_1_1_scan/6_final.def"
gds = "build/flow/results/ihp-sg13g2/madrone_tcd/release_1_1_scan/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/madrone_tcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/madrone_tcd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in after the floorplan and stitched after the first global placement; the ECO splices its new flip-flops into them"

# Reset pins in shift mode drive the domains directly (scan_mode bypass)
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset pins bypass the synchronizers and are held inactive by the tester while shifting"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its own two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words; the byte offset is ignored and the write strobes select the bytes"

# The routed release 1.1 block is the start. The port buffer and its delay cells (eco_scan_en*) are new and
# touch no clock; nothing else may move, change size or lose its place on the clock tree.
[frozen]
start = "build/flow/results/ihp-sg13g2/madrone_tcd/release_1_1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO of the scan_en port: a buffer between the pin and its two loads, and a delay cell before each scan enable short of hold"

# Size of the change: the port buffer and a delay cell for the one scan enable that the pin drives,
# and the pin's net with the two new nets
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
