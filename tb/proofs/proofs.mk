# Proofs of the mutants that change no output

PYTHON ?= python3
SBY ?= sby
YOSYS ?= yosys
PROOF_DIR ?= build/proofs
PROOF_SOURCES := $(PROOF_DIR)/src

# proof file, task and mutant of each run; a run named *_bad must find a difference
PROOF_RUNS := \
  normalizer:first \
  normalizer:second \
  normalizer:shift \
  normalizer:acs \
  half_end:mutant \
  engine_clock_enable:gamma_valid \
  engine_helpers:busy \
  engine_helpers:gamma_valid \
  normalizer:common \
  engine_gate:gate \
  engine_gate:gate_data \
  normalizer:step \
  engine_steps:ahead_offset \
  engine_steps:offset_kept \
  apriori_pair:apriori_read \
  apriori_early:apriori_early \
  offset_pair:top_step \
  offset_pair:top_odd \
  symbol_write:interleaved_kept

# Still undecided at their time-out, so they stay open and out of the default list
PROOF_OPEN_RUNS := \
  engine_control:busy \
  engine_control:gamma_valid \
  engine_clock_enable:busy \
  normalizer:loop_first \
  normalizer:loop_second \
  normalizer:loop_common \
  normalizer:loop_shift
PROOF_BAD_RUNS := \
  normalizer:bad \
  half_end:bad \
  engine_control:bad \
  engine_clock_enable:bad \
  engine_clock_enable:bad_gamma_valid \
  engine_helpers:bad \
  engine_helpers:bad_gamma_valid \
  engine_helpers:bad_busy_data \
  engine_helpers:bad_gamma_valid_data \
  normalizer:bad_common \
  normalizer:bad_loop \
  normalizer:bad_step \
  engine_gate:bad_gate \
  engine_gate:bad_gate_data \
  engine_steps:bad_ahead_offset \
  engine_steps:bad_offset_kept \
  apriori_pair:bad_apriori_read \
  apriori_early:bad_apriori_early \
  offset_pair:bad_top_offset \
  symbol_write:bad_interleaved \
  symbol_write:bad_shadow

PROOF_MUTANTS := normalizer_first normalizer_second normalizer_lane normalizer_pair45 normalizer_lane5 \
  engine_gate_open engine_gate_late load_interleaved_kept load_interleaved_skip
ENGINE_MUTANTS := sequencer_busy sequencer_gamma_valid sequencer_busy_set sequencer_gamma_early \
  sequencer_apriori_read sequencer_apriori_first_half sequencer_ahead_offset_bit8 sequencer_ahead_offset_kept \
  sequencer_window_top_plus_one sequencer_busy_bypass sequencer_apriori_early sequencer_apriori_early_7 \
  sequencer_top_step sequencer_top_odd

.PHONY: proofs proofs-bad proofs-open proof-sources

# Copy the RTL, the proof tops and the cell models, and write the mutants beside them
proof-sources:
	rm -rf $(PROOF_SOURCES)
	mkdir -p $(PROOF_SOURCES)
	cp rtl/*.sv tb/proofs/*.sv tb/proofs/*.v tb/proofs/*.sby tb/proofs/*.svh tb/proofs/*.ys tb/proofs/count_rises.py tb/scan/sg13g2_slgcp_1.v \
	  $(PROOF_SOURCES)/
	for mutant in $(PROOF_MUTANTS); do \
	  $(PYTHON) tb/proofs/make_mutant.py $$mutant $(PROOF_SOURCES)/$$mutant.sv || exit 1; \
	done
	for mutant in $(ENGINE_MUTANTS); do \
	  $(PYTHON) tb/proofs/make_mutant.py $$mutant $(PROOF_SOURCES)/$$mutant.sv --parents tcd_engine.sv || exit 1; \
	done

# Each proof must pass; a time-out, an error or an unknown result fails
proofs: proof-sources
	@failed=0; \
	echo "proof: done_pair"; \
	(cd $(PROOF_SOURCES) && $(YOSYS) -q -l ../done_pair.log -s done_pair.ys > /dev/null 2>&1); \
	status=$$?; \
	grep -h "are proven\|successfully" $(PROOF_DIR)/done_pair.log; \
	if [ $$status -ne 0 ]; then echo "proof: done_pair FAIL (exit $$status)"; failed=1; \
	else echo "proof: done_pair PASS"; fi; \
	echo "proof: half_end_reach"; \
	(cd $(PROOF_SOURCES) && $(YOSYS) -q -l ../half_end_reach.log -s half_end_reach.ys > /dev/null 2>&1 && \
	  $(PYTHON) count_rises.py half_end_reach.vcd) || failed=1; \
	for cone in apriori_cone offset_cone; do \
	  echo "proof: $$cone"; \
	  (cd $(PROOF_SOURCES) && $(YOSYS) -q -l ../$$cone.log -s $$cone.ys > /dev/null 2>&1); \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then echo "proof: $$cone FAIL (exit $$status)"; grep -h "ERROR" $(PROOF_DIR)/$$cone.log; failed=1; \
	  else echo "proof: $$cone PASS"; fi; \
	done; \
	for run in $(PROOF_RUNS); do \
	  file=$${run%%:*}; task=$${run##*:}; \
	  echo "proof: $$file $$task"; \
	  (cd $(PROOF_SOURCES) && $(SBY) -f -d ../$${file}_$$task $$file.sby $$task > ../$${file}_$$task.log 2>&1); \
	  status=$$?; \
	  grep -h "summary: engine\|DONE" $(PROOF_DIR)/$${file}_$$task.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status -ne 0 ]; then echo "proof: $$file $$task FAIL (exit $$status)"; failed=1; \
	  else echo "proof: $$file $$task PASS"; fi; \
	done; \
	exit $$failed

# Each bad input must give a counterexample, or for the induction of done_pair an unproven match
proofs-bad: proof-sources
	@failed=0; \
	echo "proof: done_pair_bad (must fail)"; \
	(cd $(PROOF_SOURCES) && $(YOSYS) -q -l ../done_pair_bad.log -s done_pair_bad.ys > /dev/null 2>&1); \
	status=$$?; \
	grep -h "are proven" $(PROOF_DIR)/done_pair_bad.log; \
	if [ $$status -ne 0 ] && grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(PROOF_DIR)/done_pair_bad.log; then \
	  echo "proof: done_pair_bad unproven, as it must"; \
	else echo "proof: done_pair_bad FAIL: proven or not run (exit $$status)"; failed=1; fi; \
	echo "proof: offset_cone_bad (must fail)"; \
	(cd $(PROOF_SOURCES) && $(YOSYS) -q -l ../offset_cone_bad.log -s offset_cone_bad.ys > /dev/null 2>&1); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "selection is not empty" $(PROOF_DIR)/offset_cone_bad.log; then \
	  echo "proof: offset_cone_bad reaches another output, as it must"; \
	else echo "proof: offset_cone_bad FAIL: passed or not run (exit $$status)"; failed=1; fi; \
	for run in $(PROOF_BAD_RUNS); do \
	  file=$${run%%:*}; task=$${run##*:}; \
	  echo "proof: $$file $$task (must fail)"; \
	  (cd $(PROOF_SOURCES) && $(SBY) -f -d ../$${file}_$$task $$file.sby $$task > ../$${file}_$$task.log 2>&1); \
	  status=$$?; \
	  grep -h "summary: engine\|failed assertion\|DONE" $(PROOF_DIR)/$${file}_$$task.log | sed 's/^SBY *[0-9:]* //' | head -n 6; \
	  if [ $$status -eq 2 ]; then echo "proof: $$file $$task difference found, as it must"; \
	  else echo "proof: $$file $$task FAIL: no counterexample (exit $$status)"; failed=1; fi; \
	done; \
	exit $$failed

# The open proofs, each of which fails until it is decided
proofs-open: proof-sources
	@failed=0; \
	for run in $(PROOF_OPEN_RUNS); do \
	  file=$${run%%:*}; task=$${run##*:}; \
	  echo "proof: $$file $$task"; \
	  (cd $(PROOF_SOURCES) && $(SBY) -f -d ../$${file}_$$task $$file.sby $$task > ../$${file}_$$task.log 2>&1); \
	  status=$$?; \
	  grep -h "summary: engine\|DONE" $(PROOF_DIR)/$${file}_$$task.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status -ne 0 ]; then echo "proof: $$file $$task FAIL (exit $$status)"; failed=1; \
	  else echo "proof: $$file $$task PASS"; fi; \
	done; \
	exit $$failed
