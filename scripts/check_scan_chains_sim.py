#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAINS = 16


def read_report(path):
    """Chain lengths of the stitch report, with its own totals cross-checked."""
    text = pathlib.Path(path).read_text()
    header = re.search(r"^scan chains (\d+), flops (\d+), lengths", text, re.M)
    if not header:
        sys.exit(f"FAIL {path}: no summary line")
    lengths = {}
    for line in text.splitlines()[1:]:
        match = re.fullmatch(r"chain (\d+) (\d+)", line.strip())
        if not match:
            sys.exit(f"FAIL {path}: cannot read '{line}'")
        lengths[int(match[1])] = int(match[2])
    if int(header[1]) != CHAINS or sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"FAIL {path}: {len(lengths)} chains listed, {header[1]} stated, {CHAINS} expected")
    if sum(lengths.values()) != int(header[2]):
        sys.exit(f"FAIL {path}: chains hold {sum(lengths.values())} flops, {header[2]} stated")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Chains measured by the scan shift bench against the stitch report.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lengths = read_report(args.report)
    log = pathlib.Path(args.log).read_text()
    if not re.search(r"^SCAN SHIFT DONE", log, re.M):
        sys.exit(f"FAIL {args.log}: the shift bench did not finish")

    measured = {}
    faults = []
    for line in log.splitlines():
        if not line.startswith("CHAIN "):
            continue
        match = re.fullmatch(r"CHAIN (\d+) LENGTH (\d+) INVERTED ([01])", line.strip())
        if match:
            measured[int(match[1])] = (int(match[2]), int(match[3]))
        else:
            faults.append(line.strip())

    # Every scan flop inverts, so a chain inverts when its length is odd.
    for chain in range(CHAINS):
        expected = lengths[chain]
        inverted = expected % 2
        if chain not in measured:
            if not any(fault.startswith(f"CHAIN {chain} ") for fault in faults):
                faults.append(f"chain {chain}: no result in the log")
            continue
        length, polarity = measured[chain]
        if length != expected:
            faults.append(f"chain {chain}: shifts through {length} flops, the report has {expected}")
        elif polarity != inverted:
            faults.append(f"chain {chain}: inversion {polarity}, {inverted} expected for {expected} flops")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    lengths_seen = sorted({length for length, _ in measured.values()})
    print(f"PASS scan shift: {CHAINS} chains, lengths {' '.join(map(str, lengths_seen))}, "
          f"{sum(lengths.values())} flops, every bit through")


if __name__ == "__main__":
    main()
