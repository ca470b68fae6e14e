#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Figures of the workload run against the bench goals of the limits.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as source:
        goals = [goal for goal in tomllib.load(source).get("goal", []) if goal["figure"].startswith("bench_")]
    if not goals:
        sys.exit(f"FAIL {args.limits}: no bench goals")

    lines = [line.strip() for line in pathlib.Path(args.log).read_text().splitlines() if line.strip()]
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if match:
            figures["bench_" + match[1]] = float(match[2])

    # The figures count only from a run that passed. Lines that begin with "- " are the
    # simulator's own closing report.
    faults = []
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        faults.append(f"{args.log}: the run did not end with BENCH PASS")
    if any("BENCH FAIL" in line for line in lines):
        faults.append(f"{args.log}: the run printed BENCH FAIL")

    for goal in goals:
        name = goal["figure"]
        if name not in figures:
            faults.append(f"{args.log} has no FIGURE {name.removeprefix('bench_')}")
            continue
        value = figures[name]
        bounds = []
        if "min" in goal:
            bounds.append(f">= {goal['min']}")
            if value < goal["min"]:
                faults.append(f"{name} {value:g} is under {goal['min']}")
        if "max" in goal:
            bounds.append(f"<= {goal['max']}")
            if value > goal["max"]:
                faults.append(f"{name} {value:g} is over {goal['max']}")
        print(f"{name} {value:g} ({', '.join(bounds)})")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS bench figures")


if __name__ == "__main__":
    main()
