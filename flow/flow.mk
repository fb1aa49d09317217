# Madrone-TCD layout flow to placement repair

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR_EXE
-include $(FLOW_ROOT)/tools/tools.mk
endif

FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),$(FLOW_ROOT)/build/synth/madrone_tcd.v)
FLOW_SDC ?= $(FLOW_ROOT)/constraints/madrone_tcd_func.sdc
FLOW_THREADS ?= $(or $(PNR_THREADS),8)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/madrone_tcd/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/madrone_tcd/base
FLOW_IMAGE ?= $(FLOW_REPORTS)/3_place.png

# Each stage runs in the stock flow without its own dependency checks; the rules below restart
# from the first stage whose inputs or scripts changed.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: flow-tool flow-floorplan flow-gp flow-place flow-netlist flow-check flow-slices flow-image flow-ci flow-clean

flow-tool:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: include tools/tools.mk"; exit 1; }
	@test -x "$(firstword $(PNR_EXE))" || { echo "PNR_EXE '$(PNR_EXE)' is not executable"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }

# Netlist into the flow's database. The constraints are sourced from where they stand, since
# they source their shared part from their own folder.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc) | flow-tool
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan stages
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_CONFIG) \
  $(FLOW_SCRIPTS)/geometry.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/tracks.tcl \
  $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb \
  $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/regions.tcl
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
  $(FLOW_SCRIPTS)/rows.tcl $(FLOW_SCRIPTS)/bit_slices.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_SCRIPTS)/grid.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement with the scan stitch, then the stage checks
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS)/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_3_place_gp.checked: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS)/check_stage.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_stage.tcl RUN_LOG_NAME_STEM=3_3_check \
	  CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_REPORT=$(FLOW_REPORTS)/3_3_check.rpt
	touch $@

# Placement repair and legalization
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.checked $(FLOW_SCRIPTS)/supply.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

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

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-gp: $(FLOW_RESULTS)/3_3_place_gp.checked
flow-place: $(FLOW_RESULTS)/3_place.checked
flow-netlist: $(FLOW_RESULTS)/3_place.v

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
flow-image: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen CHECK_DEF=$< FLOW_IMAGE=$(FLOW_IMAGE) \
	  $(ORFS) run OPENROAD_EXE=openroad RUN_SCRIPT=$(FLOW_SCRIPTS)/image.tcl RUN_LOG_NAME_STEM=3_place_image
	@echo "Layout picture: $(FLOW_IMAGE)"

flow-ci: flow-place flow-check flow-slices

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
