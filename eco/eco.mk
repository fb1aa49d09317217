# Release 1.1: framing-error interrupt, as a functional ECO on the release 1.0 block

# RTL change, then the testbench runs that check it
ECO_PATCHES := eco/release_1_1.patch eco/release_1_1_bench.patch
ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/madrone_tcd.v
ECO_PLAN := $(ECO_DIR)/plan.tcl
ECO_SIGNOFF_CONFIG := signoff/madrone_tcd_eco.toml
ECO_FINAL_SIGNOFF_CONFIG := signoff/madrone_tcd_eco_scan.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco
RELEASE_VARIANT := release_1_1
RELEASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(RELEASE_VARIANT)
RELEASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/madrone_tcd/$(RELEASE_VARIANT)
RELEASE_SCAN_VARIANT := release_1_1_scan
RELEASE_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(RELEASE_SCAN_VARIANT)
RELEASE_VIEWS := $(FLOW_ROOT)/build/views_1_1
FROZEN_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

.PHONY: eco-sources eco-synth eco-plan eco-layout eco-function eco-signoff-run eco-views-check \
  eco-clock-tree-report eco-hold-report eco-xcheck eco-equiv eco-scan-shift eco-reset-paths eco-picture

# Patched copy of the frozen sources, with its own design.json
$(ECO_DESIGN): $(ECO_PATCHES) $(FROZEN_SOURCES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -a design.json rtl tb $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$file || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) $@

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL, with the release 1.0 settings
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) tools/synth.tcl
	$(MAKE) --no-print-directory -f tools/tools.mk synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

eco-synth: $(ECO_SYNTH_NETLIST)

# The changed registers' cones, from the two synthesized netlists and the routed release 1.0 netlist
ECO_LIBERTY = $(STD_CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
ECO_EXPECTED = u_control.frame_done u_control.sym_error u_registers.irq u_registers.error_irq_enable \
  u_registers.clear_frame_done u_registers.clear_sym_error u_registers.s_axi_rdata[2] u_registers.s_axi_rdata[5]
$(ECO_PLAN): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_RESULTS)/6_final.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --before $(SYNTH_NETLIST) --after $(ECO_SYNTH_NETLIST) \
	  --routed $(ECO_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) --expect $(ECO_EXPECTED) \
	  --plan $@ --report $(ECO_DIR)/plan.rpt

eco-plan: $(ECO_PLAN)

# The ECO stage on the routed release 1.0 database, as a flow variant of its own
RELEASE_SETTINGS = SCAN_CELL SCAN_CELL_WITH_QN SCAN_CHAINS SCAN_SEGMENTS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  FILL_CELLS OR_SEED VIEW_CAPACITANCE_SCALE
RELEASE_FILES = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(abspath $(ECO_PLAN)) \
  $(FLOW_SCRIPTS)/eco_functional.tcl $(FLOW_SCRIPTS)/geometry.tcl $(FLOW_SCRIPTS)/parasitics.tcl
$(RELEASE_RESULTS)/eco.inputs: $(ECO_PLAN) FORCE
	$(call inputs_record,$(RELEASE_FILES),$(RELEASE_SETTINGS))

$(RELEASE_RESULTS)/6_final.odb: $(RELEASE_RESULTS)/eco.inputs $(FLOW_SCRIPTS)/write_def.tcl
	$(ORFS) run FLOW_VARIANT=$(RELEASE_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_functional.tcl \
	  RUN_LOG_NAME_STEM=6_eco_functional ECO_INPUT_ODB=$(ECO_RESULTS)/6_final.odb \
	  ECO_INPUT_SDC=$(ECO_RESULTS)/6_final.sdc ECO_PLAN=$(abspath $(ECO_PLAN))
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(RELEASE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) do-6_report
	$(ORFS) run FLOW_VARIANT=$(RELEASE_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl \
	  RUN_LOG_NAME_STEM=6_final_def CHECK_ODB=$(RELEASE_RESULTS)/6_final.odb CHECK_DEF=$(RELEASE_RESULTS)/6_final.def

$(RELEASE_RESULTS)/6_final.def $(RELEASE_RESULTS)/6_final.v: $(RELEASE_RESULTS)/6_final.odb
	@test -e $@

$(RELEASE_RESULTS)/6_final.gds: $(RELEASE_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) do-gds

# The release 1.1 layout with the scan_en port buffer, its views, floorplan and slice checks
eco-layout: $(RELEASE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-eco SCAN_ECO_FROM=$(RELEASE_RESULTS) SCAN_ECO_VARIANT=$(RELEASE_SCAN_VARIANT)
	$(MAKE) --no-print-directory views VIEWS_FROM=$(RELEASE_FINAL) VIEWS_DIR=$(RELEASE_VIEWS)
	$(MAKE) --no-print-directory flow-check flow-slices FLOW_CHECK_DEF=$(RELEASE_FINAL)/6_final.def \
	  FLOW_SLICE_DEF=$(RELEASE_FINAL)/6_final.def
	cp $(FLOW_REPORTS)/slice_report.rpt $(RELEASE_VIEWS)/madrone_tcd_slices.rpt

# Sign-off of the release 1.1 configuration: the patched sources alone, or everything
eco-function: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_eco_function

eco-signoff-run: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_FINAL_SIGNOFF_CONFIG) $(RECORD) $(RELEASE) --out $(ECO_SIGNOFF_OUT)

# Own checks on the release 1.1 sources and layout
eco-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_FROM=$(RELEASE_FINAL) VIEWS_DIR=$(RELEASE_VIEWS) \
	  ECO_DEF=$(RELEASE_FINAL)/6_final.def VIEWS_CHECK_SIGNOFF=$(ECO_SIGNOFF_OUT) VIEWS_CHECK_WORK=build/views_check_1_1

eco-clock-tree-report:
	$(MAKE) --no-print-directory clock-tree-report FINAL_RESULTS=$(RELEASE_FINAL) VIEWS_DIR=$(RELEASE_VIEWS) \
	  CLOCK_TREE_DIR=build/clock_tree_1_1

eco-hold-report:
	$(MAKE) --no-print-directory hold-report FINAL_RESULTS=$(RELEASE_FINAL) VIEWS_DIR=$(RELEASE_VIEWS) \
	  HOLD_REPORT_DIR=build/hold_report_1_1

eco-xcheck: $(ECO_DESIGN)
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=build/tb/xcheck_1_1

eco-equiv: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory -f tools/tools.mk equiv RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_DIR=$(ECO_DIR)/equiv

eco-scan-shift:
	@$(SCAN_RUN) --netlist $(RELEASE_FINAL)/6_final.v --report $(RELEASE_REPORTS)/eco_scan_chains.rpt \
	  --work $(SCAN_DIR)/release_1_1

eco-reset-paths:
	for mode in $(RESET_MODES); do \
	  RESET_CHECK_MODE=$$mode RESET_CHECK_SDC=constraints/madrone_tcd_$$mode.sdc \
	    RESET_CHECK_NETLIST=$(RELEASE_FINAL)/6_final.v RESET_CHECK_SPEF=$(RELEASE_FINAL)/6_final.spef \
	    RESET_CHECK_REPORT=build/reset_paths/release_1_1_$$mode.rpt $(RESET_CHECK) || exit 1; \
	done

# Layout picture with the ECO's cells marked
eco-picture: $(RELEASE_RESULTS)/6_final.def
	$(PYTHON) scripts/eco_picture.py --def $< --image $(FLOW_ROOT)/doc/images/release_1_1_eco.png \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(VIEW_MACRO_LEFS) \
	  --marked '^(eco_|u_control\.sym_error\$$|u_registers\.(clear_frame_done|clear_sym_error|error_irq_enable)\$$)'
