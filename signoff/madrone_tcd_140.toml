# Madrone-TCD release 2.0 sign-off configuration: the release 1.1 function at 140 MHz, in new base
# layers with spare cells
include = ["signoff/madrone_tcd_140.limits.toml", "signoff/madrone_tcd.power.toml"]
name = "madrone_tcd_140"
design = "build/grade_140/design.json"
patience = 3

# ctl_clk is core_clk divided by two at the source, rising edges aligned
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/grade_140/synth/madrone_tcd.v"
def = "build/flow/results/ihp-sg13g2/madrone_tcd/grade_140_eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/madrone_tcd/grade_140_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/madrone_tcd_140_func.sdc"]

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
reason = "the scan chains are swapped in after the floorplan and stitched after the first global placement"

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

# The chip places one abstract for both grades, so the ports, pin shapes, pin order and outline of
# release 1.0 stay. Everything inside is new.
[frozen]
start = "build/flow/results/ihp-sg13g2/madrone_tcd/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 140 MHz grade drops into the release 1.0 place on the chip"
