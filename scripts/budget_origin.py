#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")


def fail(message):
    print(f"FAIL budget origin: {message}")
    sys.exit(1)


def signoff_references(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = REFERENCE.search(line)
        if match:
            clock, pin = match.groups()
            if found.setdefault(clock, pin) != pin:
                fail(f"{sdc} counts {clock}'s budgets from {found[clock]} and {pin}")
    if not found:
        fail(f"{sdc} holds no budget against a reference register")
    return found


def references(args):
    found = signoff_references(args.sdc)
    print(" ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(found.items())))


def read_origin(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no clock")
    return {row["clock"]: row for row in rows}


def report(args):
    signoff = json.loads(Path(args.signoff_report).read_text())
    figures = signoff["checks"]["clocks"]["figures"]
    print(f"port budget origin of {args.level}: per mode and corner, the register that sign-off counts the budgets from")
    print("(its clock pin's early arrival for minimum budgets, late arrival for maximum budgets), times in ps after the")
    print("clock's rising edge at the port, routed parasitics, the clock port driven as the constraints set it")
    print()
    header = ("mode", "corner", "clock", "mean", "signoff_mean", "earliest", "latest", "ref_early", "ref_late",
              "ref_midway", "own_pick_midway", "reference register")
    print("{:<6} {:<6} {:<5} {:>8} {:>12} {:>8} {:>8} {:>9} {:>8} {:>10} {:>15}  {}".format(*header))
    faults = []
    picks = {}
    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.folder) / f"{args.level}_origin_{mode}_{corner}.tsv"
            if not path.exists():
                fail(f"no {path}")
            named = signoff_references(Path(args.signoff_run) / "timing" / mode / corner / "effective.sdc")
            rows = read_origin(path)
            if set(rows) != set(named):
                faults.append(f"{mode} {corner}: clocks {sorted(rows)} against sign-off's {sorted(named)}")
            for clock, row in sorted(rows.items()):
                if row["reference_pin"] != named.get(clock):
                    faults.append(f"{mode} {corner} {clock}: the SDC names {row['reference_pin']}, sign-off {named.get(clock)}")
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{args.signoff_report} gives no {key}")
                signoff_mean = figures[key]["value"] * 1000
                mean = float(row["mean_ps"])
                if abs(mean - signoff_mean) > args.mean_tolerance:
                    faults.append(f"{mode} {corner} {clock}: mean {mean:.3f} ps against sign-off's {signoff_mean:.3f} ps")
                picks[(mode, corner, clock)] = row
                print("{:<6} {:<6} {:<5} {:>8.2f} {:>12.2f} {:>8.2f} {:>8.2f} {:>9.2f} {:>8.2f} {:>10.2f} {:>15.2f}  {}".format(
                    mode, corner, clock, mean, signoff_mean, float(row["earliest_ps"]), float(row["latest_ps"]),
                    float(row["reference_early_ps"]), float(row["reference_late_ps"]), float(row["reference_midway_ps"]),
                    float(row["own_midway_ps"]), row["reference_pin"]))
    print()
    print("earliest and latest: over the registers clocked on the rising edge, early and late arrival; mean: the router's")
    print("timer with sign-off's procedure, signoff_mean: sign-off's own figure; own_pick_midway: the register that this")
    print("session would pick by itself, where sign-off's pick differs among near ties")
    if faults:
        for fault in faults:
            print(f"FAIL budget origin: {fault}")
        sys.exit(1)
    print(f"budget origin of {args.level}: every SDC names sign-off's register, means within {args.mean_tolerance} ps of sign-off's")


def main():
    parser = argparse.ArgumentParser(description="The register that the port budgets count from, per mode and corner.")
    commands = parser.add_subparsers(dest="command", required=True)
    pick = commands.add_parser("references", help="the reference register of each clock in a sign-off SDC")
    pick.add_argument("sdc")
    pick.set_defaults(run=references)
    table = commands.add_parser("report", help="the origin of every mode and corner against sign-off's")
    table.add_argument("folder")
    table.add_argument("--level", required=True)
    table.add_argument("--signoff-run", required=True, help="the level's sign-off run folder")
    table.add_argument("--signoff-report", required=True)
    table.add_argument("--modes", nargs="+", default=["func", "shift"])
    table.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    table.add_argument("--mean-tolerance", type=float, default=0.5)
    table.set_defaults(run=report)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
