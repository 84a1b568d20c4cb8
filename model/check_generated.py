#!/usr/bin/env python3
# Generated file check

import argparse
import filecmp
import shutil
import sys
from pathlib import Path

import gen_cases
import gen_tables

ROOT = Path(__file__).resolve().parent.parent
TABLES = (("rtl/rtt_tables.svh", gen_tables.render_svh), ("model/rtt_tables.py", gen_tables.render_python))
CASES = "tests/cases"


def regenerate(work):
    if work.exists():
        shutil.rmtree(work)
    for name, render in TABLES:
        path = work / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(render())
    print(f"check_generated: regenerated tables into {work}", flush=True)
    gen_tables.check_tables()
    gen_cases.write_cases(list(gen_cases.build_cases()), work / CASES)
    print(f"check_generated: regenerated cases into {work / CASES}", flush=True)


def compare(fresh, committed):
    """Return a list of differences between a fresh tree and the committed one."""
    problems = []
    for name, _ in TABLES:
        if not (committed / name).is_file():
            problems.append(f"missing {name}")
        elif not filecmp.cmp(fresh / name, committed / name, shallow=False):
            problems.append(f"differs {name}")

    fresh_cases = sorted(p.name for p in (fresh / CASES).iterdir())
    committed_dir = committed / CASES
    committed_cases = sorted(p.name for p in committed_dir.iterdir()) if committed_dir.is_dir() else []
    for name in sorted(set(fresh_cases) | set(committed_cases)):
        if name not in committed_cases:
            problems.append(f"missing {CASES}/{name}")
        elif name not in fresh_cases:
            problems.append(f"not generated {CASES}/{name}")
        elif not filecmp.cmp(fresh / CASES / name, committed_dir / name, shallow=False):
            problems.append(f"differs {CASES}/{name}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the committed generated files with a fresh run.")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree holding the committed files")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "model" / "check")
    args = parser.parse_args()

    regenerate(args.work)
    problems = compare(args.work, args.root)
    for problem in problems:
        print(f"check_generated: {problem}")
    if problems:
        print(f"check_generated: FAIL, {len(problems)} generated files do not match, run make cases")
        return 1
    print("check_generated: PASS, committed tables and cases match a fresh run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
