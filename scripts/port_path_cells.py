#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def read(path):
    with open(path) as handle:
        return {row["inst"]: row for row in csv.DictReader(handle, delimiter="\t")}


def threshold(master):
    found = re.search(r"_75t_(R|L|SL)$", master)
    return found.group(1) if found else "-"


parser = argparse.ArgumentParser()
parser.add_argument("routed", help="cells of the routed layout, before the power recovery")
parser.add_argument("final", help="cells of the final layout")
args = parser.parse_args()
before, after = read(args.routed), read(args.final)
if not before or not after:
    sys.exit("no cell listed")
for label, keep in (("on port paths", "1"), ("elsewhere", "0")):
    cells = [name for name, row in after.items() if row["port_path"] == keep]
    kept = [name for name in cells if name in before]
    changed = [name for name in kept if before[name]["master"] != after[name]["master"]]
    lvt = sum(threshold(after[name]["master"]) == "L" for name in cells)
    print(f"{label}: {len(cells)} logic cells, {len(changed)} of the {len(kept)} present before the recovery "
          f"changed, {lvt} LVT")
