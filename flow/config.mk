# Madrone-TCD layout settings

FLOW_ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPT_DIR := $(FLOW_ROOT_DIR)/flow/scripts
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Design
export DESIGN_NAME = madrone_tcd
export DESIGN_NICKNAME = madrone_tcd
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT_DIR)/build/synth/madrone_tcd.v
export SDC_FILE ?= $(FLOW_ROOT_DIR)/constraints/madrone_tcd_func.sdc
export FLOW_SDC_FILE := $(SDC_FILE)

# Memories
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# The pin script is given as the footprint hook, which keeps the flow from placing the pins again;
# the platform would then add its pad views, which a block has no use for.
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast

# Floorplan: outline from the netlist
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPT_DIR)/floorplan.tcl
export FLOOR_UTILIZATION = 0.54
export FLOOR_ASPECT_RATIO = 1.5
export FLOOR_MIN_WIDTH = 1800
export FLOOR_CORE_MARGIN = 10
# Outline fixed at RTL freeze (commit 9bf1ed0), from that netlist at the settings above
export FLOOR_FROZEN_DIE = 2041.44 1364.58
export KEEPOUT_FRACTION = 0.2

# Floorplan: tracks, pins and scan flip-flops
export MAKE_TRACKS = $(FLOW_SCRIPT_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPT_DIR)/routing_layers.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPT_DIR)/scan_swap.tcl
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SCAN_CELL = sg13g2_sdfrbpq_1
export SCAN_CELL_WITH_QN = sg13g2_sdfrbp_1
export SCAN_ENABLE_PORT = scan_en

# Floorplan: macros, keep-out and unit regions
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPT_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPT_DIR)/regions.tcl
export SYMBOL_CHANNEL = 100
export EXTRINSIC_CHANNEL = 120
export MACRO_GAP = 20
export SOFT_OUTPUT_PATTERN = u_engine%d.u_soft_output.*
export SOFT_OUTPUT_FILL = 0.5
export REGION_FANIN_DEPTH = 12

# Floorplan: rows and bit slices
export TAPCELL_TCL = $(FLOW_SCRIPT_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPT_DIR)/bit_slices.tcl
export SLICE_BITS = 9
export SLICE_FILL = 0.8
# Columns over the middle 60 % of each engine's height: full-height columns stretched the
# window-buffer read paths and missed by 1 ns at placement.
export SLICE_HEIGHT_SHARE = 0.6
export SLICE_LANE_FILL = 0.6
export SLICE_STATE_METRIC = u_engine%d.u_forward.*state_metric* u_engine%d.u_backward.*state_metric*
export SLICE_FORWARD_BUFFER = u_engine%d.u_alpha_buffer.*entry*
export SLICE_BRANCH_BUFFER = u_engine%d.u_gamma_buffer.*entry*

# Floorplan: power grid
export PDN_TCL = $(FLOW_SCRIPT_DIR)/grid.tcl
export GRID_RAIL_WIDTH = 0.44
export GRID_M4_WIDTH = 2.2
export GRID_M4_PITCH = 50.4
export GRID_M5_WIDTH = 2.2
export GRID_M5_PITCH = 60.48
export GRID_RAM_M5_WIDTH = 2.0
export GRID_RAM_M5_PITCH = 15.12
export GRID_TM1_WIDTH = 4.0
export GRID_TM1_PITCH = 100.8

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPT_DIR)/scan_stitch.tcl
export SCAN_CHAINS = core_clk 7 ctl_clk 1
export SCAN_SEGMENTS = u_core_reset u_ctl_reset
export SCAN_BAND_HEIGHT = 20
export SCAN_PORT_BUFFER = sg13g2_buf_2
export POST_RESIZE_TCL = $(FLOW_SCRIPT_DIR)/supply.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPT_DIR)/supply.tcl
export REGION_DENSITY_MAX = 0.65

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters stay at 8 sinks.
# CTS_BUF_DISTANCE stays unset: the tree builder spaces its own buffers, and a fixed distance put
# long chains of buffers on the branches to the far corners.
export PRE_CTS_TCL = $(FLOW_SCRIPT_DIR)/clock_branches.tcl
export CTS_CLUSTER_SIZE = 8
export RAM_BRANCH_BUFFER = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPT_DIR)/cts_repair.tcl

# Clock tree: ctl_clk delayed at its root to core_clk's mean register arrival
export CLOCK_DELAY_BUFFER = sg13g2_buf_1
export CLOCK_DELAY_STAGES_MAX = 40
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_SLEW_LIMIT = 0.15

# Clock tree: timing repair at both corners
# The hold margin covers the memories' inputs, whose hold the fast corner's extraction erodes.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Global route
# Little reserve on Metal3 and Metal5: the window-buffer outputs cross west of the slice columns in
# both engines, and with more reserve that strip overflowed. The detailed router needs no more.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPT_DIR)/global_route_layers.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.1 Metal4 0.15 Metal5 0.0

# Detailed route and fill
# Fill cells only: the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export OR_SEED = 1

# Routed-database repair
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1

# scan_en port buffer, with a further buffer before any scan enable still short of the hold margin
export SCAN_ECO_BUFFER = sg13g2_buf_2
export SCAN_ECO_HOLD_CELL = sg13g2_buf_1
export SCAN_ECO_HOLD_MARGIN = 0.05

# Hand-off views
# The kit's extraction rules are nominal. Its other rule sets spread capacitance by 12 % either way,
# which the slow and fast parasitics take on.
export VIEW_CAPACITANCE_SCALE = slow 1.12 typ 1.0 fast 0.88

# Via resistance in ohms for the parasitics, the RESISTANCE of each cut layer in the kit's
# technology LEF (libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef)
export VIEW_CUT_RESISTANCE = Cont 22.0 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2
