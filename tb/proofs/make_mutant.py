#!/usr/bin/env python3
# Mutant copies of RTL modules for the proofs

import argparse
import pathlib
import re
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent

# Each mutant is a list of edits: file, module renamed with _mutant, then text replaced (exactly once).
# Modules that instantiate a renamed module are copied and renamed too.
MUTANTS = {
    # seed 2 survivor 11: u_engine0.u_normalizer.half_max bit 0 stuck at 1 (first element)
    "normalizer_first": [
        ("tcd_metric_normalizer.sv", "tcd_metric_normalizer",
         "assign maximum = larger(half_max[0], half_max[1]);",
         "assign maximum = larger(half_max[0] | 9'd1, half_max[1]);"),
    ],
    # the same bit of the second element
    "normalizer_second": [
        ("tcd_metric_normalizer.sv", "tcd_metric_normalizer",
         "assign maximum = larger(half_max[0], half_max[1]);",
         "assign maximum = larger(half_max[0], half_max[1] | 9'd1);"),
    ],
    # bad input: bit 0 of the first word lane stuck at 1, which is not a common offset
    "normalizer_lane": [
        ("tcd_metric_normalizer.sv", "tcd_metric_normalizer",
         "word[8 * s +: 8] <= 8'(maximum - vector[s]);",
         "word[8 * s +: 8] <= 8'(maximum - vector[s]) | 8'(s == 0);"),
    ],
    # seed 2 survivor 103: engine 1's busy never cleared by half_done
    "sequencer_busy": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "end else if (half_done) begin\n      busy <= 1'b0;",
         "end else if (1'b0) begin\n      busy <= 1'b0;"),
    ],
    # seed 2 survivor 108: engine 1's gamma_valid never reset
    "sequencer_gamma_valid": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "      gamma_valid <= 1'b0;\n",
         ""),
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "      gamma_valid <= metric_valid;\n",
         ""),
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "  assign load_start = gamma_valid & ~forward_valid;",
         "  always_ff @(posedge clk) begin\n    gamma_valid <= metric_valid;\n  end\n\n"
         "  assign load_start = gamma_valid & ~forward_valid;"),
    ],
    # bad input: gamma_valid taken one stage early, which moves the backward schedule by one cycle
    "sequencer_gamma_early": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "      gamma_valid <= metric_valid;\n",
         "      gamma_valid <= fetch_valid;\n"),
    ],
    # bad input: busy never set by half_start, which stops the engine clock after one edge
    "sequencer_busy_set": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "end else if (half_start) begin\n      busy <= 1'b1;",
         "end else if (1'b0) begin\n      busy <= 1'b1;"),
    ],
    # bad input: busy never cleared, and the top offset of each window read from the buffer instead of the staging register
    "sequencer_busy_bypass": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "end else if (half_done) begin\n      busy <= 1'b0;",
         "end else if (1'b0) begin\n      busy <= 1'b0;"),
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "assign gamma_bypass = ahead_first & (~last_slot | (LAST == WINDOW));",
         "assign gamma_bypass = 1'b0;"),
    ],
    # seed 3 survivor 0: engine 0's a priori request inverted at the last offset, so it is high for offset 0 alone
    "sequencer_apriori_read": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "apriori_read <= apriori_read & (read_offset != 9'd511);",
         "apriori_read <= apriori_read & (read_offset == 9'd511);"),
    ],
    # bad input: engine 0's a priori request raised in half-iteration 0 as well
    "sequencer_apriori_first_half": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "apriori_read <= ~zero_apriori;",
         "apriori_read <= 1'b1;"),
    ],
    # --seed 1 survivor 0: engine 0's a priori request ends after offset 447 in place of 511
    "sequencer_apriori_early": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "apriori_read <= apriori_read & (read_offset != 9'd511);",
         "apriori_read <= apriori_read & (read_offset != 9'd447);"),
    ],
    # bad input: the same early end after offset 7, for a short counterexample
    "sequencer_apriori_early_7": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "apriori_read <= apriori_read & (read_offset != 9'd511);",
         "apriori_read <= apriori_read & (read_offset != 9'd7);"),
    ],
    # --seed 1 survivor 100: engine 1's window top steps by 24 in place of 16
    "sequencer_top_step": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "next_top <= next_top + 10'(WINDOW);",
         "next_top <= next_top + 10'(WINDOW + 8);"),
    ],
    # release 1.1 default-draw survivor 31 of the release run: engine 1's next_top bit 0 stuck at 1 in the step
    "sequencer_top_odd": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "next_top <= next_top + 10'(WINDOW);",
         "next_top <= (next_top | 10'd1) + 10'(WINDOW);"),
    ],
    # seed 3 survivor 96: engine 1's ahead_offset[8] cleared at load_start instead of held
    "sequencer_ahead_offset_bit8": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "    end else if (load_start) begin\n      ahead_odd <= 1'b1;\n",
         "    end else if (load_start) begin\n      ahead_offset[8] <= 1'b0;\n      ahead_odd <= 1'b1;\n"),
    ],
    # seed 3 survivor 104: engine 0's ahead_offset never reset
    "sequencer_ahead_offset_kept": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "      ahead_offset <= '0;\n      ahead_row <= '0;\n",
         "      ahead_row <= '0;\n"),
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "      if (entering_last) begin\n        ahead_offset <= 9'd511;\n      end else begin\n"
         "        ahead_offset <= next_top[8:0];\n      end\n",
         ""),
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "      ahead_offset <= ahead_offset - 9'd1;\n",
         ""),
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "  // track the offset and buffer row of the step ahead\n",
         "  always_ff @(posedge clk) begin\n    if (load_start) begin\n    end else if (ahead_run && slot_end) begin\n"
         "      if (entering_last) begin\n        ahead_offset <= 9'd511;\n      end else begin\n"
         "        ahead_offset <= next_top[8:0];\n      end\n    end else if (ahead_step) begin\n"
         "      ahead_offset <= ahead_offset - 9'd1;\n    end\n  end\n\n"
         "  // track the offset and buffer row of the step ahead\n"),
    ],
    # bad input: every window but the last entered one offset too high
    "sequencer_window_top_plus_one": [
        ("tcd_window_sequencer.sv", "tcd_window_sequencer",
         "ahead_offset <= next_top[8:0];",
         "ahead_offset <= next_top[8:0] + 9'd1;"),
    ],
    # seed 3 survivor 100: engine 1's clock gate always open
    "engine_gate_open": [
        ("tcd_engine.sv", "tcd_engine",
         ".enable(half_start | busy | ~rst_n),",
         ".enable(1'b1),"),
    ],
    # bad input: the gate opens only once busy is set, so the edge of half_start is lost
    "engine_gate_late": [
        ("tcd_engine.sv", "tcd_engine",
         ".enable(half_start | busy | ~rst_n),",
         ".enable(busy | ~rst_n),"),
    ],
    # seed 3 survivor 9: u_load.interleaved_write never reset
    "load_interleaved_kept": [
        ("tcd_load.sv", "tcd_load",
         "      interleaved_write <= '0;\n",
         ""),
        ("tcd_load.sv", "tcd_load",
         "      interleaved_write[0] <= input_accept & ~permuted_position[9];\n"
         "      interleaved_write[1] <= input_accept & permuted_position[9];\n",
         ""),
        ("tcd_load.sv", "tcd_load",
         "  always_ff @(posedge clk) begin\n    natural_address",
         "  always_ff @(posedge clk) begin\n    interleaved_write[0] <= input_accept & ~permuted_position[9];\n"
         "    interleaved_write[1] <= input_accept & permuted_position[9];\n  end\n\n"
         "  always_ff @(posedge clk) begin\n    natural_address"),
    ],
    # bad input: the interleaved copy of natural position 5 is never written
    "load_interleaved_skip": [
        ("tcd_load.sv", "tcd_load",
         "      interleaved_write[0] <= input_accept & ~permuted_position[9];\n"
         "      interleaved_write[1] <= input_accept & permuted_position[9];\n",
         "      interleaved_write[0] <= input_accept & ~permuted_position[9] & (input_position != 10'd5);\n"
         "      interleaved_write[1] <= input_accept & permuted_position[9] & (input_position != 10'd5);\n"),
    ],
    # seed 3 survivor 17: engine 1, larger(vector[4], vector[5]) passes vector[5] with bit 4 set
    "normalizer_pair45": [
        ("tcd_metric_normalizer.sv", "tcd_metric_normalizer",
         "  logic [8:0] half_max_next [2];",
         "  function automatic logic [8:0] larger_forced(logic [8:0] a, logic [8:0] b);\n"
         "    logic [8:0] difference;\n    difference = a - b;\n    return difference[8] ? (b | 9'h010) : a;\n"
         "  endfunction\n\n  logic [8:0] half_max_next [2];"),
        ("tcd_metric_normalizer.sv", "tcd_metric_normalizer",
         "larger(larger(vector[4], vector[5])",
         "larger(larger_forced(vector[4], vector[5])"),
    ],
    # bad input: bit 4 of lane 5 alone forced, which is no common offset
    "normalizer_lane5": [
        ("tcd_metric_normalizer.sv", "tcd_metric_normalizer",
         "word[8 * s +: 8] <= 8'(maximum - vector[s]);",
         "word[8 * s +: 8] <= 8'(maximum - (s == 5 ? vector[s] | 9'h010 : vector[s]));"),
    ],
}


def rename(text, module):
    return re.sub(r"\b" + module + r"\b", module + "_mutant", text)


def main():
    parser = argparse.ArgumentParser(description="Write a mutant copy of RTL modules into one file.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path, help="file to write")
    parser.add_argument("--parents", nargs="*", default=[],
                        help="files of modules above the mutated one, copied with every mutated name renamed")
    options = parser.parse_args()

    options.output.parent.mkdir(parents=True, exist_ok=True)
    texts = {}
    modules = set()
    for file_name, module, old, new in MUTANTS[options.mutant]:
        text = texts.get(file_name, (REPOSITORY / "rtl" / file_name).read_text())
        if text.count(old) != 1:
            sys.exit(f"make_mutant: FAIL, {file_name} holds the text to change {text.count(old)} times")
        texts[file_name] = text.replace(old, new)
        modules.add(module)

    # rename the mutated modules and the listed parents
    for file_name in options.parents:
        text = (REPOSITORY / "rtl" / file_name).read_text()
        module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        texts[file_name] = text
        modules.add(module)
    parts = []
    for file_name, text in texts.items():
        for module in modules:
            text = rename(text, module)
        parts.append(text)
    options.output.write_text("\n".join(parts))
    print(f"make_mutant: {options.mutant}: wrote {options.output} ({', '.join(sorted(modules))} renamed with _mutant)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
