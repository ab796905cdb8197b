#!/usr/bin/env python3
"""Writes design_135.json, the 135 MHz grade's design file, from design.json.

Generated file: design_135.json is written by this script and committed with it. Sign-off takes the bench's period
and the power check's clock from the design file's first clock, so each grade names a file of its own. The two files
differ only in the reference clock's period and target and in the flow's constraints; --check fails when the
committed file differs from what this script writes.
"""
import argparse
import json
import sys

GRADES = {"135": {"period_ns": 7.407, "sdc": "constraints/tugela_fb_func_135.sdc"}}


def grade_design(base, grade):
    design = json.loads(json.dumps(base))
    clocks = design["clocks"]
    if not clocks or clocks[0].get("port") != "ref_clk":
        raise SystemExit("grade_design: the first clock of the base design file is not ref_clk")
    clocks[0]["period_ns"] = GRADES[grade]["period_ns"]
    clocks[0]["target_ns"] = GRADES[grade]["period_ns"]
    design["flow"]["sdc"] = [GRADES[grade]["sdc"]]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--grade", default="135", choices=sorted(GRADES))
    parser.add_argument("--out", default=None)
    parser.add_argument("--check", action="store_true", help="fail if the file at --out differs")
    args = parser.parse_args()
    out = args.out or f"design_{args.grade}.json"
    with open(args.base) as handle:
        text = grade_design(json.load(handle), args.grade)
    if args.check:
        try:
            with open(out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"grade_design: FAIL: cannot read {out}: {error}")
            return 1
        if committed != text:
            print(f"grade_design: FAIL: {out} differs from what {args.base} gives; run scripts/grade_design.py")
            return 1
        print(f"grade_design: PASS: {out} matches {args.base} with the {args.grade} MHz clock")
        return 0
    with open(out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
