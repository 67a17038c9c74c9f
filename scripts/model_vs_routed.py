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
# limits of the clock pins themselves, which port timing does not state
UNCOMPARED_TYPES = ("min_pulse_width", "minimum_period")
PORT_GROUPS = (
    ("links", re.compile(r"link\d+_")),
    ("streams", re.compile(r"m\d+_axis_")),
    ("scan", re.compile(r"scan_(in|out)\[")),
    ("APB", re.compile(r"p(addr|sel|enable|write|wdata|strb|rdata|ready|slverr|resetn)\b")),
)
SHOWN_PORTS = 4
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


def read_model(path, load_ff):
    """Figures of the model by port, kind and clock at the conditions of the
    routed session: no slew at any input, clock ports included, and the SDC's
    load on every output."""
    library = parse(path.read_text()).find("library")[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    point = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
        "total_output_net_capacitance": load_ff,
    }
    figures = {}
    uncompared = set()
    faults = []
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind == "rising_edge":
                # early figures stand in the group with an sdf_cond
                kind = "clock_to_output_min" if "sdf_cond" in timing.attributes else "clock_to_output_max"
                tables = ("cell_rise", "cell_fall")
            elif kind in TIMING_TYPES:
                kind = TIMING_TYPES[kind]
                if kind.startswith("clock_tree"):
                    clock = name
                    tables = ("cell_rise", "cell_fall")
                else:
                    tables = ("rise_constraint", "fall_constraint")
            elif kind in UNCOMPARED_TYPES:
                uncompared.add(kind)
                continue
            else:
                faults.append(f"the model has a {kind} arc on {name}, of a kind that the comparison does not know")
                continue
            key = (name, kind, clock)
            if key in figures:
                faults.append(f"the model has two {kind} arcs on {clock} for {name}")
            values = []
            for table in tables:
                found = timing.find(table)
                values.append(table_value(found[0], templates, point) if found else None)
            figures[key] = values
    return library.args[0], cells[0].args[0], figures, sorted(uncompared), faults


def read_lines(path):
    """Conditions (mode, scan_en, clock periods and counts) and figures by
    port, kind and clock."""
    conditions = {}
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "condition":
            size = 2 if words[1] == "period" else 1
            conditions[" ".join(words[1:1 + size])] = " ".join(words[1 + size:])
        elif len(words) == 5:
            figures[tuple(words[:3])] = [float(word) for word in words[3:]]
        else:
            raise ValueError(f"{path}: unreadable line {line!r}")
    return conditions, figures


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.match(name):
            return group
    return re.sub(r"\[\d+\]$", "", name)


def named(ports):
    shown = ", ".join(sorted(ports)[:SHOWN_PORTS])
    return shown + (f" and {len(ports) - SHOWN_PORTS} more" if len(ports) > SHOWN_PORTS else "")


def same_conditions(model, routed):
    """scan_en and the clock periods, compared as numbers."""
    differ = []
    for key, value in routed.items():
        if key != "scan_en" and not key.startswith("period "):
            continue
        other = model.get(key)
        try:
            alike = other is not None and math.isclose(float(other), float(value), abs_tol=1e-6)
        except ValueError:
            alike = other == value
        if not alike:
            differ.append(f"{key} {other} in the model's session, {value} in the routed one")
    return differ


def compare(mode, corner, model_path, conditions_path, routed_path, load_ff):
    where = f"{mode} {corner}"
    library, cell, model, uncompared, faults = read_model(model_path, load_ff)
    faults = [f"{where}: {fault}" for fault in faults]
    conditions, _ = read_lines(conditions_path)
    routed_conditions, routed = read_lines(routed_path)
    if not routed:
        faults.append(f"{where}: {routed_path} holds no figure")

    # the model's conditions against the mode and the routed session's
    if library != f"{cell}_{mode}_{corner}":
        faults.append(f"{where}: {model_path.name} holds library {library}, expected {cell}_{mode}_{corner}")
    if conditions.get("mode") != mode or routed_conditions.get("mode") != mode:
        faults.append(f"{where}: the model was written in {conditions.get('mode')} and the routed top timed in "
                      f"{routed_conditions.get('mode')}")
    faults.extend(f"{where}: {difference}" for difference in same_conditions(conditions, routed_conditions))
    for key, label in (("registers", "registers"), ("gated_registers", "registers behind the clock gates")):
        counts = conditions.get(key, "").split()
        if len(counts) != 2 or counts[0] != counts[1]:
            clocked = counts[-1] if counts else "?"
            total = counts[0] if counts else "?"
            faults.append(f"{where}: {clocked} of {total} {label} clocked in the model's session, where every one must be")
    periods = ", ".join(f"{key.split()[1]} {float(value):g} ps" for key, value in sorted(conditions.items())
                        if key.startswith("period "))
    registers = conditions.get("registers", "? ?").split()
    gated = conditions.get("gated_registers", "? ?").split()
    condition_line = (f"{mode:5} {corner:3} {model_path.name} (library {library}): scan_en {conditions.get('scan_en')}, "
                      f"{periods}; {registers[-1]} of {registers[0]} registers clocked, {gated[-1]} of {gated[0]} "
                      f"behind the {conditions.get('clock_gates')} clock gates")

    # arcs of the one that the other lacks
    timed = {key for key, values in routed.items() if all(math.isfinite(value) for value in values)}
    covered = {key[0] for key in routed}
    missing = {}
    extra = {}
    for key in sorted(timed - set(model)):
        missing.setdefault((key[1], key[2], port_group(key[0])), set()).add(key[0])
    for key in sorted(set(model) - timed):
        if key[0] in covered:
            extra.setdefault((key[1], key[2], port_group(key[0])), set()).add(key[0])
    for (kind, clock, group), ports in missing.items():
        faults.append(f"{where}: the model has no {kind} arc on {clock} for {group}: {named(ports)}, "
                      "which the routed top times")
    for (kind, clock, group), ports in extra.items():
        faults.append(f"{where}: the model has a {kind} arc on {clock} for {group}: {named(ports)}, "
                      "which the routed top does not time")
    outside = {}
    for key in model:
        if key[0] not in covered:
            group = port_group(key[0])
            outside[group] = outside.get(group, 0) + 1
    if outside and routed_conditions.get("scope") == "every port":
        faults.append(f"{where}: the model has arcs on ports that the routed session does not list ("
                      + ", ".join(f"{group} {count}" for group, count in sorted(outside.items())) + ")")

    # figures by kind, clock and group of ports
    groups = {}
    for key in timed & set(model):
        groups.setdefault((key[1], key[2], port_group(key[0])), []).append(key)
    untimed = {}
    for key in set(routed) - timed:
        untimed.setdefault((key[1], port_group(key[0])), []).append(key)
    rows = []
    for kind in TOLERANCE_PS:
        kind_groups = sorted((group, clock) for (each, clock, group) in groups if each == kind)
        for group, clock in kind_groups:
            keys = groups[(kind, clock, group)]
            worst = None
            for key in keys:
                for edge, model_value, routed_value in zip(("rise", "fall"), model[key], routed[key]):
                    if model_value is None:
                        faults.append(f"{where}: the model has no {edge} {kind} table on {clock} for {key[0]}")
                        continue
                    error = model_value - routed_value
                    if worst is None or abs(error) > abs(worst[0]):
                        worst = (error, key[0], edge, model_value, routed_value)
            if worst is None:
                continue
            bound = min if kind.endswith("_min") else max
            model_bound = bound(bound(value for value in model[key] if value is not None) for key in keys)
            routed_bound = bound(bound(routed[key]) for key in keys)
            without = len(untimed.pop((kind, group), []))
            rows.append((mode, corner, kind, clock, group, len(keys), without, model_bound, routed_bound, *worst))
            if abs(worst[0]) > TOLERANCE_PS[kind]:
                faults.append(f"{where} {kind} {clock} {worst[1]} {worst[2]}: model {worst[3]:.1f} ps, "
                              f"routed {worst[4]:.1f} ps, off by {worst[0]:+.1f} ps")
    for (kind, group), keys in sorted(untimed.items()):
        rows.append((mode, corner, kind, "-", group, 0, len(keys), None, None, None, named({key[0] for key in keys}),
                     "", None, None))
    untimed_ports = {key[0] for key in set(routed) - timed}
    counts = (mode, corner, sum(len(keys) for keys in groups.values()), len(untimed_ports), outside, uncompared)
    return condition_line, rows, counts, faults


def main():
    parser = argparse.ArgumentParser(
        description="The top's timing models against the routed top's own port timing, mode by mode and corner by corner.")
    parser.add_argument("--compare", action="append", nargs=5, required=True,
                        metavar=("MODE", "CORNER", "MODEL", "CONDITIONS", "ROUTED"),
                        help="a model, the conditions of its session and the routed top's figures in that mode and corner")
    parser.add_argument("--load-ff", type=float, required=True, help="the SDC's load on every output")
    args = parser.parse_args()

    faults = []
    condition_lines = []
    rows = []
    counts = []
    for mode, corner, *names in args.compare:
        paths = [Path(name) for name in names]
        absent = [str(path) for path in paths if not path.is_file()]
        if absent:
            faults.append(f"{mode} {corner}: no {', '.join(absent)}")
            continue
        try:
            condition_line, compared, count, found = compare(mode, corner, *paths, args.load_ff)
        except (ValueError, IndexError, KeyError) as error:
            faults.append(f"{mode} {corner}: {type(error).__name__} {error}")
            continue
        condition_lines.append(condition_line)
        rows.extend(compared)
        counts.append(count)
        faults.extend(found)

    print("models and the conditions of their sessions, which the routed sessions share")
    for line in condition_lines:
        print(f"  {line}")
    print()
    print(f"{'mode':5} {'corner':6} {'figure':20} {'clock':5} {'ports':8} {'pins':>5} {'model':>8} {'routed':>8} "
          f"{'error':>7} {'limit':>6}  worst pin")
    for mode, corner, kind, clock, group, count, untimed, model_bound, routed_bound, error, pin, edge, _, _ in rows:
        note = f"{untimed} untimed" if untimed else ""
        if error is None:
            print(f"{mode:5} {corner:6} {kind:20} {clock:5} {group:8} {count:5d} {'':8} {'':8} {'':7} {'':6}  "
                  f"{note}: {pin}")
            continue
        note = f", {note}" if note else ""
        print(f"{mode:5} {corner:6} {kind:20} {clock:5} {group:8} {count:5d} {model_bound:8.1f} {routed_bound:8.1f} "
              f"{error:+7.1f} {TOLERANCE_PS[kind]:6.1f}  {pin} {edge}{note}")
    print("model, routed: the earliest (_min) or latest figure over the pins; error: the largest model minus routed; in ps;")
    print("untimed: ports that no path of the routed top reaches, which must have no arc")
    print()
    for mode, corner, compared, untimed, outside, uncompared in counts:
        line = f"{mode} {corner}: {compared} arcs compared, {untimed} untimed ports without an arc"
        if outside:
            line += (f"; {sum(outside.values())} arcs on ports that the {mode} comparison leaves out ("
                     + ", ".join(f"{group} {count}" for group, count in sorted(outside.items())) + ")")
        if uncompared:
            line += f"; {' and '.join(uncompared)} of the clocks not compared"
        print(line)
    if faults:
        for fault in faults:
            print(f"fault {fault}")
        print(f"FAIL model_vs_routed: {len(faults)} faults")
        sys.exit(1)
    figures = sum(1 for row in rows if row[9] is not None)
    print(f"PASS model_vs_routed: {figures} figures within their limits in "
          + ", ".join(f"{mode} {corner}" for mode, corner, *_ in counts))


if __name__ == "__main__":
    main()
