# Madrone-TCD layout flow

FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(abspath $(dir $(FLOW_MAKEFILE))/..)
ifndef PNR_EXE
-include $(FLOW_ROOT)/tools/tools.mk
endif

FLOW_CONFIG ?= $(FLOW_ROOT)/flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
FLOW_VARIANT ?= base
ECO_VARIANT ?= eco
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),$(FLOW_ROOT)/build/synth/madrone_tcd.v)
FLOW_SDC ?= $(FLOW_ROOT)/constraints/madrone_tcd_func.sdc
FLOW_SDC_FILES = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))
FLOW_THREADS ?= $(or $(PNR_THREADS),8)
OPENROAD ?= openroad
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/madrone_tcd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/madrone_tcd/$(FLOW_VARIANT)
FLOW_IMAGE ?= $(FLOW_REPORTS)/3_place.png

# Each stage runs in the stock flow without its own dependency checks. A stage's inputs record holds
# the checksums of its files and its lines of the configuration; it is rewritten only when these
# change, so a stage restarts when the content of its inputs changes, not their dates.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(FLOW_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

empty :=
space := $(empty) $(empty)
define inputs_record
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| $(FLOW_ROOT)/| |'; \
	  cat $(FLOW_CONFIG_FILES) | grep -E '^export ($(subst $(space),|,$(strip $(2)))) ' | sort || true; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): changed"; fi
endef

.PHONY: scan-eco scan-eco-picture flow-tool flow-floorplan flow-gp flow-place flow-netlist flow-check flow-slices flow-image flow-ci \
  flow-clean flow-picture flow-cts flow-grt flow-route flow-final flow-gds flow-final-checks flow-all views eco FORCE
FORCE:

flow-tool:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: include tools/tools.mk"; exit 1; }
	@test -x "$(firstword $(PNR_EXE))" || { echo "PNR_EXE '$(PNR_EXE)' is not executable"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }

# Settings of each stage, as named in the configuration
SYNTH_SETTINGS = DESIGN_NAME PLATFORM ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS ADDITIONAL_FAST_LIBS CORNERS \
  LOAD_ADDITIONAL_FILES
FLOORPLAN_SETTINGS = $(SYNTH_SETTINGS) PRE_FLOORPLAN_TCL FLOOR_UTILIZATION FLOOR_ASPECT_RATIO \
  FLOOR_MIN_WIDTH FLOOR_CORE_MARGIN FLOOR_FROZEN_DIE KEEPOUT_FRACTION MAKE_TRACKS FASTROUTE_TCL FOOTPRINT_TCL \
  POST_FLOORPLAN_TCL PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  SCAN_CELL SCAN_CELL_WITH_QN SCAN_ENABLE_PORT SYMBOL_CHANNEL EXTRINSIC_CHANNEL MACRO_GAP PIN_SOURCE_DEF
MACRO_SETTINGS = KEEPOUT_FRACTION SYMBOL_CHANNEL EXTRINSIC_CHANNEL MACRO_GAP MACRO_PLACEMENT_TCL \
  POST_MACRO_PLACE_TCL SOFT_OUTPUT_PATTERN SOFT_OUTPUT_FILL REGION_FANIN_DEPTH
SLICE_SETTINGS = TAPCELL_TCL POST_TAPCELL_TCL SLICE_BITS SLICE_FILL SLICE_HEIGHT_SHARE SLICE_LANE_FILL \
  SLICE_STATE_METRIC SLICE_FORWARD_BUFFER SLICE_BRANCH_BUFFER REGION_FANIN_DEPTH
GRID_SETTINGS = PDN_TCL GRID_RAIL_WIDTH GRID_M4_WIDTH GRID_M4_PITCH GRID_M5_WIDTH GRID_M5_PITCH \
  GRID_RAM_M5_WIDTH GRID_RAM_M5_PITCH GRID_TM1_WIDTH GRID_TM1_PITCH POST_PDN_TCL SPARE_[A-Z_]+
PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_CHAINS \
  SCAN_SEGMENTS SCAN_BAND_HEIGHT SCAN_PORT_BUFFER
RESIZE_SETTINGS = POST_RESIZE_TCL POST_DETAIL_PLACE_TCL
CTS_SETTINGS = PRE_CTS_TCL CTS_ARGS CTS_CLUSTER_SIZE CTS_BUF_DISTANCE RAM_BRANCH_BUFFER SKIP_CTS_REPAIR_TIMING \
  POST_CTS_TCL CLOCK_DELAY_BUFFER CLOCK_DELAY_STAGES_MAX CLOCK_BALANCE_TOLERANCE HOLD_SLACK_MARGIN \
  SETUP_SLACK_MARGIN CLOCK_SLEW_LIMIT RAM_CLOCK_LEAD_ROLES RAM_CLOCK_LEAD RAM_CLOCK_LEAD_MAX RAM_TAP_DELAY_BUFFER RAM_LEAD_BUFFER RAM_CLOCK_LEAD_AT \
  RAM_TAP_FANOUT RAM_TAP_BUFFER POST_TREE_TCL SCAN_ORDER_[A-Z]+ POST_REPAIR_TCL TIE_SHARE_DISTANCE TIE_SHARE_FANOUT
GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL GRT_LAYER_ADJUSTMENTS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
ROUTE_SETTINGS = OR_SEED
FILL_SETTINGS = FILL_CELLS
FINAL_SETTINGS = USE_FILL

# Netlist into the flow's database. The constraints are sourced from where they stand, since
# they source their shared part from their own folder.
$(FLOW_RESULTS)/1_synth.inputs: $(FLOW_NETLIST) $(FLOW_SDC_FILES) FORCE
	$(call inputs_record,$(FLOW_NETLIST) $(FLOW_SDC_FILES),$(SYNTH_SETTINGS))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_synth.inputs | flow-tool
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan stages
FLOORPLAN_FILES = $(FLOW_RESULTS)/1_synth.odb $(FLOW_SCRIPTS)/geometry.tcl $(FLOW_SCRIPTS)/floorplan.tcl \
  $(FLOW_SCRIPTS)/tracks.tcl $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl \
  $(FLOORPLAN_HOOK_FILES)
$(FLOW_RESULTS)/2_1_floorplan.inputs: $(FLOORPLAN_FILES) FORCE
	$(call inputs_record,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS))

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/2_1_floorplan.inputs
	$(ORFS) do-2_1_floorplan

MACRO_FILES = $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_SCRIPTS)/geometry.tcl $(FLOW_SCRIPTS)/macros.tcl \
  $(FLOW_SCRIPTS)/regions.tcl
$(FLOW_RESULTS)/2_2_floorplan_macro.inputs: $(MACRO_FILES) FORCE
	$(call inputs_record,$(MACRO_FILES),$(MACRO_SETTINGS))

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.inputs
	$(ORFS) do-2_2_floorplan_macro

SLICE_FILES = $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_SCRIPTS)/geometry.tcl $(FLOW_SCRIPTS)/rows.tcl \
  $(FLOW_SCRIPTS)/bit_slices.tcl
$(FLOW_RESULTS)/2_3_floorplan_tapcell.inputs: $(SLICE_FILES) FORCE
	$(call inputs_record,$(SLICE_FILES),$(SLICE_SETTINGS))

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.inputs
	$(ORFS) do-2_3_floorplan_tapcell

GRID_FILES = $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_SCRIPTS)/grid.tcl $(GRID_HOOK_FILES)
$(FLOW_RESULTS)/2_floorplan.inputs: $(GRID_FILES) FORCE
	$(call inputs_record,$(GRID_FILES),$(GRID_SETTINGS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_floorplan.inputs
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement with the scan stitch, then the stage checks
PLACE_FILES = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS)/scan_stitch.tcl
$(FLOW_RESULTS)/3_3_place_gp.inputs: $(PLACE_FILES) FORCE
	$(call inputs_record,$(PLACE_FILES),$(PLACE_SETTINGS))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_3_place_gp.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_3_place_gp.checked: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS)/check_stage.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_stage.tcl RUN_LOG_NAME_STEM=3_3_check \
	  CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_REPORT=$(FLOW_REPORTS)/3_3_check.rpt
	touch $@

# Placement repair and legalization
RESIZE_FILES = $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS)/supply.tcl $(RESIZE_HOOK_FILES)
$(FLOW_RESULTS)/3_place.inputs: $(FLOW_RESULTS)/3_3_place_gp.checked $(RESIZE_FILES) FORCE
	$(call inputs_record,$(RESIZE_FILES),$(RESIZE_SETTINGS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/3_place.sdc: $(FLOW_RESULTS)/3_place.odb
	@test -e $@

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_DEF=$@

# Placed netlist with the scan chains, for the equivalence check
$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/write_netlist.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_VERILOG=$@

$(FLOW_RESULTS)/3_place.checked: $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/check_stage.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_stage.tcl RUN_LOG_NAME_STEM=3_place_check \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_REPORT=$(FLOW_REPORTS)/3_place_check.rpt CHECK_LEGAL=1
	touch $@

# Clock tree, memory branches, clock balance and timing repair at both corners
CTS_FILES = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC_FILES) \
  $(FLOW_SCRIPTS)/geometry.tcl $(FLOW_SCRIPTS)/clock_branches.tcl $(FLOW_SCRIPTS)/cts_repair.tcl $(CTS_HOOK_FILES)
$(FLOW_RESULTS)/4_cts.inputs: $(FLOW_RESULTS)/3_place.checked $(CTS_FILES) FORCE
	$(call inputs_record,$(CTS_FILES),$(CTS_SETTINGS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_cts.inputs
	$(ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/4_cts.sdc: $(FLOW_RESULTS)/4_cts.odb
	@test -e $@

$(FLOW_RESULTS)/4_cts.checked: $(FLOW_RESULTS)/4_cts.odb $(FLOW_SCRIPTS)/check_stage.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_stage.tcl RUN_LOG_NAME_STEM=4_cts_check \
	  CHECK_ODB=$(FLOW_RESULTS)/4_cts.odb CHECK_REPORT=$(FLOW_REPORTS)/4_cts_check.rpt CHECK_LEGAL=1 \
	  CHECK_CLOCKS=1
	touch $@

# Global route with incremental repair and antenna repair. The router writes no congestion report
# when nothing overflows, so the reports of an earlier run are removed first; any report of the last
# incremental pass fails the stage.
GRT_FILES = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_SCRIPTS)/global_route_layers.tcl
GRT_CONGESTION = $(FLOW_REPORTS)/congestion_post_recover_power.rpt
$(FLOW_RESULTS)/5_1_grt.inputs: $(FLOW_RESULTS)/4_cts.checked $(GRT_FILES) FORCE
	$(call inputs_record,$(GRT_FILES),$(GRT_SETTINGS))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/5_1_grt.inputs
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	@if [ -s $(GRT_CONGESTION) ]; then \
	  echo "global route: FAIL, $$(grep -c 'violation type' $(GRT_CONGESTION)) gcell edges over capacity ($(GRT_CONGESTION))"; \
	  mv $@ $(FLOW_RESULTS)/5_1_grt-overflow.odb; exit 1; fi
	@echo "global route: no gcell edge over capacity"

# Detailed route, then fill
ROUTE_FILES = $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_2_route.inputs: $(ROUTE_FILES) FORCE
	$(call inputs_record,$(ROUTE_FILES),$(ROUTE_SETTINGS))

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route.inputs
	$(ORFS) do-5_2_route

FILL_FILES = $(FLOW_RESULTS)/5_2_route.odb
$(FLOW_RESULTS)/5_route.inputs: $(FILL_FILES) FORCE
	$(call inputs_record,$(FILL_FILES),$(FILL_SETTINGS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.inputs
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/5_route.sdc: $(FLOW_RESULTS)/5_route.odb
	@test -e $@

# Final database, netlist, parasitics and DEF. The stock report takes the obstructions out of its
# DEF, so the DEF is written again from the database, with the keep-out's obstructions in it.
FINAL_FILES = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
$(FLOW_RESULTS)/6_final.inputs: $(FINAL_FILES) FORCE
	$(call inputs_record,$(FINAL_FILES),$(FINAL_SETTINGS))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.inputs $(FLOW_SCRIPTS)/write_def.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
	  CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_DEF=$(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc: \
  $(FLOW_RESULTS)/6_final.odb
	@test -e $@

# Stream out, merged with the cells' and memories' layouts
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

# Checks of the routed layout: timing, bit slices, floorplan and keep-out
$(FLOW_RESULTS)/6_final.checked: $(FLOW_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/check_stage.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_stage.tcl RUN_LOG_NAME_STEM=6_final_check \
	  CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_REPORT=$(FLOW_REPORTS)/6_final_check.rpt CHECK_LEGAL=1 \
	  CHECK_CLOCKS=1 CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef
	touch $@

$(FLOW_RESULTS)/6_final.slices: $(FLOW_RESULTS)/6_final.def $(FLOW_SCRIPTS)/slice_report.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/slice_report.tcl RUN_LOG_NAME_STEM=6_final_slices \
	  CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_REPORT=$(FLOW_REPORTS)/6_final_slices.rpt
	touch $@

$(FLOW_RESULTS)/6_final.floorplan: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/scripts/check_floorplan.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_final_floorplan \
	  CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_REPORT=$(FLOW_REPORTS)/6_final_floorplan.rpt
	touch $@

# Repair of the routed block: a variant of its own beside the base run, reported and streamed as
# the base is. With nothing violated it passes the block on unchanged.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/madrone_tcd/$(ECO_VARIANT)
ECO_SETTINGS = ECO_HOLD_CELL ECO_HOLD_MARGIN ECO_SDC_FROM_SOURCE ECO_WEAK_SLEW ECO_WEAK_BUFFER HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN VIEW_CAPACITANCE_SCALE FILL_CELLS OR_SEED
ECO_FILES = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_SCRIPTS)/eco.tcl \
  $(FLOW_SCRIPTS)/parasitics.tcl
$(ECO_RESULTS)/eco.inputs: $(ECO_FILES) FORCE
	$(call inputs_record,$(ECO_FILES),$(ECO_SETTINGS))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco.inputs $(FLOW_SCRIPTS)/write_def.tcl $(FLOW_SCRIPTS)/final_netlist.tcl
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_INPUT_ODB=$(FLOW_RESULTS)/6_final.odb ECO_INPUT_SDC=$(FLOW_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/final_netlist.tcl RUN_LOG_NAME_STEM=6_final_netlist \
	  CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_VERILOG=$(ECO_RESULTS)/6_final.v
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
	  CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_DEF=$(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb
	@test -e $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

eco: $(ECO_RESULTS)/6_final.gds

# Buffer the scan_en port of a final block (SCAN_ECO_FROM, the repaired one by default), in a variant
# of its own that is reported and streamed as the base is. The test mode, in which scan_en is data,
# times the change.
SCAN_ECO_FROM ?= $(ECO_RESULTS)
SCAN_ECO_VARIANT ?= $(ECO_VARIANT)_scan
SCAN_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(SCAN_ECO_VARIANT)
SCAN_ECO_SDC = $(FLOW_ROOT)/constraints/madrone_tcd_shift.sdc
SCAN_ECO_SETTINGS = SCAN_ECO_BUFFER SCAN_ECO_HOLD_CELL SCAN_ECO_HOLD_MARGIN VIEW_CAPACITANCE_SCALE FILL_CELLS OR_SEED
SCAN_ECO_FILES = $(SCAN_ECO_FROM)/6_final.odb $(SCAN_ECO_FROM)/6_final.sdc $(SCAN_ECO_SDC) \
  $(FLOW_ROOT)/constraints/madrone_tcd.sdc $(FLOW_SCRIPTS)/eco_scan_enable.tcl $(FLOW_SCRIPTS)/parasitics.tcl
$(SCAN_ECO_RESULTS)/eco.inputs: $(SCAN_ECO_FILES) FORCE
	$(call inputs_record,$(SCAN_ECO_FILES),$(SCAN_ECO_SETTINGS))

$(SCAN_ECO_RESULTS)/6_final.odb: $(SCAN_ECO_RESULTS)/eco.inputs $(FLOW_SCRIPTS)/write_def.tcl $(FLOW_SCRIPTS)/final_netlist.tcl
	$(ORFS) run FLOW_VARIANT=$(SCAN_ECO_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_scan_enable.tcl \
	  RUN_LOG_NAME_STEM=6_eco_scan_enable SCAN_ECO_INPUT_ODB=$(SCAN_ECO_FROM)/6_final.odb \
	  SCAN_ECO_INPUT_SDC=$(SCAN_ECO_FROM)/6_final.sdc SCAN_ECO_SDC=$(SCAN_ECO_SDC)
	cp $(SCAN_ECO_RESULTS)/6_1_fill.sdc $(SCAN_ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(SCAN_ECO_VARIANT) do-6_report
	$(ORFS) run FLOW_VARIANT=$(SCAN_ECO_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/final_netlist.tcl \
	  RUN_LOG_NAME_STEM=6_final_netlist CHECK_ODB=$(SCAN_ECO_RESULTS)/6_final.odb CHECK_VERILOG=$(SCAN_ECO_RESULTS)/6_final.v
	$(ORFS) run FLOW_VARIANT=$(SCAN_ECO_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=6_final_def \
	  CHECK_ODB=$(SCAN_ECO_RESULTS)/6_final.odb CHECK_DEF=$(SCAN_ECO_RESULTS)/6_final.def

$(SCAN_ECO_RESULTS)/6_final.def $(SCAN_ECO_RESULTS)/6_final.v: $(SCAN_ECO_RESULTS)/6_final.odb
	@test -e $@

$(SCAN_ECO_RESULTS)/6_final.gds: $(SCAN_ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(SCAN_ECO_VARIANT) do-gds

scan-eco: $(SCAN_ECO_RESULTS)/6_final.gds

# The final block, which the views and checks read
FINAL_RESULTS ?= $(SCAN_ECO_RESULTS)

# Layout picture with the scan_en ECO's cells marked
SCAN_ECO_IMAGE ?= $(FLOW_ROOT)/doc/images/release_2_3_scan_enable.png
scan-eco-picture: $(SCAN_ECO_RESULTS)/6_final.def
	$(PYTHON) $(FLOW_ROOT)/scripts/eco_picture.py --def $< --image $(SCAN_ECO_IMAGE) \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	  --marked '^eco_scan_en'

# Hand-off views of the final block, from the base run or, with VIEWS_FROM=$(ECO_RESULTS), the repaired one
VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_FROM ?= $(FLOW_RESULTS)
VIEW_CORNERS = slow typ fast
VIEW_RUN = $(ORFS) run VIEW_ODB=$(VIEWS_FROM)/6_final.odb VIEW_DIR=$(VIEWS_DIR)
VIEW_NAMES = madrone_tcd.gds madrone_tcd.v madrone_tcd.lef madrone_tcd_scan.def madrone_tcd_func.sdc \
  madrone_tcd_shift.sdc $(foreach corner,$(VIEW_CORNERS),madrone_tcd_$(corner).lib madrone_tcd_$(corner).spef)

$(VIEWS_DIR)/madrone_tcd.gds: $(VIEWS_FROM)/6_final.gds
	mkdir -p $(VIEWS_DIR)/work
	cp $< $@

$(VIEWS_DIR)/madrone_tcd.v: $(VIEWS_FROM)/6_final.v
	mkdir -p $(VIEWS_DIR)/work
	cp $< $@

$(VIEWS_DIR)/madrone_tcd.lef: $(VIEWS_FROM)/6_final.odb $(FLOW_SCRIPTS)/view_abstract.tcl
	mkdir -p $(VIEWS_DIR)/work
	$(VIEW_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract

# Scan chains in shift order, traced from the final database
$(VIEWS_DIR)/madrone_tcd_scan.def: $(VIEWS_FROM)/6_final.odb $(FLOW_SCRIPTS)/scan_def.tcl
	mkdir -p $(VIEWS_DIR)/work
	$(VIEW_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/scan_def.tcl RUN_LOG_NAME_STEM=view_scan_def

# The parasitics are extracted by OpenROAD from the final DEF, as sign-off extracts them
$(VIEWS_DIR)/work/parasitics.done: $(VIEWS_FROM)/6_final.def $(FLOW_SCRIPTS)/view_parasitics.tcl \
  $(FLOW_SCRIPTS)/parasitics.tcl
	mkdir -p $(VIEWS_DIR)/work
	$(VIEW_RUN) OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(FLOW_SCRIPTS)/view_parasitics.tcl \
	  RUN_LOG_NAME_STEM=view_parasitics VIEW_DEF=$(VIEWS_FROM)/6_final.def
	touch $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/madrone_tcd_$(corner).spef): $(VIEWS_DIR)/work/parasitics.done
	@test -e $@

# The timing views are written from constraints without set_driving_cell, which write_timing_model
# would count into every arc, each corner in a session of its own
VIEW_SDC_DIR = $(VIEWS_DIR)/work/sdc
$(VIEW_SDC_DIR)/$(notdir $(FLOW_SDC)): $(FLOW_SDC_FILES)
	mkdir -p $(VIEW_SDC_DIR)
	for file in $(FLOW_SDC_FILES); do sed '/^\s*set_driving_cell/d' $$file > $(VIEW_SDC_DIR)/$$(basename $$file); done
	! grep -q set_driving_cell $(VIEW_SDC_DIR)/*.sdc

# The model leaves the derates out of its clock-to-output and clock tree arcs, so they are scaled
# afterwards and checked against the session's own paths
$(VIEWS_DIR)/madrone_tcd_%.lib: $(VIEWS_DIR)/madrone_tcd_%.spef $(VIEW_SDC_DIR)/$(notdir $(FLOW_SDC)) \
  $(FLOW_SCRIPTS)/view_timing.tcl $(FLOW_SCRIPTS)/view_derates.py
	rm -f $(VIEWS_DIR)/work/madrone_tcd_$*_model.lib $(VIEWS_DIR)/work/madrone_tcd_$*_outputs.tsv
	$(VIEW_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/view_timing.tcl RUN_LOG_NAME_STEM=view_timing_$* \
	  VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC_DIR)/$(notdir $(FLOW_SDC))
	$(PYTHON) $(FLOW_SCRIPTS)/view_derates.py --model $(VIEWS_DIR)/work/madrone_tcd_$*_model.lib \
	  --figures $(VIEWS_DIR)/work/madrone_tcd_$*_outputs.tsv --out $@

$(VIEWS_DIR)/madrone_tcd_%.sdc: $(VIEWS_DIR)/work/parasitics.done $(FLOW_SDC_FILES) $(FLOW_SCRIPTS)/view_constraints.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/view_constraints.tcl RUN_LOG_NAME_STEM=view_constraints_$* \
	  VIEW_MODE=$* VIEW_MODE_SDC=$(if $(filter func,$*),$(FLOW_SDC),$(dir $(FLOW_SDC))madrone_tcd_$*.sdc)

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))
	@ls -l $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-gp: $(FLOW_RESULTS)/3_3_place_gp.checked
flow-place: $(FLOW_RESULTS)/3_place.checked
flow-netlist: $(FLOW_RESULTS)/3_place.v
flow-cts: $(FLOW_RESULTS)/4_cts.checked
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.odb
flow-gds: $(FLOW_RESULTS)/6_final.gds
flow-final-checks: $(FLOW_RESULTS)/6_final.checked $(FLOW_RESULTS)/6_final.slices $(FLOW_RESULTS)/6_final.floorplan
flow-all: flow-gds flow-final-checks

# Floorplan and scan targets on the placed DEF
FLOW_CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def
flow-check: $(FLOW_CHECK_DEF)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(FLOW_CHECK_DEF) CHECK_REPORT=$(FLOW_REPORTS)/check_floorplan.rpt

# Scripted registers outside their bit slice; after routing, point FLOW_SLICE_DEF at the routed DEF
FLOW_SLICE_DEF ?= $(FLOW_RESULTS)/3_place.def
flow-slices: $(FLOW_SLICE_DEF)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/slice_report.tcl RUN_LOG_NAME_STEM=slice_report \
	  CHECK_DEF=$(FLOW_SLICE_DEF) CHECK_REPORT=$(FLOW_REPORTS)/slice_report.rpt

# Layout picture from the DEF, drawn by OpenROAD's own viewer
FLOW_IMAGE_DEF ?= $(FLOW_RESULTS)/3_place.def
FLOW_IMAGE_WIDTH ?= 1600
FLOW_IMAGE_GRID ?= 1
flow-image: $(FLOW_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen CHECK_DEF=$< FLOW_IMAGE=$(FLOW_IMAGE) FLOW_IMAGE_WIDTH=$(FLOW_IMAGE_WIDTH) \
	  FLOW_IMAGE_GRID=$(FLOW_IMAGE_GRID) \
	  $(ORFS) run OPENROAD_EXE=openroad RUN_SCRIPT=$(FLOW_SCRIPTS)/image.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(FLOW_IMAGE)))_image
	@echo "Layout picture: $(FLOW_IMAGE)"

# Small picture of the routed block for the README
flow-picture:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-image FLOW_IMAGE_DEF=$(FLOW_RESULTS)/6_final.def \
	  FLOW_IMAGE=$(FLOW_ROOT)/doc/images/madrone_tcd_layout.png FLOW_IMAGE_WIDTH=800 FLOW_IMAGE_GRID=0

flow-ci: flow-place flow-check flow-slices

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Worst setup paths by class at one stage: placement and the tree with estimated wires, the
# routed stages with the router's wires
FLOW_CLASS_STAGE ?= 3_place
FLOW_CLASS_PERIOD ?= 8.695
FLOW_CLASS_SLACK_MAX ?= 1.0
flow-classes: $(FLOW_RESULTS)/$(FLOW_CLASS_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/timing_classes.tcl RUN_LOG_NAME_STEM=$(FLOW_CLASS_STAGE)_classes \
	  CHECK_ODB=$< CHECK_REPORT=$(FLOW_REPORTS)/$(FLOW_CLASS_STAGE)_classes.rpt CHECK_PERIOD=$(FLOW_CLASS_PERIOD) \
	  CHECK_SLACK_MAX=$(FLOW_CLASS_SLACK_MAX) \
	  CHECK_CLOCKS=$(if $(filter 3_%,$(FLOW_CLASS_STAGE)),0,1) CHECK_ROUTED=$(if $(filter 5_%,$(FLOW_CLASS_STAGE)),1,0) \
	  CHECK_SPEF=$(if $(filter 6_final,$(FLOW_CLASS_STAGE)),$(FLOW_RESULTS)/6_final.spef)

# Spare cells of a routed DEF, against the places that the power-grid stage gave them
FLOW_SPARE_DEF ?= $(FLOW_RESULTS)/6_final.def
FLOW_SPARE_REPORT ?= $(FLOW_REPORTS)/spare_cells.rpt
flow-spares: $(FLOW_SPARE_DEF)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report \
	  CHECK_DEF=$(FLOW_SPARE_DEF) CHECK_REPORT=$(FLOW_SPARE_REPORT) SPARE_PLACEMENT=$(FLOW_REPORTS)/2_spare_cells.rpt

# Tie cells of a database: count, loads per tie and the widest tie net
FLOW_TIE_ODB ?= $(ECO_RESULTS)/6_final.odb
FLOW_TIE_REPORT ?= $(ECO_REPORTS)/tie_cells.rpt
flow-ties: $(FLOW_TIE_ODB)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/tie_report.tcl RUN_LOG_NAME_STEM=tie_report \
	  TIE_REPORT_ODB=$(FLOW_TIE_ODB) TIE_REPORT_FILE=$(FLOW_TIE_REPORT) $(FLOW_TIE_LIMITS)
