#!/usr/bin/env python3
# Design file of the low-power copy

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write design.json for the low-power copy: RTL from the copy, "
                                                 "the project's own bench, and the cases and model of the project.")
    parser.add_argument("copy", type=Path, help="the low-power copy, relative to the project's root")
    parser.add_argument("release", type=Path, help="the folder that gives the cases and the model (the project itself)")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    source = args.copy / "design.json"
    if not source.is_file():
        print(f"lp_design: FAIL {source} is missing", file=sys.stderr)
        return 1
    design = json.loads(source.read_text())
    copy = args.copy.as_posix().rstrip("/") + "/"
    release = args.release.as_posix().rstrip("/") + "/"

    # Take the RTL from the copy
    design["files"] = [copy + name for name in design["files"]]
    design["inc"] = [copy + name for name in design["inc"]]

    # Keep the bench in tb/ and point its cases and the model at the project
    bench = design["bench"]
    if any(not name.startswith("tb/") for name in bench["files"]):
        print(f"lp_design: FAIL the bench lists {bench['files']}, expected files in tb/", file=sys.stderr)
        return 1
    if bench["data"] != ["tests/cases"]:
        print(f"lp_design: FAIL the bench reads {bench['data']}, expected tests/cases", file=sys.stderr)
        return 1
    cases = release + "tests/cases"
    bench["data"] = [cases]
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["model"] = release + design["model"]

    # Check that every named file exists
    missing = [name for name in design["files"] + bench["files"] + [design["model"]] if not Path(name).is_file()]
    missing += [name for name in design["inc"] + [cases] if not Path(name).is_dir()]
    if missing:
        print(f"lp_design: FAIL missing: {' '.join(missing)}", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"lp_design: wrote {args.output} for {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
