# Synthesis, layout and equivalence tools

SYNTH ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV ?= eqcheck
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# Pin thread counts so that runs repeat exactly
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4

# Run a layout script in batch, as ORFS's OPENROAD_EXE does
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Take the sources from design.json, in its order
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SDC_FILES := constraints/madrone_tcd.sdc constraints/madrone_tcd_func.sdc constraints/madrone_tcd_shift.sdc

# Synthesis results, also the flow's input (SYNTH_NETLIST_FILES)
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/madrone_tcd.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_SDC ?= constraints/madrone_tcd_func.sdc
SYNTH_EFFORT ?=

# Synthesis reads a copy of the RTL, so that equivalence proves the netlist
# against exactly the text it was built from
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

EQUIV_DIR := build/equiv
EQUIV_BUDGET ?= 3600
EQUIV_ARGS = --synth $(SYNTH) --equiv $(EQUIV) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# The flow's netlist after scan stitching and placement
PLACED_NETLIST ?=

.PHONY: synth equiv equiv-placed

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(SYNTH_SDC)
	@rm -rf $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@echo "synth: $(SYNTH) tools/synth.tcl, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_SDC_FILE=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1; \
	  status=$$?; grep -E '^(Warning|ERROR|synth:)|FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "synth: FAIL (exit $$status)"; exit $$status; fi; \
	  cat $(SYNTH_DIR)/summary.txt

equiv: $(SYNTH_NETLIST)
	@echo "equiv: tools/eqcheck/equiv.py, work folder $(EQUIV_DIR)"
	@$(PYTHON) tools/eqcheck/equiv.py $(EQUIV_ARGS) --netlist $(SYNTH_NETLIST) \
	  --stages $(SYNTH_STAGES) --out $(EQUIV_DIR)/synth --rtl $(RTL_FILES) -- $(SYNTH_RTL)

equiv-placed: $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "equiv: FAIL, set PLACED_NETLIST"; exit 1; }
	@echo "equiv: tools/eqcheck/equiv.py, work folder $(EQUIV_DIR)"
	@$(PYTHON) tools/eqcheck/equiv.py $(EQUIV_ARGS) --netlist $(PLACED_NETLIST) --scan \
	  --stages $(SYNTH_STAGES) --out $(EQUIV_DIR)/placed --rtl $(RTL_FILES) -- $(SYNTH_RTL)
