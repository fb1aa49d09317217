#!/usr/bin/env python3
"""Equivalence job for Madrone-TCD: a netlist against the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "madrone_tcd"
MACROS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
CLOCKS = ["core_clk", "ctl_clk"]
SCAN_OUTPUTS = "scan_out"

# findings of the reference that an x of the golden design can come from
X_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}


def liberty_files(pdk_root):
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    for macro in MACROS:
        files.append(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib"))
    return files


def run(command, log):
    print("equiv: " + " ".join(command[:3]) + " ...", flush=True)
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)


def drop_output(text, port):
    """Turn an output port of the top into an inner wire."""
    start = re.search(r"\bmodule\s+" + TOP + r"\s*\(", text)
    if not start:
        sys.exit(f"equiv: no module {TOP} in the netlist")
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"equiv: the netlist has no port {port}")
    names.remove(port)
    text = text[:start.end()] + ", ".join(names) + text[end:]

    declaration = re.compile(r"^(\s*)output\s+((?:\[[^\]]*\]\s*)?)(\\?" + port + r")\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"equiv: no output declaration of {port} in the netlist")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?" + port + r"\s*;", re.M)
    if wire.search(text):
        return declaration.sub("", text, count=1)
    return declaration.sub(r"\1wire \2\3;", text, count=1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist to prove")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--stages", help="folder of the synthesis stages, as hints")
    parser.add_argument("--scan", action="store_true",
                        help="the netlist holds stitched chains: hold scan_en low and leave scan_out out")
    parser.add_argument("--registers", choices=["paired", "free"], default="free")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="physical cells to drop from the netlist")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--rtl", nargs="*", default=[],
                        help="the RTL in the work tree, which must equal the sources")
    parser.add_argument("sources", nargs="+", help="RTL sources that synthesis read, package first")
    args = parser.parse_args()

    # Refuse sources that no longer match the RTL: the netlist would be proved against old text
    if args.rtl:
        copies = {os.path.basename(source): source for source in args.sources}
        for path in args.rtl:
            copy = copies.get(os.path.basename(path))
            if copy is None or open(path, "rb").read() != open(copy, "rb").read():
                sys.exit(f"equiv: FAIL, {path} changed after synthesis; run synthesis again")
        if len(args.rtl) != len(args.sources):
            sys.exit("equiv: FAIL, the RTL files differ from those that synthesis read")
        print(f"equiv: the {len(args.rtl)} RTL files equal those that synthesis read")

    # Work in the real folder with the inputs one level below, as the checker requires
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    libraries = liberty_files(args.pdk_root)
    sources = [os.path.abspath(source) for source in args.sources]

    # Write the reference from the RTL
    reference = [args.synth, "ref", "--top", TOP, "-o", os.path.join(inputs, "reference.v"),
                 "--findings", os.path.join(inputs, "reference.findings")]
    for library in libraries:
        reference += ["--lib", library]
    if args.scan:
        reference += ["--remove-port", SCAN_OUTPUTS]
    if run(reference + sources, os.path.join(work, "reference.log")) != 0:
        print(open(os.path.join(work, "reference.log")).read())
        sys.exit("equiv: FAIL, the reference could not be written")

    # Report findings that let the RTL leave values open
    with open(os.path.join(inputs, "reference.findings")) as findings:
        open_values = [line.strip() for line in findings if line.split(" ", 1)[0] in X_FINDINGS]
    for line in open_values:
        print(f"equiv: reference finding: {line}")

    # Copy the netlist, without the scan outputs once chains are stitched
    with open(args.netlist) as source:
        netlist = source.read()
    if args.scan:
        netlist = drop_output(netlist, SCAN_OUTPUTS)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    # Copy the synthesis stages as hints
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Write the job
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: {TOP}",
        f"verilog_design2_top: {TOP}",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"registers: {args.registers}",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Two clocks are compared, which the pulse rule does not take.
        "control_rule: off",
    ]
    if args.scan:
        job.append("constants: {scan_en: 0}")
    if args.ignore_cells:
        job.append(f"ignored_cells: {quoted(args.ignore_cells)}")
    if hints:
        job.append(f"hints: {quoted(hints)}")
    job += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    # Prove; only exit 0 passes, and 2 (no answer) is a failure too
    status = subprocess.call([args.equiv, "--config", "job.yaml"], cwd=work,
                             stdout=open(os.path.join(work, "run.log"), "w"), stderr=subprocess.STDOUT)
    verdict = [line for line in open(os.path.join(work, "run.log")) if "Verdict:" in line]
    for line in verdict:
        print("equiv: " + line.split("[eqcheck] ", 1)[-1].strip())
    with open(os.path.join(work, "status"), "w") as out:
        out.write(f"{status}\n")
    if status != 0 or not verdict:
        sys.exit(f"equiv: FAIL ({args.equiv} exit {status}), see {work}/run.log")
    print(f"equiv: PASS, {args.netlist} equals the RTL")


if __name__ == "__main__":
    main()
