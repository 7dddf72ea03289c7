#!/usr/bin/env python3
# =============================================================================
# grade_designs.py : design descriptions of the 1066.7 MHz grade
# =============================================================================
"""Write designs/LEVEL_1067.json from designs/LEVEL.json with the clk period
and target of the faster grade, or compare them with --check."""

import argparse
import json
import sys
from pathlib import Path

LEVELS = ("grout_bank", "grout_engine", "grout_dir")
GRADE_PERIOD_NS = 0.9375
BASE_PERIOD_NS = 1.0666


def graded(base):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("expected exactly one clk entry in the design's clocks")
    clock = clocks[0]
    if clock["period_ns"] != BASE_PERIOD_NS or clock["target_ns"] != BASE_PERIOD_NS:
        raise SystemExit(f"clk of the base design is {clock['period_ns']} / {clock['target_ns']} ns, "
                         f"not the 937.5 MHz grade's {BASE_PERIOD_NS} ns")
    clock["period_ns"] = GRADE_PERIOD_NS
    clock["target_ns"] = GRADE_PERIOD_NS
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--designs", default="designs")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    status = 0
    for level in LEVELS:
        base_path = Path(args.designs) / f"{level}.json"
        grade_path = Path(args.designs) / f"{level}_1067.json"
        text = json.dumps(graded(json.loads(base_path.read_text())), indent=2) + "\n"
        if args.check:
            if not grade_path.exists() or grade_path.read_text() != text:
                print(f"{grade_path} differs from {base_path} with the 1066.7 MHz clk: run make grade-designs")
                status = 1
            else:
                print(f"{grade_path} matches {base_path}")
        else:
            grade_path.write_text(text)
            print(f"wrote {grade_path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
