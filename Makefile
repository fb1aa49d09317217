# Madrone-TCD build

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include tb/scan/scan.mk
include tb/proofs/proofs.mk
include eco/eco.mk
include grade/grade_140.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/madrone_tcd.toml
SIGNOFF_FINAL_CONFIG := signoff/madrone_tcd_scan.toml
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: help ci model-test cases unit-tests signoff-function bench-build-time early signoff signoff-layout signoff-run reset-paths reset-paths-routed \
  views-check views-check-layout views-check-timing clock-tree-report cell-counts clean

help:
	@echo "make ci               the CI steps (model, bench, synthesis, equivalence, flow to placement, checks)"
	@echo "make model-test       the reference model's tests"
	@echo "make cases            regenerate tests/cases from the model"
	@echo "make unit-tests       the unit testbenches (tb/unit)"
	@echo "make bench-faults     wrong RTL versions (tb/faults), each of which a testbench run must catch"
	@echo "make bench-build-time the testbench's build time in both releases (BENCH_TIME_COMMIT, default HEAD)"
	@echo "make proofs           proofs that surviving mutants change no output (proofs-bad: their bad inputs)"
	@echo "make synth            synthesis"
	@echo "make flow-ci          layout through placement repair, with its checks"
	@echo "make signoff          every stage to GDS, the ECO, the views, the whole sign-off run and own checks"
	@echo "                      (RELEASE=--release for the release bars, RECORD=--record to renew runs/signoff.csv)"
	@echo "make views            hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views; make signoff adds the slice report"
	@echo "make views-check      the views read back against the final DEF and the sign-off run in build/signoff/full"
	@echo "make clock-tree-report  clock latency, skew, groups and the ctl_clk delay chain at every corner"
	@echo "make hold-report      hold buffers of the final layout by endpoint class and clock skew, at every corner"
	@echo "make cell-counts      cells of every stage database by class"
	@echo "make reset-paths      reset paths through clear pins on the placed netlist (reset-paths-routed: final)"

# Reference model and its cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/generate_cases.py

# Unit testbenches of the units around the engines
unit-tests:
	PDK_ROOT=$(PDK_ROOT) tb/unit/run_unit_tb.sh

# Sign-off groups that need only the sources
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Testbench build time of one commit (default HEAD) in both releases, as the sign-off bench check builds it
BENCH_TIME_COMMIT ?= HEAD
BENCH_TIME_DIR ?= build/bench_time
bench-build-time:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench --out $(BENCH_TIME_DIR)/design
	for release in 1.0 1.1; do \
	  $(PYTHON) scripts/bench_build_time.py --commit $(BENCH_TIME_COMMIT) --config $$release --compile \
	    --models $(BENCH_TIME_DIR)/design/design/bench/models.sv --probe $(BENCH_TIME_DIR)/design/design/probe.sv \
	    --work $(BENCH_TIME_DIR)/$$release || exit 1; \
	done

# Constraints and taps of the placed layout, in every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# Equivalence of the placed, scan-stitched netlist
equiv-flow: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(PLACED_NETLIST)

# Shift through every scan chain of the placed netlist
scan-shift: $(PLACED_NETLIST)

# Reset paths through clear pins, on the placed and on the final netlist
STA ?= sta
STD_CELL_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RESET_CHECK = RESET_CHECK_LIBS="$(STD_CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" $(STA) -no_splash -exit scripts/check_reset_paths.tcl
RESET_MODES := func shift
reset-paths: $(PLACED_NETLIST)
	for mode in $(RESET_MODES); do \
	  RESET_CHECK_MODE=$$mode RESET_CHECK_SDC=constraints/madrone_tcd_$$mode.sdc RESET_CHECK_NETLIST=$(PLACED_NETLIST) \
	    RESET_CHECK_REPORT=build/reset_paths/placed_$$mode.rpt $(RESET_CHECK) || exit 1; \
	done

reset-paths-routed:
	for mode in $(RESET_MODES); do \
	  RESET_CHECK_MODE=$$mode RESET_CHECK_SDC=constraints/madrone_tcd_$$mode.sdc \
	    RESET_CHECK_NETLIST=$(FINAL_RESULTS)/6_final.v RESET_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    RESET_CHECK_REPORT=build/reset_paths/final_$$mode.rpt $(RESET_CHECK) || exit 1; \
	done

# Hand-off timing views read back at each corner after the sign-off run: the constraints on the
# netlist with the hand-off parasitics, then the Liberty in a stand-in top, both against sign-off's
# figures. The constraints check writes the flat figures that the Liberty check reads.
VIEWS_CHECK_SIGNOFF ?= build/signoff/full
VIEWS_CHECK_WORK ?= build/views_check
VIEWS_CHECK_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C
views-check-timing:
	@status=0; for entry in $(VIEWS_CHECK_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  cells=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$2.lib; \
	  libs="$$cells $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$$3.lib)"; \
	  for mode in func shift; do \
	    VIEWS_CHECK_DIR=$(VIEWS_DIR) VIEWS_CHECK_MODE=$$mode VIEWS_CHECK_CORNER=$$1 VIEWS_CHECK_LIBS="$$libs" \
	      VIEWS_CHECK_SIGNOFF=$(VIEWS_CHECK_SIGNOFF) VIEWS_CHECK_WORK=$(VIEWS_CHECK_WORK) \
	      $(STA) -no_splash -threads 4 -exit scripts/check_views_constraints.tcl || status=1; \
	  done; \
	  VIEWS_CHECK_DIR=$(VIEWS_DIR) VIEWS_CHECK_CORNER=$$1 VIEWS_CHECK_LIBS=$$cells \
	    VIEWS_CHECK_SIGNOFF=$(VIEWS_CHECK_SIGNOFF) VIEWS_CHECK_WORK=$(VIEWS_CHECK_WORK) \
	    $(STA) -no_splash -threads 4 -exit scripts/check_views_timing.tcl || status=1; \
	done; exit $$status

views-check: views-check-layout views-check-timing

# Clock latency, skew and the ctl_clk delay chain of the final layout, each corner in a session of
# its own, with the standard-cell views that the flow times with. A limit that is given, such as
# CLOCK_SPREAD_MAX, fails its corner, and the other corners still run.
CORNER_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$2.lib \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$$3.lib)
CLOCK_TREE_DIR ?= build/clock_tree
CLOCK_REPORT_SDC_FILE ?= constraints/madrone_tcd_func.sdc
CLOCK_REPORT = CLOCK_REPORT_NETLIST=$(FINAL_RESULTS)/6_final.v CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC_FILE) \
  $(STA) -no_splash -threads 4 -exit scripts/clock_tree_report.tcl
clock-tree-report:
	@status=0; for entry in $(VIEWS_CHECK_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  CLOCK_REPORT_CORNER=$$1 CLOCK_REPORT_SPEF=$(VIEWS_DIR)/madrone_tcd_$$1.spef \
	    CLOCK_REPORT_FILE=$(CLOCK_TREE_DIR)/$$1.rpt CLOCK_REPORT_LIBS="$(CORNER_LIBS)" $(CLOCK_REPORT) || status=1; \
	done; exit $$status

# Hold buffers of the final layout by endpoint class and clock skew, each corner in a session of its
# own. HOLD_BUFFERS_MAX and HOLD_SCAN_BUFFERS_MAX (scan inputs alone), when given, fail every corner
# above them.
.PHONY: hold-report
HOLD_REPORT_DIR ?= build/hold_report
HOLD_REPORT_SDC_FILE ?= constraints/madrone_tcd_func.sdc
hold-report:
	@status=0; for entry in $(VIEWS_CHECK_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  HOLD_REPORT_CORNER=$$1 HOLD_REPORT_LIBS="$(CORNER_LIBS)" HOLD_REPORT_NETLIST=$(FINAL_RESULTS)/6_final.v \
	    HOLD_REPORT_SPEF=$(VIEWS_DIR)/madrone_tcd_$$1.spef HOLD_REPORT_SDC=$(HOLD_REPORT_SDC_FILE) \
	    HOLD_REPORT_DIR=$(HOLD_REPORT_DIR) $(STA) -no_splash -threads 4 -exit scripts/hold_buffer_report.tcl \
	    || status=1; \
	done; exit $$status

# Cells of every stage database by class, and what each stage added or removed
cell-counts:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/cell_count_report.tcl RUN_LOG_NAME_STEM=cell_count \
	  CELL_COUNT_NETLIST=$(abspath $(FLOW_NETLIST)) CELL_COUNT_RESULTS=$(FLOW_RESULTS) \
	  CELL_COUNT_ECO_RESULTS=$(ECO_RESULTS) CELL_COUNT_REPORT=$(FLOW_REPORTS)/cell_count.rpt

# Every stage to GDS, the ECOs on the routed database and the hand-off views
ECO_DEF := $(FINAL_RESULTS)/6_final.def
signoff-layout: synth
	$(MAKE) --no-print-directory flow-all
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory scan-eco
	$(MAKE) --no-print-directory views VIEWS_FROM=$(FINAL_RESULTS)
	$(MAKE) --no-print-directory flow-check flow-slices FLOW_CHECK_DEF=$(ECO_DEF) FLOW_SLICE_DEF=$(ECO_DEF)
	cp $(FLOW_REPORTS)/slice_report.rpt $(VIEWS_DIR)/madrone_tcd_slices.rpt

# Hand-off views read back as the chip will read them: the abstract's pins, outline and keep-out
# against the final DEF, the netlist against the DEF, the scan DEF's chains against those traced in
# the DEF, and the abstract placed beside a cell in the keep-out
VIEW_PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
VIEW_MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
OPENROAD ?= openroad

views-check-layout: $(VIEWS_DIR)/madrone_tcd.lef $(VIEWS_DIR)/madrone_tcd.v $(VIEWS_DIR)/madrone_tcd_scan.def
	$(PYTHON) scripts/check_views_layout.py --def $(ECO_DEF) --lef $(VIEWS_DIR)/madrone_tcd.lef \
	  --netlist $(VIEWS_DIR)/madrone_tcd.v --scan-def $(VIEWS_DIR)/madrone_tcd_scan.def \
	  --tech-lef $(VIEW_PLATFORM_LEF)/sg13g2_tech.lef \
	  --cell-lef $(VIEW_PLATFORM_LEF)/sg13g2_stdcell.lef $(VIEW_MACRO_LEFS)
	ABSTRACT_LEF=$(VIEWS_DIR)/madrone_tcd.lef OVERLAP_WORK=$(VIEWS_DIR)/work/overlap KEEPOUT_FRACTION=0.2 \
	  TECH_LEF=$(VIEW_PLATFORM_LEF)/sg13g2_tech.lef SC_LEF=$(VIEW_PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_abstract_overlap.tcl

# The whole sign-off run on the final layout; RECORD=--record renews runs/signoff.csv, and
# RELEASE=--release applies the release bars, under which nothing may stand open
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_FINAL_CONFIG) $(RECORD) $(RELEASE) --out build/signoff/full

# scan_en paths in each release's sign-off run at the slow and fast corner: timed and met in shift,
# where it is data, and absent in func, where it is held low
SCAN_PATHS_RUNS = build/signoff/full:constraints/madrone_tcd_func.sdc build/signoff/eco:constraints/madrone_tcd_func.sdc \
  $(GRADE_SIGNOFF_OUT):$(GRADE_SDC)
SCAN_PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
.PHONY: scan-enable-paths
scan-enable-paths:
	@status=0; for entry in $(SCAN_PATHS_RUNS); do \
	  run=$${entry%%:*}; func_sdc=$${entry#*:}; \
	  for corner in $(SCAN_PATHS_CORNERS); do \
	    for check in shift:constraints/madrone_tcd_shift.sdc:met func:$$func_sdc:none; do \
	      set -- $$(echo $$check | tr : ' '); \
	      echo "scan_en paths: $$run $$1 $$corner"; \
	      out=$$(SCAN_PATHS_SIGNOFF=$$run SCAN_PATHS_MODE=$$1 SCAN_PATHS_CORNER=$$corner SCAN_PATHS_SDC=$$2 \
	        SCAN_PATHS_EXPECT=$$3 $(OPENROAD) -no_splash -no_init -threads 4 -exit scripts/scan_enable_paths.tcl 2>&1) \
	        || status=1; \
	      echo "$$out" | grep "^scan_en paths" || { echo "$$out" | tail -5; status=1; }; \
	    done; \
	  done; \
	done; exit $$status

# Rebuild everything from a clean checkout and sign it off, with the project's own checks
SIGNOFF_STEPS := model-test unit-tests bench-faults proofs proofs-bad signoff-layout signoff-run views-check clock-tree-report hold-report cell-counts \
  scan-shift-routed reset-paths-routed xcheck equiv \
  eco-layout eco-signoff-run eco-views-check eco-clock-tree-report eco-hold-report eco-scan-shift eco-reset-paths \
  eco-xcheck eco-equiv \
  grade-layout grade-spares grade-ties grade-signoff-run grade-frozen grade-views-check grade-clock-tree-report grade-hold-report grade-memory-leads \
  grade-scan-shift grade-reset-paths grade-xcheck grade-equiv liberty-tables port-paths scan-enable-paths
signoff:
	LOG_DIR=build/signoff/logs scripts/run_steps.sh $(SIGNOFF_STEPS)

# What CI runs on every landing
# The three configurations' source checks share nothing, so they run side by side
CI_STEPS := model-test unit-tests bench-faults signoff-function+eco-function+grade-function synth equiv flow-ci \
  equiv-flow scan-shift reset-paths early xcheck eco-xcheck
ci:
	scripts/run_steps.sh $(CI_STEPS)

clean:
	rm -rf build/*

# The scan shift simulation of the final netlist
SCAN_ROUTED_NETLIST := $(FINAL_RESULTS)/6_final.v
