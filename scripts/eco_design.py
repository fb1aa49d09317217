#!/usr/bin/env python3
# design.json of a patched source copy

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: eco_design.py PATCHED_DESIGN_JSON SOURCE_FOLDER OUTPUT", file=sys.stderr)
        sys.exit(2)
    source, folder, output = sys.argv[1:]
    design = json.load(open(source))

    # point the RTL and bench files at the copy; test data stays where it is
    design["files"] = [os.path.join(folder, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(folder, path) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            print(f"eco_design: FAIL, {path} is missing", file=sys.stderr)
            sys.exit(1)
    with open(output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: wrote {output} with {len(design['files'])} RTL files from {folder}")


if __name__ == "__main__":
    main()
