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
