#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

GROUPS = ["link_inputs", "held_inputs", "scan_in", "scan_en", "in_ready", "out_stream", "status", "scan_out"]
LABELS = {
    "link_inputs": "in_valid, in_key, in_value, in_row_valid, in_eos",
    "held_inputs": "out_ready, sleep_req, rst_n",
    "scan_in": "scan_in",
    "scan_en": "scan_en",
    "in_ready": "in_ready",
    "out_stream": "out_valid, out_data, out_last",
    "status": "sleep_ack, empty, ooo_count",
    "scan_out": "scan_out",
}
REPRODUCE_PS = 1.0


def fail(message):
    print(f"FAIL budget_census: {message}")
    sys.exit(1)


def read_rows(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no row")
    return rows


def number(text, where):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no figure")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--judge", action="store_true",
                        help="fail when a group's top-side figure is outside its budget")
    parser.add_argument("--top-pads", nargs="*", default=[],
                        help="groups whose minimum the top pads at each position, reported and not judged for hold")
    parser.add_argument("--listed", nargs="*", default=[], metavar="GROUP:CHECK:PS",
                        help="a group whose figure may pass its budget by up to PS in that check, a listed miss")
    args = parser.parse_args()
    listed = {}
    for entry in args.listed:
        try:
            group, check, bound = entry.split(":")
            listed[(group, check)] = float(bound)
        except ValueError:
            fail(f"listed entry '{entry}' is not GROUP:CHECK:PS")
        if group not in GROUPS or check not in ("setup", "hold"):
            fail(f"listed entry '{entry}' names no group or check")

    # top-side figure per pin and copy: setup at SS, hold at every corner
    figures = []
    worst_gap = 0.0
    for mode in args.modes:
        for corner in args.corners:
            slice_rows = read_rows(args.folder / f"slice_{mode}_{corner}.tsv")
            flat_rows = read_rows(args.folder / f"flat_{mode}_{corner}.tsv")
            paths = read_rows(args.folder / f"flat_{mode}_{corner}.paths.tsv")
            ports = {row["port"]: row for row in slice_rows}
            copies = sorted({row["slice"] for row in flat_rows})
            if len(copies) != 8:
                fail(f"{mode} {corner}: {len(copies)} slice copies in flat timing, expected 8")
            sides = ["hold"] + (["setup"] if corner == "SS" else [])
            pin_worst = {}
            for row in flat_rows:
                where = f"{mode} {corner} {row['slice']}/{row['port']}"
                if row["setup_ps"] == "missing":
                    fail(f"{where}: no leaf pin in flat timing")
                if row["port"] not in ports:
                    fail(f"{where}: no such port in the slice's session")
                own = ports[row["port"]]
                for side in sides:
                    column = f"{side}_ps"
                    flat = number(row[column], where)
                    inside = number(own[column], where)
                    budget_text = own["budget_max_ps" if side == "setup" else "budget_min_ps"]
                    if flat is None and inside is None:
                        figures.append((mode, corner, side, row["group"], row["slice"], row["orient"], row["port"],
                                        None, None, None, None))
                        continue
                    if flat is None or inside is None:
                        fail(f"{where} {side}: timed on one side only (slice {own[column]}, flat {row[column]})")
                    budget = number(budget_text, where)
                    if budget is None:
                        fail(f"{where}: no {side} budget")
                    # setup: budget + own - flat; hold: budget + flat - own
                    top = budget + inside - flat if side == "setup" else budget + flat - inside
                    figures.append((mode, corner, side, row["group"], row["slice"], row["orient"], row["port"],
                                    budget, inside, flat, top))
                    key = (row["slice"], row["group"], side)
                    if key not in pin_worst or flat < pin_worst[key]:
                        pin_worst[key] = flat
            # the pins' worst against a path search through each group of each copy
            for row in paths:
                for side in sides:
                    searched = number(row[f"{side}_ps"], f"{mode} {corner} {row['slice']} {row['group']}")
                    read = pin_worst.get((row["slice"], row["group"], side))
                    if searched is None and read is None:
                        continue
                    if searched is None or read is None:
                        fail(f"{mode} {corner} {row['slice']} {row['group']} {side}: timed by one reading only")
                    gap = abs(searched - read)
                    worst_gap = max(worst_gap, gap)
                    if gap > REPRODUCE_PS:
                        fail(f"{mode} {corner} {row['slice']} {row['group']} {side}: pins read {read:.2f} ps, "
                             f"the path search {searched:.2f} ps")

    out = args.folder / "census.tsv"
    with out.open("w") as handle:
        handle.write("mode\tcorner\tcheck\tgroup\tslice\torient\tport\tbudget_ps\tslice_slack_ps\tflat_slack_ps\ttop_ps\n")
        for entry in figures:
            handle.write("\t".join("untimed" if value is None else
                                   (f"{value:.2f}" if isinstance(value, float) else str(value))
                                   for value in entry) + "\n")

    # per group: the latest top-side figure for setup, the earliest for hold
    print(f"budget census of {args.folder}: {len(figures)} pin figures; the pins' flat slack reproduces the path "
          f"search through each group of each copy within {worst_gap:.3f} ps (bound {REPRODUCE_PS} ps)")
    print()
    header = ("mode", "check", "corner", "group", "budget", "top worst", "copy", "pin", "spare", "slice slack", "flat slack",
              "verdict")
    print("{:<6} {:<6} {:<6} {:<12} {:>8} {:>9}  {:<22} {:<16} {:>8} {:>11} {:>10}  {}".format(*header))
    outside = []
    for mode in args.modes:
        for side in ("setup", "hold"):
            for corner in args.corners:
                if side == "setup" and corner != "SS":
                    continue
                for group in GROUPS:
                    rows = [entry for entry in figures
                            if entry[0] == mode and entry[1] == corner and entry[2] == side and entry[3] == group]
                    timed = [entry for entry in rows if entry[10] is not None]
                    if not rows:
                        fail(f"{mode} {corner} {side}: no pin of group {group}")
                    if not timed:
                        print(f"{mode:<6} {side:<6} {corner:<6} {group:<12} {'untimed (held by case analysis)':>30}")
                        continue
                    pick = max if side == "setup" else min
                    worst = pick(timed, key=lambda entry: entry[10])
                    budget = worst[7]
                    spare = budget - worst[10] if side == "setup" else worst[10] - budget
                    own = min(entry[8] for entry in timed)
                    flat = min(entry[9] for entry in timed)
                    if side == "hold" and group in args.top_pads:
                        verdict = "top pads"
                    elif spare >= 0:
                        verdict = "within"
                    elif -spare <= listed.get((group, side), -1.0):
                        verdict = f"listed, up to {listed[(group, side)]:g} ps"
                    else:
                        verdict = "OUTSIDE"
                        outside.append(f"{mode} {side} {corner} {group}: {worst[4]}/{worst[6]} at {worst[10]:.2f} ps "
                                       f"against {budget:.1f} ps")
                    print(f"{mode:<6} {side:<6} {corner:<6} {group:<12} {budget:8.1f} {worst[10]:9.2f}  "
                          f"{worst[4]:<22} {worst[6]:<16} {spare:8.2f} {own:11.2f} {flat:10.2f}  {verdict}")
    print()
    print("spare: the budget less the top's figure for setup, the top's figure less the budget for hold; "
          "a negative spare is a budget that is too kind")
    print(f"per pin and copy in {out}")
    if args.judge:
        for line in outside:
            print(f"FAIL budget_census: {line}")
        if outside:
            sys.exit(1)
        print("PASS budget_census")


if __name__ == "__main__":
    main()
