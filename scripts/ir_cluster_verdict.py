#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
# the specification's shares at full load, which scale with the load
SHARES_PCT = {"gba_slice": 0.6, "gba_cluster": 1.8}
COPY = re.compile(r"^(g_slice\[(\d+)\]\.u_slice)/(.*)$")


def read_voltages(path, volts):
    """Drop in volts of every instance on the net, and its place."""
    if not path.is_file():
        sys.exit(f"FAIL ir_cluster: no voltages in {path}")
    drops = {}
    with open(path) as handle:
        rows = csv.reader(handle)
        header = [field.strip().lower() for field in next(rows)]
        try:
            name_at = header.index("instance")
            x_at = header.index("x location")
            y_at = header.index("y location")
            volts_at = header.index("voltage")
        except ValueError:
            sys.exit(f"FAIL ir_cluster: unexpected header in {path}: {header}")
        for row in rows:
            if len(row) != len(header):
                sys.exit(f"FAIL ir_cluster: unparsed line in {path}: {row}")
            name = row[name_at].replace("\\", "")
            drop = abs(float(row[volts_at]) - volts)
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, float(row[x_at]), float(row[y_at]))
    if not drops:
        sys.exit(f"FAIL ir_cluster: {path} holds no instance")
    return drops


def read_setup(path):
    if not path.is_file():
        sys.exit(f"FAIL ir_cluster: no {path}")
    return dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)


def main():
    parser = argparse.ArgumentParser(
        description="Static IR of the whole cluster, split into the slice's and the top's parts, against the limit and shares.")
    parser.add_argument("folder", type=Path, help="the analysis's output folder")
    parser.add_argument("--power-result", type=Path, required=True, help="the power run's result")
    parser.add_argument("--power-table", type=Path, required=True, help="the power run's table of cells")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    # the activity must reach the cells: at least 95% of the pins annotated
    power = read_setup(args.power_result)
    if power.get("workload") != "sustained" or "annotated_pct" not in power:
        sys.exit(f"FAIL ir_cluster: {args.power_result} is no power result of the sustained run")
    if float(power["annotated_pct"]) < 95.0:
        sys.exit(f"FAIL ir_cluster: the sustained run's activity reaches {power['annotated_pct']}% of the pins")

    logic = set()
    with open(args.power_table) as handle:
        for line in handle.readlines()[1:]:
            logic.add(line.split("\t")[0])
    cluster = read_setup(args.folder / "ir_cluster.setup")
    slices = read_setup(args.folder / "ir_slices.setup")
    scale = float(cluster["scale"])
    supply = float(cluster["supply"])
    if float(slices["scale"]) != scale or float(slices["supply"]) != supply:
        sys.exit("FAIL ir_cluster: the slice copies were solved at another load or supply than the cluster")
    if cluster["resistances"] != slices["resistances"]:
        sys.exit("FAIL ir_cluster: the slice copies were solved with other resistances than the cluster")

    def pct(volts):
        return 100.0 * volts / supply

    lines = []
    faults = []
    results = {}
    for net in ("VDD", "VSS"):
        volts = supply if net == "VDD" else 0.0
        whole = read_voltages(args.folder / f"{net}.voltage.csv", volts)
        alone = {}
        for index in range(8):
            copy = f"g_slice[{index}].u_slice"
            for name, value in read_voltages(args.folder / f"slice{index}.{net}.voltage.csv", volts).items():
                alone[f"{copy}/{name}"] = value

        worst = max(whole.items(), key=lambda item: item[1][0])
        top_part = (-1.0, None)
        slice_part = (-1.0, None)
        copies_seen = set()
        for name, (drop, x, y) in whole.items():
            match = COPY.match(name)
            if match:
                if name not in alone:
                    sys.exit(f"FAIL ir_cluster: {name} is in the cluster's solve but not in its copy's")
                copies_seen.add(match.group(1))
                own = alone[name][0]
                if own > slice_part[0]:
                    slice_part = (own, name)
                above = drop - own
            else:
                above = drop
            if above > top_part[0]:
                top_part = (above, name)
        if len(copies_seen) != 8:
            sys.exit(f"FAIL ir_cluster: {net} reaches {len(copies_seen)} slice copies, expected 8")

        name, (drop, x, y) = worst
        drawing = [item for item in whole.items() if item[0] in logic]
        if not drawing:
            sys.exit(f"FAIL ir_cluster: no cell of the power table is in the {net} solve")
        cell_name, (cell_drop, cell_x, cell_y) = max(drawing, key=lambda item: item[1][0])
        parts = {"gba_cluster": pct(top_part[0]), "gba_slice": pct(slice_part[0])}
        results[net] = (pct(drop), parts)
        lines.append(f"{net} worst drop {pct(drop):.3f}% ({1000 * drop:.2f} mV) at {name}, x {x:.2f} y {y:.2f} um")
        lines.append(f"{net} worst drop at a cell that draws current {pct(cell_drop):.3f}% at {cell_name}, "
                     f"x {cell_x:.2f} y {cell_y:.2f} um")
        lines.append(f"{net} top's part {parts['gba_cluster']:.3f}% at {top_part[1]} (its drop less the drop of its copy alone)")
        lines.append(f"{net} slice's part {parts['gba_slice']:.3f}% at {slice_part[1]} (the copy alone, fed over its M9 pins)")
        lines.append(f"{net} parts added {parts['gba_cluster'] + parts['gba_slice']:.3f}%")
        if pct(drop) > LIMIT_PCT:
            faults.append(f"{net} {pct(drop):.3f}% over {LIMIT_PCT:g}%")
        for level, value in parts.items():
            share = SHARES_PCT[level] * scale
            if value > share:
                faults.append(f"{net} {level} part {value:.3f}% over its share of {share:.2f}%")

    header = [
        f"static IR of the cluster at {scale:g} times full load, supply {supply:.3f} V, every slice copy with its own grid",
        f"power drawn at full load {float(cluster['drawn_mw']):.2f} mW, analysed at {scale * float(cluster['drawn_mw']):.2f} mW",
        f"activity: the sustained run, {power['activity_nets']} nets, {power['annotated_pct']}% of the pins annotated, parasitics {power['parasitics']}",
        f"slice copies alone: {slices['copies_mw']} mW at full load",
        f"cells without logic, drawing nothing: {cluster['cells_without_power']}",
        f"slice M9: {cluster['slice_m9']}",
        f"bump pads: {cluster['pads']}",
        f"resistances (ohm a square or a cut): {cluster['resistances']}",
    ]
    args.report.write_text("\n".join(header + lines) + "\n")
    print("\n".join(lines))
    figure = ", ".join(
        f"{net} {whole:.3f}% (top {parts['gba_cluster']:.3f}%, slice {parts['gba_slice']:.3f}%)"
        for net, (whole, parts) in results.items())
    if faults:
        print(f"FAIL ir_cluster: {figure}; " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS ir_cluster: {figure}, limit {LIMIT_PCT:g}%, shares "
          f"{SHARES_PCT['gba_cluster'] * scale:.2f}% and {SHARES_PCT['gba_slice'] * scale:.2f}%")


if __name__ == "__main__":
    main()
