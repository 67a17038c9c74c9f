#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ["gba_slice", "gba_cluster"]
WORKLOADS = ["sustained", "idle", "partial"]
SETS = ["rvt_alone_10", "rvt_10", "rvt_15", "downsize_10", "both_10"]
SLICES = 8
BIN_PS = 10
TOP_BIN_PS = 200
# largest gap between the session's worst setup slack and sign-off's
SIGNOFF_TOLERANCE_PS = 0.5
CELL_COLUMNS = ["instance", "master", "threshold", "group", "slack_ps"]
SWAP_COLUMNS = ["instance", "master", "candidate", "kind", "slack_ps", "through_ps", "beside_ps",
                "slew_violations", "capacitance_violations"]
TOGETHER_COLUMNS = ["set", "margin_ps", "cells", "downsized", "rvt", "undone", "worst_setup_ps", "worst_hold_ps",
                    "slew_violations", "capacitance_violations", "seconds"]


class CensusError(Exception):
    pass


def read_rows(path, columns):
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise CensusError(f"{path}: header {header} is not {columns}")
        rows = []
        for line_number, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                raise CensusError(f"{path}:{line_number}: {len(fields)} fields")
            rows.append(dict(zip(columns, fields)))
    return rows


def read_pairs(path):
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    pairs = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if len(words) == 2:
            pairs.setdefault(words[0], words[1])
    return pairs


def slack(value, path):
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError as error:
        raise CensusError(f"{path}: slack {value!r}") from error


def field(pairs, key, path):
    if key not in pairs:
        raise CensusError(f"{path} has no {key}")
    return pairs[key]


def signoff_worst(path):
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[:2] == ["worst", "max"]:
                return 1e3 * float(words[2])
    raise CensusError(f"{path} has no worst max line")


def passes(row, margin):
    for key in ("through_ps", "beside_ps"):
        if row[key] is not None and row[key] < margin:
            return False
    return row["slew_violations"] == 0 and row["capacitance_violations"] == 0


def table(header, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(header, aligns, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    lines.append(rule)
    return "\n".join(lines)


def bin_name(value):
    if value is None:
        return "no path"
    if value < 0:
        return "below 0"
    if value >= TOP_BIN_PS:
        return f"{TOP_BIN_PS} and above"
    low = int(value // BIN_PS) * BIN_PS
    return f"{low} to {low + BIN_PS}"


def main():
    parser = argparse.ArgumentParser(
        description="Tables of the cell slack census: LVT slack, oversized cells, and what swaps would save.")
    parser.add_argument("folder", type=Path, help="folder of LEVEL.cells.tsv, .swaps.tsv, .together.tsv, .summary.txt")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's folder, LEVEL/timing/func/SS/sta.tsv")
    parser.add_argument("--power", type=Path, required=True, help="the power census of the layouts, WORKLOAD.txt")
    parser.add_argument("--swapped", type=Path, required=True, help="the power census of each set, SET/WORKLOAD.txt")
    parser.add_argument("--lists", type=Path, required=True, help="the swap list of each set, SET.tsv")
    args = parser.parse_args()

    try:
        data = {}
        for level in LEVELS:
            summary_path = args.folder / f"{level}.summary.txt"
            summary = read_pairs(summary_path)
            cells_path = args.folder / f"{level}.cells.tsv"
            cells = read_rows(cells_path, CELL_COLUMNS)
            for row in cells:
                row["slack_ps"] = slack(row["slack_ps"], cells_path)
            swaps_path = args.folder / f"{level}.swaps.tsv"
            swaps = read_rows(swaps_path, SWAP_COLUMNS)
            for row in swaps:
                for key in ("slack_ps", "through_ps", "beside_ps"):
                    row[key] = slack(row[key], swaps_path)
                for key in ("slew_violations", "capacitance_violations"):
                    row[key] = int(row[key])
                if row["kind"] not in ("downsize", "rvt"):
                    raise CensusError(f"{swaps_path}: kind {row['kind']}")
            together = read_rows(args.folder / f"{level}.together.tsv", TOGETHER_COLUMNS)
            if [row["set"] for row in together] != SETS:
                raise CensusError(f"{level}.together.tsv holds the sets {[row['set'] for row in together]}")
            known = {row["instance"] for row in cells}
            strays = {row["instance"] for row in swaps} - known
            if strays:
                raise CensusError(f"{swaps_path}: {len(strays)} cells not in {cells_path}")
            session = float(field(summary, "worst_setup_ps", summary_path))
            signoff = signoff_worst(args.signoff / level / "timing" / "func" / "SS" / "sta.tsv")
            if abs(session - signoff) > SIGNOFF_TOLERANCE_PS:
                raise CensusError(f"{level}: the session's worst setup {session:.3f} ps is not sign-off's "
                                  f"{signoff:.3f} ps within {SIGNOFF_TOLERANCE_PS} ps")
            data[level] = {"summary": summary, "cells": cells, "swaps": swaps, "together": together,
                           "session": session, "signoff": signoff}

        base = {}
        swapped = {}
        for workload in WORKLOADS:
            path = args.power / f"{workload}.txt"
            pairs = read_pairs(path)
            if float(field(pairs, "swapped_cells", path)) != 0:
                raise CensusError(f"{path} is not the census of the layouts as built")
            base[workload] = pairs
        for set_name in SETS:
            list_path = args.lists / f"{set_name}.tsv"
            listed = read_rows(list_path, ["level", "instance", "master"])
            expected = sum(SLICES if row["level"] == "gba_slice" else 1 for row in listed)
            for level in LEVELS:
                own = sum(1 for row in listed if row["level"] == level)
                row = data[level]["together"][SETS.index(set_name)]
                if own != int(row["cells"]):
                    raise CensusError(f"{list_path}: {own} {level} cells, the census built {row['cells']}")
            for workload in WORKLOADS:
                path = args.swapped / set_name / f"{workload}.txt"
                pairs = read_pairs(path)
                if int(field(pairs, "swapped_cells", path)) != expected:
                    raise CensusError(f"{path}: {field(pairs, 'swapped_cells', path)} cells swapped, "
                                      f"the list gives {expected}")
                swapped[set_name, workload] = pairs
    except CensusError as error:
        print(f"FAIL cell_slack_census: {error}")
        return 1

    print("Sessions against sign-off (worst setup at SS, ps)\n")
    header = ["level", "session", "sign-off", "cells", "studied", "floor", "swaps", "swap s", "session s", "threads"]
    lines = []
    for level in LEVELS:
        summary = data[level]["summary"]
        lines.append([level, f"{data[level]['session']:.3f}", f"{data[level]['signoff']:.3f}", summary["cells"],
                      summary["studied"], summary["floor_ps"], summary["swaps"], summary["swap_seconds"],
                      summary["seconds"], summary["threads"]])
    print(table(header, lines))

    print("\nCells of each level by threshold and group\n")
    groups = ["clock", "register", "combinational", "hold"]
    header = ["level", "threshold", *groups]
    lines = []
    for level in LEVELS:
        counts = Counter((row["threshold"], row["group"]) for row in data[level]["cells"])
        for threshold in sorted({key[0] for key in counts}):
            lines.append([level, threshold, *(str(counts[threshold, group]) for group in groups)])
    print(table(header, lines, ["<", "<", ">", ">", ">", ">"]))

    print("\nWorst setup slack at SS through each LVT cell, clock network aside (cells)\n")
    order = ["below 0"] + [f"{low} to {low + BIN_PS}" for low in range(0, TOP_BIN_PS, BIN_PS)] + \
            [f"{TOP_BIN_PS} and above", "no path"]
    histograms = {}
    for level in LEVELS:
        histograms[level] = Counter(bin_name(row["slack_ps"]) for row in data[level]["cells"]
                                    if row["threshold"] == "LVT" and row["group"] != "clock")
    header = ["slack ps", "slice", "top", "cluster (8 slices and top)"]
    lines = [[name, str(histograms["gba_slice"][name]), str(histograms["gba_cluster"][name]),
              str(SLICES * histograms["gba_slice"][name] + histograms["gba_cluster"][name])] for name in order]
    lines.append(["all", *(str(sum(histograms[level].values())) for level in LEVELS),
                  str(SLICES * sum(histograms["gba_slice"].values()) + sum(histograms["gba_cluster"].values()))])
    print(table(header, lines))
    for level in LEVELS:
        clock = [row for row in data[level]["cells"] if row["threshold"] == "LVT" and row["group"] == "clock"]
        timed = [row["slack_ps"] for row in clock if row["slack_ps"] is not None]
        spread = f", data slack through them {min(timed):.1f} to {max(timed):.1f} ps" if timed else ""
        print(f"{level}: {len(clock)} LVT clock network cells listed apart{spread}")

    print("\nCombinational cells above the smallest drive that keeps the margin alone, slew and capacitance within limits\n")
    header = ["level", "combinational", "with a smaller drive", "oversized at 0 ps", "oversized at 10 ps"]
    lines = []
    moves = {}
    for level in LEVELS:
        combinational = [row for row in data[level]["cells"] if row["group"] == "combinational"]
        tried = defaultdict(list)
        for row in data[level]["swaps"]:
            if row["kind"] == "downsize":
                tried[row["instance"]].append(row)
        over_zero = {name for name, rows in tried.items() if any(passes(row, 0.0) for row in rows)}
        over_ten = {name for name, rows in tried.items() if any(passes(row, 10.0) for row in rows)}
        moves[level] = Counter()
        for name in over_ten:
            smallest = next(row for row in tried[name] if passes(row, 10.0))
            moves[level][smallest["master"].split("_")[0], smallest["candidate"].split("_")[0]] += 1
        lines.append([level, str(len(combinational)), str(len(tried)), str(len(over_zero)), str(len(over_ten))])
    print(table(header, lines))
    for level in LEVELS:
        print(f"\n{level}: the most frequent moves to the smallest drive that keeps 10 ps\n")
        lines = [[source, target, str(count)] for (source, target), count in moves[level].most_common(8)]
        print(table(["from", "to", "cells"], lines, ["<", "<", ">"]))

    print("\nLVT cells whose swap to RVT alone keeps the margin, slew and capacitance within limits\n")
    header = ["level", "LVT cells tried", "keep 10 ps", "keep 15 ps", "no twin or not tried"]
    lines = []
    for level in LEVELS:
        rvt = [row for row in data[level]["swaps"] if row["kind"] == "rvt"]
        candidates = [row for row in data[level]["cells"]
                      if row["threshold"] == "LVT" and row["group"] in ("register", "combinational", "hold")]
        lines.append([level, str(len(rvt)), str(sum(passes(row, 10.0) for row in rvt)),
                      str(sum(passes(row, 15.0) for row in rvt)), str(len(candidates) - len(rvt))])
    print(table(header, lines))

    print("\nSets of swaps timed together (alone: every swap that keeps 10 ps alone; the others built one swap at a time)\n")
    header = ["set", "level", "cells", "downsized", "to RVT", "worst setup ps", "worst hold at SS ps",
              "slew", "capacitance"]
    lines = []
    for set_name in SETS:
        for level in LEVELS:
            row = data[level]["together"][SETS.index(set_name)]
            lines.append([set_name, level, row["cells"], row["downsized"], row["rvt"], row["worst_setup_ps"],
                          row["worst_hold_ps"], row["slew_violations"], row["capacitance_violations"]])
    print(table(header, lines, ["<", "<", ">", ">", ">", ">", ">", ">", ">"]))

    print("\nStandard-cell power with each set in every slice copy and the top (mW, saving against the layouts)\n")
    header = ["set", "run", "standard cells", "saving", "leakage", "leakage saving", "dynamic saving", "share of full load"]
    lines = []

    def figure(pairs, key):
        return float(pairs[key])

    for set_name in [None] + SETS:
        for workload in WORKLOADS:
            pairs = base[workload] if set_name is None else swapped[set_name, workload]
            full = base["sustained"] if set_name is None else swapped[set_name, "sustained"]
            total = figure(pairs, "census_standard_cell_mw")
            leakage = figure(pairs, "census_leakage_mw")
            saving = figure(base[workload], "census_standard_cell_mw") - total
            leakage_saving = figure(base[workload], "census_leakage_mw") - leakage
            share = f"{100 * total / figure(full, 'census_standard_cell_mw'):.2f}%" if workload != "sustained" else ""
            lines.append([set_name or "as built", workload, f"{total:.3f}", f"{saving:.3f}", f"{leakage:.3f}",
                          f"{leakage_saving:.3f}", f"{saving - leakage_saving:.3f}", share])
    print(table(header, lines, ["<", "<", ">", ">", ">", ">", ">", ">"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
