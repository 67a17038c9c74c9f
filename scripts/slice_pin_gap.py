"""The top's power recovery's reading of each slice pin against the budget
census's figure for the same pin, in func setup at SS."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reading", help="slice_pin_reading.tcl's table")
    parser.add_argument("census", help="the budget census's census.tsv")
    args = parser.parse_args()

    census = {}
    with open(args.census) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["mode"] == "func" and row["corner"] == "SS" and row["check"] == "setup":
                if row["top_ps"] in ("untimed", "missing"):
                    continue
                census[f"{row['slice']}/{row['port']}"] = (row["group"], float(row["top_ps"]))
    if not census:
        sys.exit("slice_pin_gap: no func setup rows at SS in the census")

    groups = {}
    unmatched = 0
    count = 0
    with open(args.reading) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["pin"].replace("\\", "")
            if name not in census:
                unmatched += 1
                continue
            group, figure = census[name]
            gap = float(row["figure_ps"]) - figure
            count += 1
            low, high, worst_low, worst_high = groups.get(group, (gap, gap, name, name))
            if gap < low:
                low, worst_low = gap, name
            if gap > high:
                high, worst_high = gap, name
            groups[group] = (low, high, worst_low, worst_high)
    if not count:
        sys.exit("slice_pin_gap: no pin of the reading is in the census")
    if unmatched:
        sys.exit(f"slice_pin_gap: {unmatched} pins of the reading are not in the census")
    missing = len(census) - count
    print(f"slice pins read: {count}; census pins without a reading: {missing}")
    print(f"{'group':<14} {'reading - census (ps)':>24}  pins")
    for group in sorted(groups):
        low, high, worst_low, worst_high = groups[group]
        print(f"{group:<14} {low:+10.2f} .. {high:+7.2f}  {worst_low}  {worst_high}")
    largest = max(max(abs(g[0]), abs(g[1])) for g in groups.values())
    earliest = min(g[0] for g in groups.values())
    print(f"largest gap {largest:.2f} ps; reading earlier than the census by up to {max(0.0, -earliest):.2f} ps")


if __name__ == "__main__":
    main()
