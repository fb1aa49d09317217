# The 140 MHz speed grade of the release 1.1 function, in new base layers (release 2.2)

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
GRADE_SCAN_VARIANT := $(GRADE_ECO_VARIANT)_scan
GRADE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/madrone_tcd/$(GRADE_SCAN_VARIANT)
GRADE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/madrone_tcd/$(GRADE_SCAN_VARIANT)
GRADE_VIEWS := $(FLOW_ROOT)/build/views_140
GRADE_SIGNOFF_CONFIG := signoff/madrone_tcd_140.toml
GRADE_FINAL_SIGNOFF_CONFIG := signoff/madrone_tcd_140_scan.toml
GRADE_SIGNOFF_OUT ?= build/signoff/grade_140
GRADE_PIN_SOURCE := build/flow/results/ihp-sg13g2/madrone_tcd/eco/6_final.def

.PHONY: grade-sources grade-synth grade-place grade-grt grade-layout grade-function grade-signoff-run \
  grade-equiv grade-xcheck grade-views-check grade-clock-tree-report grade-scan-shift grade-reset-paths \
  grade-spares grade-classes grade-picture grade-ties liberty-tables port-paths grade-frozen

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
  CTS_HOOK_FILES="$(abspath flow/scripts/ram_clock_tap.tcl flow/scripts/scan_place_order.tcl flow/scripts/scan_order.py flow/scripts/tie_share.tcl)" \
  FLOORPLAN_HOOK_FILES="$(abspath flow/scripts/pins_from_def.tcl $(GRADE_PIN_SOURCE))"

grade-place: $(GRADE_SYNTH_NETLIST) $(GRADE_PIN_SOURCE)
	$(GRADE_FLOW) flow-place flow-check flow-slices

GRADE_CLASS_STAGES := 3_place 4_cts 5_1_grt 6_final
# The final layout's chains: at most 140 mm of chain wire in all, and each core_clk chain's first and
# last flip-flop within 700 um of its scan ports (the farthest lay 648 um off in run 022). The ctl_clk
# chain is exempt, since its registers lie by the north AXI edge.
GRADE_SCAN_LIMITS := SCAN_WIRE_MAX=140000 SCAN_PORT_DISTANCE_MAX=700
grade-layout: $(GRADE_SYNTH_NETLIST) $(GRADE_PIN_SOURCE)
	$(GRADE_FLOW) flow-all
	for stage in $(GRADE_CLASS_STAGES); do \
	  $(GRADE_FLOW) flow-classes FLOW_CLASS_STAGE=$$stage FLOW_CLASS_PERIOD=$(GRADE_CORE_PERIOD) || exit 1; \
	done
	$(GRADE_FLOW) eco
	$(GRADE_FLOW) scan-eco SCAN_ECO_VARIANT=$(GRADE_SCAN_VARIANT)
	$(GRADE_FLOW) cell-counts
	$(GRADE_FLOW) views VIEWS_FROM=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS)
	$(MAKE) --no-print-directory grade-check

# The floorplan, scan and slice checks on the final layout
GRADE_CHECK_DEF ?= $(GRADE_RESULTS)/6_final.def
.PHONY: grade-check
grade-check:
	$(GRADE_FLOW) flow-check flow-slices FLOW_CHECK_DEF=$(GRADE_CHECK_DEF) FLOW_SLICE_DEF=$(GRADE_CHECK_DEF) \
	  $(GRADE_SCAN_LIMITS)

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
	$(SIGNOFF) run $(GRADE_FINAL_SIGNOFF_CONFIG) $(RECORD) $(RELEASE) --out $(GRADE_SIGNOFF_OUT)

# The grade's frozen abstract against release 1.0, on the block before the scan_en ECO
grade-frozen: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only frozen --out build/signoff/grade_frozen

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
	$(MAKE) --no-print-directory clock-tree-report FINAL_RESULTS=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS) \
	  CLOCK_TREE_DIR=build/clock_tree_140 CLOCK_REPORT_SDC_FILE=$(GRADE_SDC) \
	  CLOCK_SPREAD_MAX=0.35 CLOCK_OFFSET_MAX=0.1 OUTPUT_HOLD_SLACK_MIN=0 OUTPUT_HOLD_SLACK_MAX=0.260

.PHONY: grade-hold-report
grade-hold-report:
	$(MAKE) --no-print-directory hold-report FINAL_RESULTS=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS) \
	  HOLD_REPORT_DIR=build/hold_report_140 HOLD_REPORT_SDC_FILE=$(GRADE_SDC) HOLD_BUFFERS_MAX=250 \
	  HOLD_SCAN_BUFFERS_MAX=20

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
	$(PYTHON) scripts/eco_picture.py --def $< --image $(FLOW_ROOT)/doc/images/release_2_2_spares.png \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(VIEW_MACRO_LEFS) \
	  --marked '^spare_'

# Liberty views of releases 1.0, 1.1 and 2.2 side by side: early and late clock-to-output and the
# worst hold of each port group, the worst arc of each group and the clocks' minimum periods at every
# corner, and every 2.2 arc worse than 1.0's by over 50 ps.
LIBERTY_TABLES_DIR := build/liberty_tables
liberty-tables:
	mkdir -p $(LIBERTY_TABLES_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/compare_liberty.py --view 1.0=$(VIEWS_DIR)/madrone_tcd_$$corner.lib \
	    --view 1.1=$(RELEASE_VIEWS)/madrone_tcd_$$corner.lib --view 2.2=$(GRADE_VIEWS)/madrone_tcd_$$corner.lib \
	    --worse-ns 0.05 --rst $(LIBERTY_TABLES_DIR)/$$corner.rst > $(LIBERTY_TABLES_DIR)/$$corner.txt || exit 1; \
	done

# Every port path and the ctl_clk register paths of the three releases' final layouts, one timer
# session per release and corner, the evidence behind the Liberty tables. Each session reads the
# final netlist, the views' parasitics and the platform's cell libraries, as sign-off does, and ends
# with a SUMMARY line of its worst core_clk setup, worst hold and worst AXI input hold, which
# summary.txt collects. The grade's figures must agree with its sign-off run (grade-signoff-run)
# within 10 ps at every corner.
PORT_PATHS_DIR := build/port_paths
PORT_PATHS_RELEASES := 1.0:$(FINAL_RESULTS):$(VIEWS_DIR):constraints/madrone_tcd_func.sdc \
  1.1:$(RELEASE_FINAL):$(RELEASE_VIEWS):constraints/madrone_tcd_func.sdc \
  2.2:$(GRADE_RESULTS):$(GRADE_VIEWS):$(GRADE_SDC)
port-paths:
	mkdir -p $(PORT_PATHS_DIR)
	rm -f $(PORT_PATHS_DIR)/summary.txt
	for corner in $(VIEW_CORNERS); do \
	  for entry in $(PORT_PATHS_RELEASES); do \
	    set -- $$(echo $$entry | tr : ' '); release=$$1; results=$$2; views=$$3; sdc=$$4; \
	    log=$(PORT_PATHS_DIR)/$${release}_$$corner.log; \
	    echo "port paths: release $$release corner $$corner"; \
	    PORT_PATHS_RELEASE=$$release PORT_PATHS_CORNER=$$corner PORT_PATHS_NETLIST=$$results/6_final.v \
	      PORT_PATHS_SPEF=$$views/madrone_tcd_$$corner.spef PORT_PATHS_SDC=$$sdc \
	      PORT_PATHS_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	      $(STA) -no_splash -exit scripts/port_paths.tcl > $$log 2>&1 || { echo "port paths: FAIL, see $$log"; exit 1; }; \
	    ! grep -q "^Error\|^Warning\|^\[ERROR\|^\[WARNING" $$log || { echo "port paths: FAIL, see $$log"; exit 1; }; \
	    grep "^port paths: SUMMARY " $$log >> $(PORT_PATHS_DIR)/summary.txt || \
	      { echo "port paths: FAIL, no SUMMARY line in $$log"; exit 1; }; \
	  done; \
	done
	cat $(PORT_PATHS_DIR)/summary.txt
	$(PYTHON) scripts/port_paths_agree.py --summary $(PORT_PATHS_DIR)/summary.txt --release 2.2 \
	  --signoff $(GRADE_SIGNOFF_OUT) --tolerance 0.010

# Scan chains of the final layout drawn over its placement
.PHONY: grade-scan-picture
grade-scan-picture: $(GRADE_RESULTS)/6_final.def
	$(PYTHON) scripts/scan_picture.py --def $< --image $(FLOW_ROOT)/doc/images/release_2_2_scan_chains.png \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(VIEW_MACRO_LEFS)

# Tie cells of the final layout, held to the sharing limits
grade-ties:
	$(GRADE_FLOW) flow-ties FLOW_TIE_ODB=$(GRADE_RESULTS)/6_final.odb FLOW_TIE_REPORT=$(GRADE_REPORTS)/tie_cells.rpt \
	  FLOW_TIE_LIMITS="TIE_REPORT_FANOUT_MAX=8 TIE_REPORT_SPAN_MAX=60"

# Each memory's clock lead, read, write and hold slack and pin hold buffers on the final layout, each
# corner in a session of its own. The slow corner's leads must lie within their windows: the least
# lead that the reads need and the most that the writes and the read data's hold allow, as
# scripts/memory_windows.py derives them for each macro type from the release 2.1 layout's reports in
# doc/data (specification, Release 2.2, Memory clock leads).
GRADE_MEMORY_LEADS_DIR ?= build/memory_leads_140
GRADE_MEMORY_LEAD_WINDOWS ?= natural0 0.40 3.72 interleaved0 0.40 3.72 natural1 0.40 3.72 interleaved1 0.40 3.72 \
  extrinsic0 0.61 5.10 extrinsic1 0.61 5.10 nii0 0.31 4.22 nii1 0.31 4.22
.PHONY: grade-memory-leads
grade-memory-leads:
	@status=0; for entry in $(VIEWS_CHECK_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  MEMORY_LEADS_CORNER=$$1 MEMORY_LEADS_LIBS="$(CORNER_LIBS)" MEMORY_LEADS_NETLIST=$(GRADE_RESULTS)/6_final.v \
	    MEMORY_LEADS_SPEF=$(GRADE_VIEWS)/madrone_tcd_$$1.spef MEMORY_LEADS_SDC=$(GRADE_SDC) \
	    MEMORY_LEADS_REPORT=$(GRADE_MEMORY_LEADS_DIR)/$$1.rpt MEMORY_LEAD_WINDOWS="$(GRADE_MEMORY_LEAD_WINDOWS)" \
	    $(STA) -no_splash -threads 4 -exit scripts/memory_leads.tcl || status=1; \
	done; exit $$status
