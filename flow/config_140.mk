# Madrone-TCD layout settings of the 140 MHz speed grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(FLOW_ROOT_DIR)/constraints/madrone_tcd_140_func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# Floorplan: the signal pins of the release 1.0 abstract, shape for shape, so that the chip's
# floorplan serves both grades
export FOOTPRINT_TCL = $(FLOW_SCRIPT_DIR)/pins_from_def.tcl
export PIN_SOURCE_DEF = $(FLOW_ROOT_DIR)/build/flow/results/ihp-sg13g2/madrone_tcd/eco/6_final.def

# Clock tree: the 512x32 memories read ahead of their capture registers
# A read at the slow corner takes up to 6.85 ns (single-port) and 7.03 ns (two-port) with 5% derate,
# against 6.53 ns left of the period after uncertainty and the capture register's setup. The
# capture registers are clocked later by a lead that covers the shortfall (0.32 and 0.50 ns) over
# the 0.9 of it that sign-off credits. The paths that start at the capture registers have over
# 1.4 ns to spare.
export RAM_CLOCK_LEAD_ROLES = natural0 interleaved0 natural1 interleaved1 extrinsic0 extrinsic1
export RAM_CLOCK_LEAD = natural0 0.4 interleaved0 0.4 natural1 0.4 interleaved1 0.4 extrinsic0 0.6 extrinsic1 0.6
export RAM_LEAD_BUFFER = sg13g2_buf_2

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
