# Madrone-TCD release 1.1 sign-off configuration: the framing-error interrupt as a functional ECO on
# the routed release 1.0 block, then the scan_en port buffer as an ECO on that result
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

# The routed release 1.0 block is the start. The chip has placed its abstract, so ports, pin shapes,
# pin order and outline must not change, and no 1.0 cell or clock-tree cell may move. The new
# registers join the clock tree as sinks, and the cells of the old cones that the change leaves dead
# (as scripts/eco_cones.py lists them) are removed. New cone, tie and repair cells, and the scan_en
# port buffer and its buffers (eco_scan_en*), are named eco_* and change neither.
[frozen]
start = "build/flow/results/ihp-sg13g2/madrone_tcd/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # added: the four new registers, which join clock-tree leaves
  "u_control.sym_error*",
  "u_registers.clear_frame_done*",
  "u_registers.clear_sym_error*",
  "u_registers.error_irq_enable*",
  # removed: the old cones of frame_done, clear_pending, irq, s_axi_bvalid, s_axi_bresp and s_axi_rdata[2] and [5]
  "_28348_", "_28350_", "_28351_", "_28363_", "_28364_", "_28365_", "_28367_",
  "_28369_", "_28370_", "_28371_", "_28414_", "_28417_", "_28418_", "_28419_",
  "_28420_", "_28433_", "_28434_", "_28435_", "_55617_", "_55618_", "_55620_",
  "_55621_", "_55622_", "_55634_", "_55635_", "_55704_", "hold17759", "hold17760",
]
reason = "functional ECO of release 1.1 and the scan_en port ECO: new and removed cells of the changed register cones, four new scanned flip-flops on existing clock-tree leaves, and the scan_en port buffers"

# Size of the change, from the ECO plan (build/eco/plan.rpt): 84 cone cells, 4 registers and 3 ties
# added and 28 cells removed, with up to 30 more cells for timing repair, which also cover the scan_en
# port buffers. Nothing of release 1.0 may
# move or change size. The nets are those of the new cells and of the sources and registers that they
# join, about 250.
[[goal]]
figure = "cells_added"
max = 121

[[goal]]
figure = "cells_removed"
max = 28

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
