#!/usr/bin/env python3
import argparse
import math
import re
import sys
from bisect import bisect_right
from pathlib import Path

# Checks and insertion come from the same paths in both, so they must agree
# closely. A model's clock to output is the driver's table over its load, which
# leaves out the resistance of the wire to the pin, so it is allowed more.
TOLERANCE_PS = {
    "setup": 2.0,
    "hold": 2.0,
    "clock_to_output_max": 10.0,
    "clock_to_output_min": 10.0,
    "clock_tree_min": 2.0,
    "clock_tree_max": 2.0,
}
TIMING_TYPES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "min_clock_tree_path": "clock_tree_min",
    "max_clock_tree_path": "clock_tree_max",
}
TOKEN = re.compile(r'\s*(?:("[^"]*")|([{}();:,])|([^\s{}();:,"]+))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        yield quoted[1:-1] if quoted is not None else mark or word


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if stream[index + 1] == ":":
            stack[-1].attributes[word] = stream[index + 2]
            index += 4 if stream[index + 3] == ";" else 3
            continue
        if stream[index + 1] != "(":
            raise ValueError(f"unexpected Liberty token after {word}: {stream[index + 1]}")
        close = stream.index(")", index)
        args = [value for value in stream[index + 2:close] if value != ","]
        if close + 1 < len(stream) and stream[close + 1] == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1].attributes.setdefault(word, args)
            index = close + 2 if close + 1 < len(stream) and stream[close + 1] == ";" else close + 1
    return root


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect_right(axis, point), 1), len(axis) - 1)
    x0, x1 = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - x0) / (x1 - x0)


def table_value(table, templates, point):
    """A table's value at a point given by its template's variables."""
    rows = numbers(table.attributes["values"])
    name = table.args[0]
    if name == "scalar":
        return rows[0][0]
    template = templates[name]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        own = table.attributes.get(f"index_{number}") or template.attributes[f"index_{number}"]
        axes.append((variable, [float(value) for value in own[0].split(",")]))
    if len(axes) == 1:
        variable, axis = axes[0]
        return interpolate(axis, rows[0] if len(rows) == 1 else [row[0] for row in rows], point[variable])
    (first, first_axis), (second, second_axis) = axes
    column = [interpolate(second_axis, row, point[second]) for row in rows]
    return interpolate(first_axis, column, point[first])


def model_figures(path, load_ff):
    """Figures of the model at the conditions of the routed session: no slew
    at any input, clock ports included, and the SDC's load on every output."""
    library = parse(path.read_text()).find("library")[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [group for group in library.find("cell")]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    point = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
        "total_output_net_capacitance": load_ff,
    }
    figures = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind == "rising_edge":
                # early figures stand in the group with an sdf_cond
                kind = "clock_to_output_min" if "sdf_cond" in timing.attributes else "clock_to_output_max"
                tables = ("cell_rise", "cell_fall")
            elif kind in TIMING_TYPES:
                kind = TIMING_TYPES[kind]
                tables = ("cell_rise", "cell_fall") if kind.startswith("clock_tree") else ("rise_constraint", "fall_constraint")
            else:
                continue
            if kind in ("setup", "hold") and timing.attributes.get("related_pin") != "clk":
                continue
            values = []
            for table in tables:
                found = timing.find(table)
                values.append(table_value(found[0], templates, point) if found else None)
            figures[(name, kind)] = values
    return figures


def routed_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unreadable line {line!r}")
        figures[(words[0], words[1])] = [float(word) for word in words[2:]]
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="The top's timing models against the routed top's own port timing, corner by corner.")
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "MODEL", "ROUTED"), required=True)
    parser.add_argument("--load-ff", type=float, required=True, help="the SDC's load on every output")
    args = parser.parse_args()

    faults = []
    rows = []
    for corner, model_path, routed_path in args.corner:
        model_path, routed_path = Path(model_path), Path(routed_path)
        for path in (model_path, routed_path):
            if not path.is_file():
                faults.append(f"{corner}: no {path}")
        if faults:
            continue
        model = model_figures(model_path, args.load_ff)
        routed = routed_figures(routed_path)
        if not routed:
            faults.append(f"{corner}: {routed_path} is empty")
        groups = []
        for kind in TOLERANCE_PS:
            keys = [key for key in routed if key[1] == kind]
            if not keys:
                faults.append(f"{corner}: the routed session gave no {kind} figure")
            elif kind.startswith("clock_tree"):
                groups.extend((kind, [key]) for key in keys)
            else:
                groups.append((kind, keys))
        for kind, keys in groups:
            worst = None
            untimed = 0
            for key in keys:
                if not all(math.isfinite(value) for value in routed[key]):
                    # a constant output: no path in the layout, no arc in the model
                    untimed += 1
                    if key in model:
                        faults.append(f"{corner}: the model times {key[0]} {kind}, which no path of the layout reaches")
                    continue
                if key not in model:
                    faults.append(f"{corner}: the model has no {kind} arc for {key[0]}")
                    continue
                for edge, model_value, routed_value in zip(("rise", "fall"), model[key], routed[key]):
                    if model_value is None:
                        faults.append(f"{corner}: the model has no {edge} {kind} table for {key[0]}")
                        continue
                    error = model_value - routed_value
                    if worst is None or abs(error) > abs(worst[0]):
                        worst = (error, key[0], edge, model_value, routed_value)
            if worst is None:
                continue
            timed = [key for key in keys if key in model and all(math.isfinite(value) for value in routed[key])]
            bound = min if kind.endswith("_min") else max
            model_bound = bound(bound(value for value in model[key] if value is not None) for key in timed)
            routed_bound = bound(bound(routed[key]) for key in timed)
            name = f"{kind} {keys[0][0]}" if kind.startswith("clock_tree") else kind
            rows.append((corner, name, len(timed), untimed, model_bound, routed_bound, *worst))
            if abs(worst[0]) > TOLERANCE_PS[kind]:
                faults.append(f"{corner} {kind} {worst[1]} {worst[2]}: model {worst[3]:.1f} ps, "
                              f"routed {worst[4]:.1f} ps, off by {worst[0]:+.1f} ps")

    print(f"{'corner':6} {'figure':20} {'pins':>5} {'model':>8} {'routed':>8} {'error':>7} {'limit':>6}  worst pin")
    for corner, name, count, untimed, model_bound, routed_bound, error, pin, edge, _, _ in rows:
        note = f", {untimed} constant" if untimed else ""
        print(f"{corner:6} {name:20} {count:5d} {model_bound:8.1f} {routed_bound:8.1f} {error:+7.1f} "
              f"{TOLERANCE_PS[name.split()[0]]:6.1f}  {pin} {edge}{note}")
    print("model, routed: the earliest (_min) or latest figure over the pins; error: the largest model minus routed; in ps")
    if faults:
        shown = "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else "")
        print(f"FAIL model_vs_routed: {shown}")
        sys.exit(1)
    print(f"PASS model_vs_routed: {len(rows)} figures within their limits at {', '.join(c[0] for c in args.corner)}")


if __name__ == "__main__":
    main()
