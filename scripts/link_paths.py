"""Link-path record: each flat path that scripts/link_paths.tcl wrote, split
into the cluster input delay, the top's wire and buffers, the top's hold
pads, the slice's port buffer, the slice's hold pads, the slice's wire, the
register's setup or hold time and the capture clock (the copy's branch, the
slice's tree, their derate and the register's arrival against the copy's
reference register, which the slice's budgets count from)."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
PORT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(in\)\s*$")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
FIRST = re.compile(r"^\s*(-?[\d.]+)\s")
REFERENCE = re.compile(r"^@@@ (\S+) (reference|clock) (\S+) early (-?[\d.]+) late (-?[\d.]+)$")
DERATE = {"early": 0.95, "late": 1.05}


def parse(path_file):
    paths = []
    frames = {}
    current = None
    with open(path_file) as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = REFERENCE.match(line)
            if match:
                copy, kind, _, early, late = match.groups()
                frames.setdefault(copy, {})[kind] = (float(early), float(late))
                continue
            if line.startswith("### "):
                copy, port, check = line[4:].split()
                current = {"copy": copy, "port": port, "check": check, "lines": []}
                paths.append(current)
                continue
            if current is not None:
                current["lines"].append(line)
    return paths, frames


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def split_path(path, frames):
    copy = path["copy"]
    prefix = copy + "/"
    lines = path["lines"]
    endpoint = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Endpoint:")), None)
    if endpoint is None:
        raise ValueError(f"{copy} {path['port']}: no endpoint in the report")
    register_pin = endpoint + "/CLK"
    start = next((i for i, l in enumerate(lines) if l.strip().endswith("input external delay")), None)
    arrival = next((i for i, l in enumerate(lines) if l.strip().endswith("data arrival time")), None)
    if start is None or arrival is None:
        raise ValueError(f"{copy} {path['port']}: no input delay or data arrival in the report")
    parts = dict.fromkeys(["input_delay", "top_wire_buffers", "top_pads", "slice_port_buffer",
                           "slice_pads", "slice_wire_logic"], 0.0)
    delay, launch_time, _ = VALUE.match(lines[start]).groups()
    parts["input_delay"] = float(delay)
    launch = float(launch_time) - float(delay)
    pads = {"top": [], "slice": []}
    for line in lines[start + 1:arrival]:
        match = CELL.match(line) or PORT.match(line)
        if not match:
            continue
        delay = float(match.group(1))
        pin = match.group(3)
        inside = pin.startswith(prefix)
        is_input_pin = line.rstrip().endswith(")") and pin.split("/")[-1] not in ("Y", "QN", "Q", "CON", "SN")
        name = cell_of(pin)[len(prefix):] if inside else cell_of(pin)
        if PORT.match(line) or is_input_pin:
            parts["slice_wire_logic" if inside else "top_wire_buffers"] += delay
        elif inside and re.match(r"hold\d+$", name):
            parts["slice_pads"] += delay
            pads["slice"].append(match.group(4))
        elif inside and re.match(r"input\d+$", name):
            parts["slice_port_buffer"] += delay
        elif inside:
            parts["slice_wire_logic"] += delay
        elif re.match(r"hold\d+$", name):
            parts["top_pads"] += delay
            pads["top"].append(match.group(4))
        else:
            parts["top_wire_buffers"] += delay
    data_arrival = float(FIRST.match(lines[arrival]).group(1))

    # the capture clock after the data arrival, up to the register's clock pin
    capture = {"branch": 0.0, "tree": 0.0}
    register_arrival = None
    edge_time = None
    check_time = 0.0
    uncertainty = 0.0
    pessimism = 0.0
    for line in lines[arrival + 1:]:
        text = line.strip()
        if text.endswith("clock clk (rise edge)"):
            edge_time = float(VALUE.match(line).group(2))
            continue
        match = CELL.match(line) or PORT.match(line)
        if match and edge_time is not None and register_arrival is None:
            pin = match.group(3)
            capture["tree" if pin.startswith(prefix) else "branch"] += float(match.group(1))
            if pin == register_pin:
                register_arrival = float(match.group(2)) - edge_time
            continue
        if text.endswith("clock uncertainty"):
            uncertainty = float(VALUE.match(line).group(1))
        elif text.endswith("clock reconvergence pessimism"):
            pessimism = float(VALUE.match(line).group(1))
        elif text.endswith("library hold time") or text.endswith("library setup time"):
            check_time = float(VALUE.match(line).group(1))
        elif text.endswith("slack (MET)") or text.endswith("slack (VIOLATED)"):
            slack = float(FIRST.match(line).group(1))
            break
    else:
        raise ValueError(f"{copy} {path['port']}: no slack in the report")
    if register_arrival is None:
        raise ValueError(f"{copy} {path['port']}: no register clock pin on the capture path")

    side = "late" if path["check"] == "hold" else "early"
    reference_side = "early" if path["check"] == "hold" else "late"
    frame = frames.get(copy)
    if not frame or "reference" not in frame:
        raise ValueError(f"no reference register of {copy} in the report")
    reference = frame["reference"][0 if reference_side == "early" else 1]
    nominal_register = register_arrival / DERATE[side]
    nominal_reference = reference / DERATE[reference_side]
    return {
        **parts,
        "launch": launch,
        "data_arrival": data_arrival,
        "branch": capture["branch"],
        "tree": capture["tree"],
        "derate": register_arrival - nominal_register,
        "register_arrival": register_arrival,
        "against_reference": register_arrival - reference,
        "nominal_against_reference": nominal_register - nominal_reference,
        "check_time": check_time,
        "uncertainty": uncertainty,
        "pessimism": pessimism,
        "slack": slack,
        "top_pad_cells": " ".join(pads["top"]) or "-",
        "slice_pad_cells": " ".join(pads["slice"]) or "-",
    }


COLUMNS = ["input_delay", "top_wire_buffers", "top_pads", "slice_port_buffer", "slice_pads", "slice_wire_logic",
           "launch", "branch", "tree", "derate", "register_arrival", "against_reference",
           "nominal_against_reference", "check_time", "uncertainty", "pessimism", "slack"]


def pick(census, corner, out):
    """The latest link pin of each copy at SS for setup and the earliest at
    the corner for hold, in func, from the budget census's per-pin rows."""
    import csv
    chosen = {}
    with open(census) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["group"] != "link_inputs" or row["mode"] != "func" or row["top_ps"] in ("untimed", "missing"):
                continue
            check = row["check"]
            if row["corner"] != corner or (check == "setup" and corner != "SS"):
                continue
            key = (row["slice"], check)
            figure = float(row["top_ps"])
            better = figure > chosen[key][1] if check == "setup" and key in chosen else \
                figure < chosen[key][1] if key in chosen else True
            if better:
                chosen[key] = (row["port"], figure)
    if not chosen:
        sys.exit(f"link_paths: no link pin at {corner} in {census}")
    with open(out, "w") as stream:
        for (copy, check), (port, _) in sorted(chosen.items(), key=lambda item: (item[0][1], item[0][0])):
            stream.write(f"{copy} {port} {check}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*", help="link path reports of scripts/link_paths.tcl, one a corner")
    parser.add_argument("--corners", nargs="+", required=True, help="the corner of each report")
    parser.add_argument("--pick", metavar="CENSUS", help="write the pins to report, one corner, to --out")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.pick:
        pick(args.pick, args.corners[0], args.out)
        return
    if len(args.corners) != len(args.reports):
        sys.exit("link_paths: one corner for each report")
    print("corner\tcheck\tcopy\tpin\t" + "\t".join(c + "_ps" for c in COLUMNS) + "\ttop_pads\tslice_pads")
    failed = 0
    for report, corner in zip(args.reports, args.corners):
        paths, frames = parse(report)
        if not paths:
            sys.exit(f"link_paths: no path in {report}")
        for path in paths:
            try:
                split = split_path(path, frames)
            except ValueError as error:
                print(f"link_paths: {error}", file=sys.stderr)
                failed += 1
                continue
            values = "\t".join(f"{split[c]:.2f}" for c in COLUMNS)
            print(f"{corner}\t{path['check']}\t{path['copy']}\t{path['port']}\t{values}\t"
                  f"{split['top_pad_cells']}\t{split['slice_pad_cells']}")
    if failed:
        sys.exit(f"link_paths: {failed} paths not split")


if __name__ == "__main__":
    main()
