# Simulator commands

POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
RTL_FILES ?= rtl/tcd_pkg.sv $(filter-out rtl/tcd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# One thread, so that a run repeats exactly
SIM_THREADS ?= 1
XCHECK_SEED ?= 1
XCHECK_DIR ?= build/tb/xcheck
XCHECK_TOP := madrone_tcd_xcheck_tb

# Behavioural models of the SRAM macros and the clock-gate cell, from the PDK
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_LIBRARIES := \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CELL_MODEL_DIR)/sg13g2_udp.v \
  $(CELL_MODEL_DIR)/sg13g2_stdcell.v

.PHONY: xcheck bench-faults

# Four-state simulation from reset: no control output may be X or Z
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL_FILES) $(addprefix -v ,$(SIM_LIBRARIES)) tb/$(XCHECK_TOP).sv > $(XCHECK_DIR)/files.f
	@echo "xcheck: $(POPPY) sim, log in $(XCHECK_DIR)/xcheck.log"
	@$(POPPY) sim -f $(XCHECK_DIR)/files.f -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --top $(XCHECK_TOP) --seed $(XCHECK_SEED) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep -E 'XCHECK|checked|[Ee]rror' $(XCHECK_DIR)/xcheck.log | head -n 30; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
	    echo "xcheck: FAIL (exit $$status)"; exit 1; fi; \
	  echo "xcheck: PASS"

# Gate-level scan shift simulation (tb/scan/scan.mk)
SCAN_SIMULATOR = $(POPPY) verilate

# Wrong RTL versions in tb/faults, each built with its release's patches and run against the bench. A fault passes
# only when every run that its header names fails with the expected text. BENCH_FAULTS_BENCH_1_0 (or _1_1) swaps in
# another bench.
BENCH_FAULTS ?= $(sort $(wildcard tb/faults/*.patch))
BENCH_FAULTS_JOBS ?= 4
BENCH_FAULTS_DIR ?= build/bench_faults
BENCH_FAULTS_BENCH_1_0 ?=
BENCH_FAULTS_BENCH_1_1 ?=

bench-faults:
	$(PYTHON) tools/bench_faults.py --simulator $(POPPY) --jobs $(BENCH_FAULTS_JOBS) --work $(BENCH_FAULTS_DIR) \
	  $(addprefix --library ,$(SIM_LIBRARIES)) $(if $(BENCH_FAULTS_BENCH_1_0),--bench-1-0 $(BENCH_FAULTS_BENCH_1_0)) \
	  $(if $(BENCH_FAULTS_BENCH_1_1),--bench-1-1 $(BENCH_FAULTS_BENCH_1_1)) $(BENCH_FAULTS)
