# Madrone-TCD layout settings of the 140 MHz speed grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(FLOW_ROOT_DIR)/constraints/madrone_tcd_140_func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# Floorplan: the signal pins of the release 1.0 abstract, shape for shape, so that the chip's
# floorplan serves both grades
export FOOTPRINT_TCL = $(FLOW_SCRIPT_DIR)/pins_from_def.tcl
export PIN_SOURCE_DEF = $(FLOW_ROOT_DIR)/build/flow/results/ihp-sg13g2/madrone_tcd/eco/6_final.def

# Clock tree: every memory reads ahead of its capture registers, within a planned window
# Each memory's branch is tapped from the tree ahead of the register leaves until its capture
# registers see the clock the lead below after it (estimated wires, slow corner). Each lead lies
# inside the memory's window of the plan (specification, Release 2.2, Memory clock leads): the least
# lead its reads need and the most that its writes and the read data's hold allow, 0.40 to 3.72 ns
# for the single-port 512x32, 0.61 to 5.10 ns for the two-port 512x32 and 0.31 to 4.22 ns for the
# 64x64 macros. The leads asked, 0.5, 0.65 and 0.5 ns, lie above the least for the drift between the
# tree's estimate and the routed lead (up to 0.054 ns on the trial layouts of run 022); the two-port
# macros' branches lie about 0.95 ns ahead untapped. The most lead, 3.5, 4.9 and 4.0 ns, stays at
# least 0.1 ns under the top for the same drift. A buf_4 at the tapped net's driver carries the clock
# on, so that the tree's net takes one small input and no long wire.
export RAM_CLOCK_LEAD_ROLES = natural0 interleaved0 natural1 interleaved1 extrinsic0 extrinsic1 nii0 nii1
export RAM_CLOCK_LEAD = natural0 0.5 interleaved0 0.5 natural1 0.5 interleaved1 0.5 extrinsic0 0.65 extrinsic1 0.65 nii0 0.5 nii1 0.5
export RAM_CLOCK_LEAD_MAX = natural0 3.5 interleaved0 3.5 natural1 3.5 interleaved1 3.5 extrinsic0 4.9 extrinsic1 4.9 nii0 4.0 nii1 4.0
export RAM_CLOCK_LEAD_AT = memory
export RAM_TAP_BUFFER = sg13g2_buf_4

# Clock tree: register leaves at a slew of 0.13 ns
# The tree builder's own aim put a buf_8 on most leaves and drew 9.7 mW of clock power. A slew aim of
# 0.13 ns at the slow corner keeps every register's clock edge under the stage check's 0.15 ns
# (typical edges stay under 0.1 ns against sign-off's 0.15 ns) for about 1 mW less.
export CTS_ARGS = -sink_clustering_size 8 -max_slew 0.13

# Clock tree: scan chains restitched by place once the tree stands
# Each chain takes one sector of the block as seen from the scan ports on the south edge, and runs
# the shortest path through it from its scan-in to its scan-out port. A shift step costs 100 um of
# path for each 0.01 ns of hold skew over 0.05 ns at the fast corner: the capture register's late
# arrival less the launch register's early one, less what their shared branch takes back (late
# over early derate 1.05 / 0.95, as in the constraints). Repair pads a scan input at about 0.14 ns.
# A chain starts on a register clocked 0.1 ns ahead of the port budgets' reference, since the
# scan-in port launches at the reference. Chains that kept each clock leaf together ran about
# 230 mm, since the tree's leaves span about 110 um each (run 022).
export POST_TREE_TCL = $(FLOW_SCRIPT_DIR)/scan_place_order.tcl
export SCAN_ORDER_ALLOWANCE = 0.05
export SCAN_ORDER_PENALTY = 10000
export SCAN_ORDER_DERATE_RATIO = 1.1053
export SCAN_ORDER_PORT_MARGIN = 0.1

# Clock tree: shared tie cells, once the tree stands and is repaired
# Repair gives every constant input its own tie cell and merges only some of them again, and the
# memories' constant pins keep one each. Ties are shared up to the kit's fanout limit of 8 within a
# box of 60 um half-perimeter, about three register pitches, so that no tie net leaves its
# neighbourhood. Sharing waits for the tree's repair, which parts shared ties and moves registers,
# and keeps 5 um of the box in hand for the few microns that later repairs still move them.
export POST_REPAIR_TCL = $(FLOW_SCRIPT_DIR)/tie_share.tcl
export TIE_SHARE_FANOUT = 8
export TIE_SHARE_DISTANCE = 55

# Clock tree and global route: no hold margin
# Hold is repaired to its margin once, on the routed database, with the repair's own extraction,
# which read hold within 0.03 ns of sign-off's on the trials of release 2.1. That repair takes hold
# below 0.05 ns as a miss and repairs it to 0.05 ns; the estimates before routing pad no further.
export HOLD_SLACK_MARGIN = 0.0
export ECO_HOLD_MARGIN = 0.05

# Routed-database repair against the constraints as read on the routed tree
# The repair read the tree stage's written constraints, whose port budgets count from the register
# that stood at the mean clock arrival then. On the routed tree that register lay later than the
# mean, and the repair padded the decision outputs with hold delay that sign-off did not need.
export ECO_SDC_FROM_SOURCE = 1

# Routed-database repair: weak drivers on the paths within the setup margin
# Repair left a221oi, nand3 and a22oi gates of drive 1, which the kit offers in no other strength,
# driving 90 to 100 fF with edges of 1.2 to 1.9 ns on the path from the control unit into engine 0's
# backward state metrics, and sign-off read it 0.03 ns short. A gate on such a path with an output
# edge over 0.6 ns takes its next drive strength, or a buf_4 at its output.
export ECO_WEAK_SLEW = 0.6
export ECO_WEAK_BUFFER = sg13g2_buf_4

# Global route
# Engine 1's soft-output unit sits north of the second extrinsic RAM and sends its words to the
# crossbar south of it, past the RAM's west edge. Timing repair at 7.142 ns sizes that bus up, and
# one vertical gcell edge at the RAM's northwest corner overflowed by one track with the 1.0 reserve
# of 40% on Metal2 and 15% on Metal4. With the spare clusters in place the same happened at the
# northeast corner of engine 0's NII RAM, where the macro's edge leaves 11 of 18 tracks, so Metal2
# keeps 30%.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.0

# Timing repair behind the tree, at global route and on the routed database
# The routed repair's own extraction read the worst path 10 ps better than sign-off's, and that
# path (engine 0's ahead_slot decode into the branch metrics) ran through weak gates on long nets
# that a margin of 0 left unsized.
export SETUP_SLACK_MARGIN = 0.1

# Spare cells for metal-only fixes: 40 clusters on an 8 by 5 grid, placed after the power grid
# NAND2, NOR2 and MUX2 and AND-OR at drive 2 carry a fix's wire of up to one grid pitch, the
# buffers re-drive a net that a fix lengthens, and the flip-flop is the design's own scan cell.
# With 19 inputs a cluster needs three tie cells, since the kit allows a fanout of eight.
export POST_PDN_TCL = $(FLOW_SCRIPT_DIR)/spare_cells.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 5
export SPARE_CELLS = nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf0 sg13g2_buf_4 buf1 sg13g2_buf_4 mux2 sg13g2_mux2_2 a21o sg13g2_a21o_2 flop sg13g2_sdfrbpq_1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_MACRO_HALO = 10
# Gaps between facing memories up to this width are channels (the symbol and extrinsic channels);
# the engines' space between the two NII memories is not
export SPARE_CHANNEL_MAX = 200
export SPARE_SPACING = 120
