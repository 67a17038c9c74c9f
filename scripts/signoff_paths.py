#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SLACKS = ["setup", "hold", "output_setup", "output_hold", "pulse_width", "min_period"]
PIN_SLACKS = ["pulse_width", "min_period"]
LEVEL_CLOCKS = {"gba_slice": ["clk"], "gba_cluster": ["clk", "pclk"]}
SUMMARY = [("clock_latency_ns", "latency", 1000), ("clock_skew_ns", "skew", 1000),
           ("port_skew_ns", "port skew", 1000), ("clock_slew_ps", "slew", 1)]
NUMBER = r"-?\d+(?:\.\d*)?(?:e-?\d+)?"
SLACK_TEXT = re.compile(rf"({NUMBER}) ns \(at least ({NUMBER})\), (\S+)(?: to (\S+))?")
SKEW_TEXT = re.compile(rf"({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
                       r"(\d+) of (\d+) port registers over")


def fail(message):
    sys.exit(f"FAIL signoff_paths: {message}")


def table(rows, header, indent="  "):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return [indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def ps(text):
    return f"{float(text) * 1000:.2f}"


def check_items(report, level, check):
    entry = report["checks"].get(check) if isinstance(report["checks"], dict) else None
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        fail(f"{level}: no check {check}")
    items = {}
    for item in entry["items"]:
        if not isinstance(item, dict) or not all(isinstance(item.get(key), str) for key in ("name", "status", "text")):
            fail(f"{level}: an item of check {check} lacks a name, status or text: {item}")
        if item["name"] in items:
            fail(f"{level}: item {item['name']} of check {check} given twice")
        items[item["name"]] = item
    return entry, items


def figure(entry, level, check, key):
    value = entry.get("figures", {}).get(key)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"{level}: figure {key} of check {check} is missing or no number")
    return value


def others(items, shown):
    return [f"  {item['name']}: {item['text']} ({item['status']})" for name, item in items.items() if name not in shown]


def slack_lines(report, level):
    entry, items = check_items(report, level, "slack")
    rows = []
    shown = set()
    for mode in MODES:
        for corner in CORNERS:
            for kind in SLACKS:
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    fail(f"{level}: no item {name} in check slack")
                text = items[name]["text"]
                match = SLACK_TEXT.fullmatch(text)
                if not match:
                    fail(f"{level}: cannot read item {name}: {text}")
                value, bound, start, end = match.groups()
                if (kind in PIN_SLACKS) != (end is None):
                    fail(f"{level}: item {name} names {'no endpoint' if end is None else 'a path'}: {text}")
                rows.append([mode, corner, kind.replace("_", " "), ps(value), f"{float(bound) * 1000:g}",
                             items[name]["status"], start, end or ""])
                shown.add(name)

    lines = [f"worst slack by mode and corner (ps), check {entry.get('status')}"]
    lines += table(rows, ["mode", "corner", "check", "slack", "at least", "status", "from, or pin", "to"])
    lines += others(items, shown)
    lines += [f"  note: {note}" for note in entry.get("notes", [])]
    return lines


def clock_lines(report, level):
    entry, items = check_items(report, level, "clocks")
    clocks = LEVEL_CLOCKS[level]

    # mean arrival
    rows = []
    for clock in clocks:
        for mode in MODES:
            keys = [f"clock_arrival_{clock}_{mode}_{corner}_ns" for corner in CORNERS]
            rows.append([clock, mode] + [f"{figure(entry, level, 'clocks', key) * 1000:.2f}" for key in keys])
    lines = [f"clocks, check {entry.get('status')}", "  mean clock arrival (ps)"]
    lines += table(rows, ["clock", "mode"] + CORNERS, "    ")

    # port skew
    rows = []
    shown = set()
    for clock in clocks:
        for mode in MODES:
            for corner in CORNERS:
                name = f"port_skew/{mode}/{corner}/{clock}"
                if name not in items:
                    fail(f"{level}: no item {name} in check clocks")
                match = SKEW_TEXT.fullmatch(items[name]["text"])
                if not match:
                    fail(f"{level}: cannot read item {name}: {items[name]['text']}")
                skew, bound, register, arrival, mean, over, registers = match.groups()
                rows.append([clock, mode, corner, ps(skew), f"{float(bound) * 1000:g}", items[name]["status"],
                             register, ps(arrival), ps(mean), f"{over} of {registers}"])
                shown.add(name)
    strays = [name for name in items if name.startswith("port_skew/") and name not in shown]
    if strays:
        fail(f"{level}: port skew items of clocks other than {', '.join(clocks)}: {', '.join(strays)}")
    lines.append("  port skew, at the port register farthest from the mean arrival (ps)")
    lines += table(rows, ["clock", "mode", "corner", "skew", "at most", "status", "register", "arrival", "mean",
                          "over"], "    ")
    lines += others(items, shown)
    lines.append("  " + ", ".join(f"{label} {figure(entry, level, 'clocks', key) * scale:.2f} ps"
                                  for key, label, scale in SUMMARY))
    return lines


def level_lines(path):
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")
    level = report.get("top")
    if level not in LEVEL_CLOCKS:
        fail(f"{path}: top {level}, expected one of {', '.join(LEVEL_CLOCKS)}")
    for key in ("verdict", "release", "not_run", "checks"):
        if key not in report:
            fail(f"{level}: no {key} in {path}")

    not_run = ", ".join(report["not_run"]) or "none"
    lines = [f"{level}: sign-off verdict {report['verdict']}, "
             f"{'a release run' if report['release'] else 'not a release run'}, checks not run: {not_run}", ""]
    lines += slack_lines(report, level)
    lines.append("")
    lines += clock_lines(report, level)
    lines.append("")
    return level, lines


def main():
    parser = argparse.ArgumentParser(
        description="Worst slack and path of each check, mode and corner, and the clock figures, "
                    "as each level's sign-off report gives them.")
    parser.add_argument("reports", nargs="+", type=Path, help="report.json of each level's sign-off run")
    parser.add_argument("--output", type=Path, help="report to write; standard output without it")
    args = parser.parse_args()

    lines = []
    levels = []
    for path in args.reports:
        if not path.is_file():
            fail(f"no {path}")
        level, more = level_lines(path)
        if level in levels:
            fail(f"two reports of {level}")
        levels.append(level)
        lines += more
    missing = [level for level in LEVEL_CLOCKS if level not in levels]
    if missing:
        fail(f"no report of {', '.join(missing)}")

    text = "\n".join(lines).rstrip() + "\n"
    if args.output:
        args.output.write_text(text)
        print(f"signoff_paths: {len(text.splitlines())} lines in {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
