#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

WORKLOADS = ["sustained", "idle", "partial"]
COLUMNS = ["instance", "master", "threshold", "group", "unit", "internal_w", "switching_w", "leakage_w",
           "total_w", "level", "unit_from", "area_um2"]
GROUPS = {"clock", "register", "combinational", "macro", "physical"}
THRESHOLDS = ["RVT", "LVT", "SLVT", "MACRO"]
SLICES = 8
# largest units and masters listed
LISTED = 10
# the report's totals carry four or five figures, the census sums all of them
CENSUS_TOLERANCE_MW = 0.001
PROJECT_TOLERANCE_MW = {"standard_cell_mw": 0.011, "standard_cell_leakage_mw": 0.001}


class CensusError(Exception):
    pass


def read_result(path):
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    result = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            result.setdefault(words[0], []).append(words[1:])
    return result


def number(result, key, path):
    if key not in result:
        raise CensusError(f"{path} has no {key}")
    return float(result[key][0][0])


def read_census(path):
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise CensusError(f"{path}: header {header} is not {COLUMNS}")
        for line_number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise CensusError(f"{path}:{line_number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("internal_w", "switching_w", "leakage_w", "total_w", "area_um2"):
                    row[key] = float(row[key])
            except ValueError as error:
                raise CensusError(f"{path}:{line_number}: {error}") from error
            if row["group"] not in GROUPS or row["threshold"] not in THRESHOLDS:
                raise CensusError(f"{path}:{line_number}: group {row['group']}, threshold {row['threshold']}")
            if row["level"] not in ("gba_slice", "gba_cluster"):
                raise CensusError(f"{path}:{line_number}: level {row['level']}")
            if abs(row["internal_w"] + row["switching_w"] + row["leakage_w"] - row["total_w"]) > 1e-9 + 1e-5 * row["total_w"]:
                raise CensusError(f"{path}:{line_number}: parts do not add up to the total")
            rows.append(row)
    if not rows:
        raise CensusError(f"{path} holds no cell")
    return rows


def slice_copy(instance):
    match = re.match(r"^(g_slice\[\d+\])\.u_slice/", instance)
    return match.group(1) if match else None


def table(header, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(header, aligns, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{1e3 * watts:.3f}"


def main():
    parser = argparse.ArgumentParser(
        description="Tables of the power census: standard-cell power of each run by group, unit and threshold.")
    parser.add_argument("folder", type=Path, help="folder of WORKLOAD.tsv and WORKLOAD.txt")
    parser.add_argument("--project", type=Path, required=True,
                        help="folder of the power check's results, WORKLOAD.txt, to agree with")
    args = parser.parse_args()

    try:
        census = {}
        for workload in WORKLOADS:
            rows = read_census(args.folder / f"{workload}.tsv")
            result_path = args.folder / f"{workload}.txt"
            result = read_result(result_path)
            if number(result, "swapped_cells", result_path) != 0:
                raise CensusError(f"{result_path}: the census of the layouts as built has swapped cells")
            cells = [row for row in rows if row["group"] != "macro"]
            total = 1e3 * sum(row["total_w"] for row in cells)
            leakage = 1e3 * sum(row["leakage_w"] for row in cells)
            for key, value in (("census_standard_cell_mw", total), ("standard_cell_mw", total),
                               ("census_leakage_mw", leakage), ("standard_cell_leakage_mw", leakage)):
                if abs(number(result, key, result_path) - value) > CENSUS_TOLERANCE_MW:
                    raise CensusError(f"{workload}: the census lines sum to {value:.4f} mW, {result_path} "
                                      f"gives {key} {number(result, key, result_path):.4f}")
            project_path = args.project / f"{workload}.txt"
            project = read_result(project_path)
            for key, tolerance in PROJECT_TOLERANCE_MW.items():
                value = total if key == "standard_cell_mw" else leakage
                if abs(number(project, key, project_path) - value) > tolerance:
                    raise CensusError(f"{workload}: the census gives {key} {value:.4f}, the power check "
                                      f"{number(project, key, project_path):.4f} ({project_path})")
            census[workload] = (rows, result, project)
    except CensusError as error:
        print(f"FAIL power_census: {error}")
        return 1

    base_rows = census["sustained"][0]
    names = [[row["instance"], row["master"]] for row in base_rows]
    for workload in WORKLOADS[1:]:
        if [[row["instance"], row["master"]] for row in census[workload][0]] != names:
            print(f"FAIL power_census: the {workload} census lists other cells than the sustained one")
            return 1

    print("Standard-cell power by group (mW; leakage apart, internal and switching in the others)\n")
    header = ["run", "clock network", "register", "combinational", "leakage", "total", "power check"]
    lines = []
    for workload in WORKLOADS:
        rows, result, project = census[workload]
        parts = defaultdict(float)
        for row in rows:
            if row["group"] == "macro":
                continue
            parts[row["group"]] += row["internal_w"] + row["switching_w"]
            parts["leakage"] += row["leakage_w"]
        total = sum(parts.values())
        cells = [f"{mw(parts[group])} ({100 * parts[group] / total:.1f}%)"
                 for group in ("clock", "register", "combinational", "leakage")]
        lines.append([workload, *cells, mw(total), project["standard_cell_mw"][0][0]])
    print(table(header, lines))

    print("\nThe report's own groups beside the census (mW, leakage included)\n")
    header = ["run", "report Clock", "census clock", "report Sequential", "census register",
              "report Combinational", "census combinational"]
    lines = []
    for workload in WORKLOADS:
        rows, result, _ = census[workload]
        totals = defaultdict(float)
        for row in rows:
            totals[row["group"]] += row["total_w"]
        lines.append([workload, result["clock_mw"][0][0], mw(totals["clock"]), result["sequential_mw"][0][0],
                      mw(totals["register"]), result["combinational_mw"][0][0], mw(totals["combinational"])])
    print(table(header, lines))

    print("\nBy threshold (standard cells and SRAMs; power in mW, dynamic is internal and switching)\n")
    header = ["class", "cells", "area um2"] + [f"{kind} {workload}" for workload in WORKLOADS
                                               for kind in ("leakage", "dynamic")]
    lines = []
    for threshold in THRESHOLDS:
        picked = [index for index, row in enumerate(base_rows) if row["threshold"] == threshold]
        if not picked:
            continue
        line = [threshold, str(len(picked)), f"{sum(base_rows[index]['area_um2'] for index in picked):.1f}"]
        for workload in WORKLOADS:
            rows = census[workload][0]
            line.append(mw(sum(rows[index]["leakage_w"] for index in picked)))
            line.append(mw(sum(rows[index]["internal_w"] + rows[index]["switching_w"] for index in picked)))
        lines.append(line)
    print(table(header, lines))

    print("\nBy threshold and group, sustained run (cells, mW)\n")
    header = ["class", "group", "cells", "area um2", "leakage", "dynamic"]
    lines = []
    buckets = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in base_rows:
        bucket = buckets[row["threshold"], row["group"]]
        bucket[0] += 1
        bucket[1] += row["area_um2"]
        bucket[2] += row["leakage_w"]
        bucket[3] += row["internal_w"] + row["switching_w"]
    for (threshold, group), (count, area, leakage, dynamic) in sorted(buckets.items()):
        if group != "macro":
            lines.append([threshold, group, str(count), f"{area:.1f}", mw(leakage), mw(dynamic)])
    print(table(header, lines, ["<", "<", ">", ">", ">", ">"]))

    def unit_key(row):
        return (row["level"], row["unit"])

    units = defaultdict(lambda: {"cells": 0, **{workload: defaultdict(float) for workload in WORKLOADS}})
    copies = defaultdict(lambda: defaultdict(float))
    for index, row in enumerate(base_rows):
        entry = units[unit_key(row)]
        entry["cells"] += 1
        for workload in WORKLOADS:
            other = census[workload][0][index]
            if other["group"] == "macro":
                continue
            entry[workload]["total"] += other["total_w"]
            entry[workload]["leakage"] += other["leakage_w"]
            entry[workload][other["group"]] += other["internal_w"] + other["switching_w"]
            copy = slice_copy(other["instance"])
            copies[copy or "top"][workload] += other["total_w"]

    for level, title in (("gba_slice", "Slice units, the eight copies together and one slice (mW)"),
                         ("gba_cluster", "Top units (mW); g_slice[N] is the top's own logic for slice N")):
        print(f"\n{title}\n")
        header = ["unit", "cells", "sustained", "idle", "partial", "clock", "register", "comb.", "leakage"]
        if level == "gba_slice":
            header[1] = "cells per slice"
            header.insert(3, "one slice")
        lines = []
        keys = sorted((key for key in units if key[0] == level),
                      key=lambda key: -units[key]["sustained"]["total"])
        for key in keys:
            entry = units[key]
            cells = entry["cells"] // SLICES if level == "gba_slice" else entry["cells"]
            sustained = entry["sustained"]
            line = [key[1], str(cells), mw(sustained["total"])]
            if level == "gba_slice":
                line.append(mw(sustained["total"] / SLICES))
            line += [mw(entry["idle"]["total"]), mw(entry["partial"]["total"]),
                     mw(sustained["clock"]), mw(sustained["register"]), mw(sustained["combinational"]),
                     mw(sustained["leakage"])]
            lines.append(line)
        print(table(header, lines))

    print("\nEach slice copy and the top's own cells (mW)\n")
    header = ["part", "sustained", "idle", "partial"]
    lines = [[part, *(mw(copies[part][workload]) for workload in WORKLOADS)]
             for part in sorted(copies, key=lambda part: (part == "top", part))]
    print(table(header, lines))

    print(f"\nThe {LISTED} largest units, sustained run\n")
    ranked = sorted(units, key=lambda key: -units[key]["sustained"]["total"])[:LISTED]
    header = ["level", "unit", "mW", "share"]
    total = sum(units[key]["sustained"]["total"] for key in units)
    lines = [[key[0], key[1], mw(units[key]["sustained"]["total"]),
              f"{100 * units[key]['sustained']['total'] / total:.1f}%"] for key in ranked]
    print(table(header, lines, ["<", "<", ">", ">"]))

    print(f"\nThe {LISTED} masters of most power, sustained run\n")
    masters = defaultdict(lambda: [0, 0.0, 0.0])
    for row in base_rows:
        if row["group"] == "macro":
            continue
        masters[row["master"]][0] += 1
        masters[row["master"]][1] += row["total_w"]
        masters[row["master"]][2] += row["leakage_w"]
    header = ["master", "cells", "mW", "leakage mW"]
    lines = [[master, str(count), mw(power), mw(leakage)] for master, (count, power, leakage)
             in sorted(masters.items(), key=lambda item: -item[1][1])[:LISTED]]
    print(table(header, lines))

    print("\nClock network cells\n")
    header = ["level", "master", "cells", "sustained mW", "internal", "switching", "leakage", "idle mW"]
    clock = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for index, row in enumerate(base_rows):
        if row["group"] == "clock":
            entry = clock[row["level"], row["master"]]
            entry[0] += 1
            entry[1] += row["total_w"]
            entry[2] += row["internal_w"]
            entry[3] += row["switching_w"]
            entry[4] += row["leakage_w"]
            entry[5] += census["idle"][0][index]["total_w"]
    lines = [[level, master, str(entry[0]), *(mw(value) for value in entry[1:])]
             for (level, master), entry in sorted(clock.items())]
    print(table(header, lines, ["<", "<"] + [">"] * 6))

    print("\nHow each cell got its unit (cells; slice counts are over the eight copies)\n")
    header = ["level", "by name", "by its loads", "by its driver", "glue"]
    sources = defaultdict(lambda: defaultdict(int))
    for row in base_rows:
        sources[row["level"]][row["unit_from"]] += 1
    lines = [[level, *(str(sources[level][key]) for key in ("name", "load", "driver", "glue"))]
             for level in ("gba_slice", "gba_cluster")]
    print(table(header, lines))
    physical = sum(1 for row in base_rows if row["group"] == "physical")
    print(f"\nphysical cells in the netlists: {physical}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
