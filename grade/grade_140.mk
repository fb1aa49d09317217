# The 140 MHz speed grade of the release 1.1 function, in new base layers (release 2.1)

GRADE_DIR := build/grade_140
GRADE_SOURCES := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SDC := constraints/madrone_tcd_140_func.sdc
GRADE_CONFIG := flow/config_140.mk
GRADE_CORE_PERIOD := 7.142
GRADE_CTL_PERIOD := 14.284
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/madrone_tcd.v
GRADE_SYNTH_EFFORT ?=
GRADE_VARIANT := grade_140
GRADE_ECO_VARIANT := grade_140_eco
GRADE_PLACED = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(GRADE_VARIANT)
GRADE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(GRADE_ECO_VARIANT)
GRADE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/madrone_tcd/$(GRADE_ECO_VARIANT)
GRADE_VIEWS := $(FLOW_ROOT)/build/views_140
GRADE_SIGNOFF_CONFIG := signoff/madrone_tcd_140.toml
GRADE_SIGNOFF_OUT ?= build/signoff/grade_140
GRADE_PIN_SOURCE := build/flow/results/ihp-sg13g2/madrone_tcd/eco/6_final.def

.PHONY: grade-sources grade-synth grade-place grade-grt grade-layout grade-function grade-signoff-run \
  grade-equiv grade-xcheck grade-views-check grade-clock-tree-report grade-scan-shift grade-reset-paths \
  grade-spares grade-classes grade-picture grade-ties liberty-tables port-paths

# Release 1.1 sources with the grade's own RTL changes, if any, and the grade's clocks
$(GRADE_DESIGN): $(ECO_PATCHES) $(GRADE_PATCHES) $(FROZEN_SOURCES) scripts/eco_design.py
	rm -rf $(GRADE_SOURCES)
	mkdir -p $(GRADE_SOURCES)
	cp -a design.json rtl tb $(GRADE_SOURCES)/
	for file in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCES) < $$file || exit 1; done
	$(PYTHON) scripts/eco_design.py $(GRADE_SOURCES)/design.json $(GRADE_SOURCES) $@ \
	  --clock core_clk=$(GRADE_CORE_PERIOD) --clock ctl_clk=$(GRADE_CTL_PERIOD) \
	  --flow-config $(GRADE_CONFIG) --flow-sdc $(GRADE_SDC)

grade-sources: $(GRADE_DESIGN)

# Synthesis against the grade's clocks
GRADE_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
$(GRADE_SYNTH_NETLIST): $(GRADE_DESIGN) tools/synth.tcl
	$(MAKE) --no-print-directory -f tools/tools.mk synth RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	  SYNTH_SDC=$(GRADE_SDC) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT)

grade-synth: $(GRADE_SYNTH_NETLIST)

# The layout flow as variants of their own, on the release 1.0 floorplan scripts
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(GRADE_VARIANT) ECO_VARIANT=$(GRADE_ECO_VARIANT) \
  FLOW_CONFIG=$(abspath $(GRADE_CONFIG)) FLOW_CONFIG_FILES="$(abspath flow/config.mk $(GRADE_CONFIG))" \
  FLOW_NETLIST=$(abspath $(GRADE_SYNTH_NETLIST)) FLOW_SDC=$(abspath $(GRADE_SDC)) \
  GRID_HOOK_FILES=$(abspath flow/scripts/spare_cells.tcl) \
  CTS_HOOK_FILES="$(abspath flow/scripts/ram_clock_tap.tcl flow/scripts/scan_tree_order.tcl flow/scripts/tie_share.tcl)" \
  FLOORPLAN_HOOK_FILES="$(abspath flow/scripts/pins_from_def.tcl $(GRADE_PIN_SOURCE))"

grade-place: $(GRADE_SYNTH_NETLIST) $(GRADE_PIN_SOURCE)
	$(GRADE_FLOW) flow-place flow-check flow-slices

GRADE_CLASS_STAGES := 3_place 4_cts 5_1_grt 6_final
grade-layout: $(GRADE_SYNTH_NETLIST) $(GRADE_PIN_SOURCE)
	$(GRADE_FLOW) flow-all
	for stage in $(GRADE_CLASS_STAGES); do \
	  $(GRADE_FLOW) flow-classes FLOW_CLASS_STAGE=$$stage FLOW_CLASS_PERIOD=$(GRADE_CORE_PERIOD) || exit 1; \
	done
	$(GRADE_FLOW) eco
	$(GRADE_FLOW) cell-counts
	$(GRADE_FLOW) views VIEWS_FROM=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS)
	$(GRADE_FLOW) flow-check flow-slices FLOW_CHECK_DEF=$(GRADE_RESULTS)/6_final.def \
	  FLOW_SLICE_DEF=$(GRADE_RESULTS)/6_final.def

# Worst setup paths by class at a stage of the grade's layout
GRADE_CLASS_STAGE ?= 3_place
GRADE_CLASS_SLACK_MAX ?= 1.0
grade-classes:
	$(GRADE_FLOW) flow-classes FLOW_CLASS_STAGE=$(GRADE_CLASS_STAGE) FLOW_CLASS_PERIOD=$(GRADE_CORE_PERIOD) \
	  FLOW_CLASS_SLACK_MAX=$(GRADE_CLASS_SLACK_MAX)

grade-grt: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) flow-grt

# Sign-off of the grade: the sources alone (CI), or everything
grade-function: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_grade_function

grade-signoff-run: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) $(RECORD) $(RELEASE) --out $(GRADE_SIGNOFF_OUT)

# Own checks on the grade's sources and layout
grade-equiv: $(GRADE_SYNTH_NETLIST)
	$(MAKE) --no-print-directory -f tools/tools.mk equiv RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	  EQUIV_DIR=$(GRADE_DIR)/equiv

grade-xcheck: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(GRADE_RTL_FILES)" XCHECK_DIR=build/tb/xcheck_140

grade-views-check:
	$(GRADE_FLOW) views-check VIEWS_FROM=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS) \
	  ECO_DEF=$(GRADE_RESULTS)/6_final.def VIEWS_CHECK_SIGNOFF=$(GRADE_SIGNOFF_OUT) VIEWS_CHECK_WORK=build/views_check_140

# The grade's clock and hold targets: the register spread and the clocks' offset at the slow corner,
# the decision outputs' hold at the fast corner within release 1.0's range (0.210 to 0.260 ns,
# build/clock_tree/fast.rpt), and the hold buffers
grade-clock-tree-report:
	$(MAKE) --no-print-directory clock-tree-report ECO_RESULTS=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS) \
	  CLOCK_TREE_DIR=build/clock_tree_140 CLOCK_REPORT_SDC_FILE=$(GRADE_SDC) \
	  CLOCK_SPREAD_MAX=0.35 CLOCK_OFFSET_MAX=0.1 OUTPUT_HOLD_SLACK_MIN=0 OUTPUT_HOLD_SLACK_MAX=0.260

.PHONY: grade-hold-report
grade-hold-report:
	$(MAKE) --no-print-directory hold-report ECO_RESULTS=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS) \
	  HOLD_REPORT_DIR=build/hold_report_140 HOLD_REPORT_SDC_FILE=$(GRADE_SDC) HOLD_BUFFERS_MAX=600

grade-scan-shift:
	@$(PYTHON) scripts/scan_shift.py --report $(FLOW_WORK)/reports/ihp-sg13g2/madrone_tcd/$(GRADE_VARIANT)/4_scan_chains.rpt \
	  --simulator "$(SCAN_SIMULATOR)" --seed $(SCAN_SEED) --jobs $(SCAN_JOBS) \
	  --netlist $(GRADE_RESULTS)/6_final.v --work $(SCAN_DIR)/grade_140

# Every spare cluster with its place and cells, checked on the final layout against where the
# power-grid stage put it
grade-spares:
	$(GRADE_FLOW) flow-spares FLOW_SPARE_DEF=$(GRADE_RESULTS)/6_final.def \
	  FLOW_SPARE_REPORT=$(GRADE_REPORTS)/spare_cells.rpt

GRADE_MODE_SDCS := func:$(GRADE_SDC) shift:constraints/madrone_tcd_shift.sdc
grade-reset-paths:
	for entry in $(GRADE_MODE_SDCS); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  RESET_CHECK_MODE=$$mode RESET_CHECK_SDC=$$sdc \
	    RESET_CHECK_NETLIST=$(GRADE_RESULTS)/6_final.v RESET_CHECK_SPEF=$(GRADE_RESULTS)/6_final.spef \
	    RESET_CHECK_REPORT=build/reset_paths/grade_140_$$mode.rpt $(RESET_CHECK) || exit 1; \
	done

# Layout picture with the spare clusters marked
grade-picture: $(GRADE_RESULTS)/6_final.def
	$(PYTHON) scripts/eco_picture.py --def $< --image $(FLOW_ROOT)/doc/images/release_2_1_spares.png \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(VIEW_MACRO_LEFS) \
	  --marked '^spare_'

# Liberty views of releases 1.0, 1.1 and 2.1 side by side: early and late clock-to-output and the
# worst hold of each port group, the worst arc of each group and the clocks' minimum periods at every
# corner, and every 2.1 arc worse than 1.0's by over 50 ps. The grade's views are labelled 2.1, since
# the views issued with 2.0 lack the block's derates on clock-to-output.
LIBERTY_TABLES_DIR := build/liberty_tables
liberty-tables:
	mkdir -p $(LIBERTY_TABLES_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/compare_liberty.py --view 1.0=$(VIEWS_DIR)/madrone_tcd_$$corner.lib \
	    --view 1.1=$(RELEASE_VIEWS)/madrone_tcd_$$corner.lib --view 2.1=$(GRADE_VIEWS)/madrone_tcd_$$corner.lib \
	    --worse-ns 0.05 --rst $(LIBERTY_TABLES_DIR)/$$corner.rst > $(LIBERTY_TABLES_DIR)/$$corner.txt || exit 1; \
	done

# Every port path and the ctl_clk register paths of the three releases' final layouts, one timer
# session per release and corner, the evidence behind the Liberty tables
PORT_PATHS_DIR := build/port_paths
PORT_PATHS_RELEASES := 1.0:$(ECO_RESULTS):$(VIEWS_DIR):constraints/madrone_tcd_func.sdc \
  1.1:$(RELEASE_RESULTS):$(RELEASE_VIEWS):constraints/madrone_tcd_func.sdc \
  2.1:$(GRADE_RESULTS):$(GRADE_VIEWS):$(GRADE_SDC)
port-paths:
	mkdir -p $(PORT_PATHS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  for entry in $(PORT_PATHS_RELEASES); do \
	    set -- $$(echo $$entry | tr : ' '); release=$$1; results=$$2; views=$$3; sdc=$$4; \
	    PORT_PATHS_RELEASE=$$release PORT_PATHS_CORNER=$$corner PORT_PATHS_NETLIST=$$results/6_final.v \
	      PORT_PATHS_SPEF=$$views/madrone_tcd_$$corner.spef PORT_PATHS_SDC=$$sdc \
	      $(STA) -no_splash -exit scripts/port_paths.tcl > $(PORT_PATHS_DIR)/$${release}_$$corner.log 2>&1 || exit 1; \
	    ! grep -q "^Error\|^Warning" $(PORT_PATHS_DIR)/$${release}_$$corner.log || \
	      { echo "port paths: FAIL, see $(PORT_PATHS_DIR)/$${release}_$$corner.log"; exit 1; }; \
	  done; \
	done
	@echo "port paths: $(PORT_PATHS_DIR)"

# Tie cells of the final layout, held to the sharing limits
grade-ties:
	$(GRADE_FLOW) flow-ties FLOW_TIE_ODB=$(GRADE_RESULTS)/6_final.odb FLOW_TIE_REPORT=$(GRADE_REPORTS)/tie_cells.rpt \
	  FLOW_TIE_LIMITS="TIE_REPORT_FANOUT_MAX=8 TIE_REPORT_SPAN_MAX=60"
