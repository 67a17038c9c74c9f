#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ["gba_slice", "gba_cluster"]
KINDS = ["link", "top_input", "scan_in", "slice_output", "hop_to_hop", "register", "register_scan", "sram"]
BIN_PS = 10


def histogram(values):
    bins = defaultdict(int)
    for value in values:
        bins[int(math.floor(value / BIN_PS)) * BIN_PS] += 1
    return "  ".join(f"{low}..{low + BIN_PS}: {bins[low]}" for low in sorted(bins)) or "none"


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(
        description="Tables of the hold census: hold buffers and ends by kind of path, with hold histograms.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["FF", "SS"])
    args = parser.parse_args()

    faults = []
    for level in LEVELS:
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level}_{mode}_{corner}"
                ends_file = args.folder / f"{name}.ends.tsv"
                buffers_file = args.folder / f"{name}.buffers.tsv"
                if not ends_file.is_file() or not buffers_file.is_file():
                    faults.append(f"{name} did not run")
                    continue
                ends = read_rows(ends_file)
                buffers = read_rows(buffers_file)
                if not ends:
                    faults.append(f"{name} timed no endpoint")
                    continue
                untimed = [row["buffer"] for row in buffers if row["kind"] == "untimed"]
                if untimed:
                    faults.append(f"{name}: {len(untimed)} hold buffers on no timed path")
                unknown = {row["kind"] for row in ends + buffers} - set(KINDS) - {"untimed"}
                if unknown:
                    faults.append(f"{name}: unknown kinds {sorted(unknown)}")

                print(f"{name}: {len(buffers)} hold buffers, {len(ends)} ends")
                print(f"  {'kind':14} {'buffers':>7} {'ends':>6} {'padded':>6} {'worst':>7} {'worst w/o':>9}  (ps)")
                for kind in KINDS:
                    kind_ends = [row for row in ends if row["kind"] == kind]
                    kind_buffers = [row for row in buffers if row["kind"] == kind]
                    if not kind_ends and not kind_buffers:
                        continue
                    padded = [row for row in kind_ends if int(row["buffers"]) > 0]
                    worst = min((float(row["slack_ps"]) for row in kind_ends), default=float("nan"))
                    worst_without = min((float(row["without_ps"]) for row in kind_ends), default=float("nan"))
                    print(f"  {kind:14} {len(kind_buffers):7d} {len(kind_ends):6d} {len(padded):6d} "
                          f"{worst:7.1f} {worst_without:9.1f}")
                for kind in KINDS:
                    padded = [row for row in ends if row["kind"] == kind and int(row["buffers"]) > 0]
                    if not padded:
                        continue
                    print(f"  {kind}, ends behind hold buffers, hold after routing: "
                          + histogram(float(row["slack_ps"]) for row in padded))
                    print(f"  {kind}, the same ends without their buffers' delay: "
                          + histogram(float(row["without_ps"]) for row in padded))
                print()

    if faults:
        print("FAIL hold_census: " + "; ".join(faults))
        sys.exit(1)
    print("PASS hold_census: every level, mode and corner tabulated")


if __name__ == "__main__":
    main()
