#!/usr/bin/env python3
# Design file of a patched copy

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write design.json for a patched copy of the project, "
                                                 "with every source and bench path inside the copy.")
    parser.add_argument("copy", type=Path, help="the patched copy, relative to the project's root")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    source = args.copy / "design.json"
    if not source.is_file():
        print(f"eco_design: FAIL {source} is missing", file=sys.stderr)
        return 1
    design = json.loads(source.read_text())
    prefix = args.copy.as_posix().rstrip("/") + "/"

    # Point the RTL, the bench, its cases and the model into the copy
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    if bench["data"] != ["tests/cases"]:
        print(f"eco_design: FAIL the bench reads {bench['data']}, expected tests/cases", file=sys.stderr)
        return 1
    bench["data"] = [prefix + "tests/cases"]
    bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]
    design["model"] = prefix + design["model"]

    # Every named file must exist in the copy
    missing = [name for name in design["files"] + bench["files"] + [design["model"]] if not Path(name).is_file()]
    if missing:
        print(f"eco_design: FAIL missing in the copy: {' '.join(missing)}", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.output} for {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
