# Scan shift simulation

PYTHON ?= python3
SCAN_DIR ?= build/scan
SCAN_FLOW_RESULTS = $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/madrone_tcd/base)
SCAN_FLOW_REPORTS = $(or $(FLOW_REPORTS),build/flow/reports/ihp-sg13g2/madrone_tcd/base)
SCAN_NETLIST ?= $(SCAN_FLOW_RESULTS)/3_place.v
SCAN_ROUTED_NETLIST ?= $(SCAN_FLOW_RESULTS)/6_final.v
SCAN_REPORT ?= $(SCAN_FLOW_REPORTS)/3_scan_chains.rpt
SCAN_SIMULATOR ?= verilator
SCAN_SEED ?= 1
SCAN_JOBS ?= 4

SCAN_RUN = $(PYTHON) scripts/scan_shift.py --report $(SCAN_REPORT) --simulator "$(SCAN_SIMULATOR)" \
  --seed $(SCAN_SEED) --jobs $(SCAN_JOBS)

.PHONY: scan-shift scan-shift-routed

# Shift through every chain of the placed netlist, then of the routed one. The stitch's chain
# report is the reference for both.
scan-shift:
	@$(SCAN_RUN) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/placed

scan-shift-routed:
	@$(SCAN_RUN) --netlist $(SCAN_ROUTED_NETLIST) --work $(SCAN_DIR)/routed
