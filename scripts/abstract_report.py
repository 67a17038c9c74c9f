#!/usr/bin/env python3
import argparse
import csv
import math
import re
import subprocess
import sys
from bisect import bisect_left
from collections import Counter, defaultdict
from itertools import accumulate
from pathlib import Path

DESIGN = "gba_cluster"
SLICE = "gba_slice"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
EDGES = ["north", "south", "east", "west"]
GROUPS = [f"link{index}" for index in range(8)] + ["m0_axis", "m1_axis", "APB", "clocks", "resets", "scan"]
MEMBERS = {
    "APB": {"paddr": 12, "psel": 1, "penable": 1, "pwrite": 1, "pwdata": 32, "pstrb": 4, "prdata": 32, "pready": 1,
            "pslverr": 1},
    "clocks": {"clk": 1, "pclk": 1},
    "resets": {"rst_n": 1, "presetn": 1},
    "scan": {"scan_en": 1, "scan_in": 20, "scan_out": 20},
}
CLOCKS = ["clk", "pclk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# obstructions farther than this from the edge cannot be near a pin
EDGE_REACH_UM = 2.0


def fail(message):
    sys.exit(f"FAIL abstract_report: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


class Abstract:
    def __init__(self):
        self.units = None
        self.size = None
        self.pins = {}
        self.obstructions = defaultdict(list)

    def um(self, value):
        return value / self.units


def database_units(values, units, place):
    if units is None:
        fail(f"{place}: coordinates before the database units")
    try:
        return tuple(round(float(value) * units) for value in values)
    except ValueError:
        fail(f"{place}: cannot read {' '.join(values)}")


# Reads the statements that the abstract writer emits and nothing else, so that
# any other statement stops the report instead of being passed over.
def read_lef(path, design):
    abstract = Abstract()
    context = []
    macro = None
    pin = None
    pin_name = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = context[-1] if context else None
        text = " ".join(words)
        place = f"{path}:{number}"

        if where is None:
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or text == "END LIBRARY":
                continue
            if text == "UNITS":
                context.append("UNITS")
                continue
            if words[0] == "MACRO" and len(words) == 2:
                if macro is not None:
                    fail(f"{place}: a second macro {words[1]}")
                macro = words[1]
                context.append("MACRO")
                continue
        elif where == "UNITS":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", text)
            if match:
                abstract.units = int(match.group(1))
                continue
            if text == "END UNITS":
                context.pop()
                continue
        elif where == "MACRO":
            if words[0] in ("FOREIGN", "CLASS"):
                continue
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", text)
            if match:
                abstract.size = database_units(match.groups(), abstract.units, place)
                continue
            if words[0] == "PIN" and len(words) == 2:
                if words[1] in abstract.pins:
                    fail(f"{place}: pin {words[1]} given twice")
                pin = {"direction": None, "use": None, "shapes": []}
                pin_name = words[1]
                abstract.pins[pin_name] = pin
                context.append("PIN")
                continue
            if text == "OBS":
                layer = None
                context.append("OBS")
                continue
            if text == f"END {macro}":
                context.pop()
                continue
        elif where == "PIN":
            match = re.fullmatch(r"(DIRECTION|USE) (\S+) ;", text)
            if match:
                pin[match.group(1).lower()] = match.group(2)
                continue
            if text == "PORT":
                layer = None
                context.append("PORT")
                continue
            if text == f"END {pin_name}":
                context.pop()
                continue
        elif where in ("PORT", "OBS"):
            match = re.fullmatch(r"LAYER (\S+) ;", text)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", text)
            if match and layer is not None:
                rect = database_units(match.groups(), abstract.units, place)
                if where == "PORT":
                    pin["shapes"].append((layer, rect))
                else:
                    abstract.obstructions[layer].append(rect)
                continue
            if text == "END":
                context.pop()
                continue
        fail(f"{place}: cannot read '{line.strip()}'")

    if context:
        fail(f"{path} ends inside {context[-1]}")
    if macro != design:
        fail(f"{path} holds macro {macro}, expected {design}")
    if abstract.size is None:
        fail(f"{path} gives no SIZE for {design}")
    return abstract


def read_bumps(path):
    rows = [line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    columns = ["bump", "net", "x_um", "y_um", "pad_um"]
    if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
        fail(f"{path}: expected the columns {', '.join(columns)}, found {reader.fieldnames}")
    bumps = []
    for number, row in enumerate(reader, 2):
        try:
            x, y, pad = (float(row[column]) for column in ("x_um", "y_um", "pad_um"))
        except (TypeError, ValueError):
            fail(f"{path}: cannot read bump row {number}: {rows[number - 1]}")
        if row["net"] not in SUPPLIES:
            fail(f"{path}: bump {row['bump']} on net {row['net']}, expected VDD or VSS")
        bumps.append({"name": row["bump"], "net": row["net"], "x": x, "y": y, "pad": pad})
    if not bumps:
        fail(f"{path} lists no bump")
    return bumps


def obstruction_shares(lef):
    script = Path(__file__).with_name("lef_obstruction.py")
    result = subprocess.run([sys.executable, str(script), str(lef)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"lef_obstruction.py on {lef}: {(result.stdout + result.stderr).strip()}")
    shares = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(M\d) ([\d.]+)% of (\d+) um2, (\d+) rectangles", line.strip())
        if not match:
            fail(f"lef_obstruction.py printed a line that cannot be read: {line}")
        shares[match.group(1)] = (float(match.group(2)), int(match.group(4)))
    missing = [layer for layer in LAYERS if layer not in shares]
    if missing:
        fail(f"lef_obstruction.py gave no share for {', '.join(missing)}")
    return shares


def port_group(base):
    match = re.fullmatch(r"(link\d|m\d_axis)_\w+", base)
    if match:
        return match.group(1)
    for group, members in MEMBERS.items():
        if base in members:
            return group
    return None


def edge_of(rect, width, height):
    edges = [edge for edge, touches in (("west", rect[0] == 0), ("east", rect[2] == width),
                                        ("south", rect[1] == 0), ("north", rect[3] == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def uniform_step(values):
    steps = {b - a for a, b in zip(values, values[1:])}
    return steps.pop() if len(steps) == 1 else None


def signal_pins(abstract, lines):
    width, height = abstract.size
    um = abstract.um
    pins = []
    for name, pin in abstract.pins.items():
        if pin["use"] in SUPPLIES.values():
            continue
        if pin["use"] != "SIGNAL":
            fail(f"pin {name} has USE {pin['use']}")
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
        layer, rect = pin["shapes"][0]
        edge = edge_of(rect, width, height)
        if edge is None:
            fail(f"pin {name} on {layer} does not lie on exactly one edge")
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
        if not match:
            fail(f"cannot read the pin name {name}")
        base, bit = match.group(1), match.group(2)
        group = port_group(base)
        if group is None:
            fail(f"pin {name} belongs to no port group")
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            fail(f"pin {name} has DIRECTION {pin['direction']}")
        pins.append({"name": name, "base": base, "bit": None if bit is None else int(bit), "group": group,
                     "edge": edge, "layer": layer, "rect": rect, "direction": pin["direction"]})

    # every group present, with whole buses
    buses = defaultdict(set)
    for pin in pins:
        buses[pin["base"]].add(pin["bit"])
    for base, bits in buses.items():
        if None in bits and len(bits) > 1:
            fail(f"{base} is both a bus and a single pin")
        if None not in bits and bits != set(range(len(bits))):
            missing = sorted(set(range(max(bits) + 1)) - bits)
            fail(f"bus {base} lacks bit {missing[0]}" if missing else f"bus {base} does not start at bit 0")
    members = defaultdict(dict)
    for base, bits in buses.items():
        members[port_group(base)][re.sub(r"^(link\d|m\d_axis)_", "", base)] = len(bits)
    for group in GROUPS:
        if group not in members:
            fail(f"no pin of port group {group}")
    for group, expected in MEMBERS.items():
        for base, bits in expected.items():
            if members[group].get(base) != bits:
                fail(f"port group {group} has {members[group].get(base, 0)} pins {base}, expected {bits}")
        extra = sorted(set(members[group]) - set(expected))
        if extra:
            fail(f"port group {group} holds {', '.join(extra)} too")
    for first, others in (("link0", [f"link{index}" for index in range(1, 8)]), ("m0_axis", ["m1_axis"])):
        for other in others:
            if members[other] != members[first]:
                differ = sorted(set(members[first].items()) ^ set(members[other].items()))
                fail(f"{other} differs from {first} in {', '.join(f'{name}[{bits}]' for name, bits in differ)}")

    # by edge and group
    lines.append("signal pins by edge")
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            continue
        along = (0, 2) if edge in ("north", "south") else (1, 3)
        axis = "x" if edge in ("north", "south") else "y"
        groups = [group for group in GROUPS if any(pin["group"] == group for pin in on_edge)]
        for group in groups + ["all"]:
            chosen = [pin for pin in on_edge if group in ("all", pin["group"])]
            inputs = sum(pin["direction"] == "INPUT" for pin in chosen)
            low = min(pin["rect"][along[0]] for pin in chosen)
            high = max(pin["rect"][along[1]] for pin in chosen)
            rows.append([edge, group, len(chosen), inputs, len(chosen) - inputs,
                         ", ".join(sorted({pin["layer"] for pin in chosen})),
                         f"{axis} = {um(low):.3f} to {um(high):.3f}"])
    lines += table(rows, ["edge", "ports", "pins", "in", "out", "layers", "span of the shapes (um)"])
    lines.append(f"  {len(pins)} signal pins, each one shape on the edge")
    lines.append("")

    # shape sizes
    sizes = defaultdict(Counter)
    for pin in pins:
        rect = pin["rect"]
        sizes[pin["layer"]][(rect[2] - rect[0], rect[3] - rect[1])] += 1
    lines.append("pin shapes by layer (width x height)")
    rows = []
    usual = {}
    for layer in sorted(sizes):
        (shape, count), = sizes[layer].most_common(1)
        usual[layer] = shape
        rows.append([layer, f"{um(shape[0]):.3f} x {um(shape[1]):.3f} um", f"{um(shape[0]) * um(shape[1]):.6f} um2",
                     f"{count} of {sum(sizes[layer].values())} pins"])
    lines += table(rows, ["layer", "size", "area", "pins"])
    for pin in pins:
        rect = pin["rect"]
        shape = (rect[2] - rect[0], rect[3] - rect[1])
        if shape != usual[pin["layer"]]:
            lines.append(f"  {pin['name']} differs: {pin['layer']} {um(shape[0]):.3f} x {um(shape[1]):.3f} um")
    lines.append("")

    # clock entries
    lines.append("clock pins (centre of the shape)")
    rows = []
    for name in CLOCKS:
        pin, = [pin for pin in pins if pin["name"] == name]
        rect = pin["rect"]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        along = f"y = {um(centre[1]):.3f} um" if pin["edge"] in ("east", "west") else f"x = {um(centre[0]):.3f} um"
        rows.append([name, pin["direction"].lower(), pin["edge"], pin["layer"], along,
                     f"{um(rect[2] - rect[0]):.3f} x {um(rect[3] - rect[1]):.3f} um"])
    lines += table(rows, ["clock", "direction", "edge", "layer", "centre", "shape"])
    lines.append("")
    return pins


def obstructions(abstract, slice_abstract, shares, pins, lines):
    width, height = abstract.size
    um = abstract.um
    lines.append("obstructions (share of the outline, as scripts/lef_obstruction.py reads it)")
    rows = [[layer, f"{shares[layer][0]:.1f}%", f"{100 - shares[layer][0]:.1f}%", shares[layer][1]] for layer in LAYERS]
    lines += table(rows, ["layer", "obstructed", "open", "rectangles"])
    others = sorted(set(abstract.obstructions) - set(LAYERS))
    lines.append(f"  obstructions on other layers: {', '.join(others) if others else 'none'}")
    on_top = sorted({pin["layer"] for pin in pins} - set(LAYERS[:7]))
    lines.append(f"  signal pins above M7: {', '.join(on_top) if on_top else 'none'}")

    # slices under M8
    slice_width, slice_height = slice_abstract.size
    slices = [rect for rect in abstract.obstructions["M8"]
              if rect[2] - rect[0] == slice_width and rect[3] - rect[1] == slice_height]
    if not slices:
        fail(f"no M8 obstruction has the outline of {SLICE}")
    columns = ", ".join(f"{um(x):.3f}" for x in sorted({rect[0] for rect in slices}))
    rows = ", ".join(f"{um(y):.3f}" for y in sorted({rect[1] for rect in slices}))
    lines.append(f"  M8: {len(slices)} of {len(abstract.obstructions['M8'])} rectangles are {SLICE}'s outline "
                 f"({um(slice_width):.3f} x {um(slice_height):.3f} um), at x = {columns} and y = {rows} um")

    # M1: the top's own metal against the outline and the slices
    own = [rect for rect in abstract.obstructions["M1"] if rect not in slices]
    if not own:
        fail("no M1 obstruction outside the slices")
    insets = {"west": min(rect[0] for rect in own), "east": width - max(rect[2] for rect in own),
              "south": min(rect[1] for rect in own), "north": height - max(rect[3] for rect in own)}
    lines.append("  M1 obstruction outside the slices, inside the outline by "
                 + ", ".join(f"{um(value):.3f} um ({edge})" for edge, value in insets.items()))
    clearances = {}
    for box in slices:
        for rect in own:
            across_x = rect[1] < box[3] and box[1] < rect[3]
            across_y = rect[0] < box[2] and box[0] < rect[2]
            for side, apart, value in (("west", across_x and rect[2] <= box[0], box[0] - rect[2]),
                                       ("east", across_x and rect[0] >= box[2], rect[0] - box[2]),
                                       ("south", across_y and rect[3] <= box[1], box[1] - rect[3]),
                                       ("north", across_y and rect[1] >= box[3], rect[1] - box[3])):
                if apart:
                    clearances[side] = min(clearances.get(side, value), value)
    lines.append("  M1 gap between a slice and the obstruction around it, smallest on each side of a slice: "
                 + ", ".join(f"{um(clearances[side]):.3f} um ({side})" for side in EDGES if side in clearances))

    # pin clearance along the edge, within the depth of the pin
    reach = round(EDGE_REACH_UM * abstract.units)
    near = defaultdict(list)
    for layer, rects in abstract.obstructions.items():
        for rect in rects:
            if rect[0] < reach or rect[1] < reach or rect[2] > width - reach or rect[3] > height - reach:
                near[layer].append(rect)
    bands = defaultdict(list)
    for pin in pins:
        rect = pin["rect"]
        across = (rect[1], rect[3]) if pin["edge"] in ("north", "south") else (rect[0], rect[2])
        bands[pin["layer"], pin["edge"], across].append(pin)
    closest = {}
    for (layer, edge, across), members in bands.items():
        along = (0, 2) if edge in ("north", "south") else (1, 3)
        deep = (1, 3) if edge in ("north", "south") else (0, 2)
        spans = sorted((rect[along[0]], rect[along[1]]) for rect in near[layer]
                       if rect[deep[0]] < across[1] and across[0] < rect[deep[1]])
        lows = [low for low, high in spans]
        reach_high = list(accumulate((high for low, high in spans), max))
        for pin in members:
            low, high = pin["rect"][along[0]], pin["rect"][along[1]]
            before = bisect_left(lows, high)
            candidates = []
            if before < len(spans):
                candidates.append(spans[before][0] - high)
            if before:
                candidates.append(max(0, low - reach_high[before - 1]))
            if candidates and (layer not in closest or min(candidates) < closest[layer][0]):
                closest[layer] = (min(candidates), pin["name"])
    rows = [[layer, f"{um(closest[layer][0]):.3f} um ({closest[layer][1]})" if layer in closest
             else "no obstruction beside any pin"] for layer in sorted({pin["layer"] for pin in pins})]
    lines.append("  smallest gap along the edge from a signal pin to an obstruction of its layer, "
                 "within the pin's depth:")
    lines += ["  " + line for line in table(rows, ["layer", "gap"])]
    lines.append("")


def supplies(abstract, lines):
    um = abstract.um
    straps = {}
    for net, use in SUPPLIES.items():
        pin = abstract.pins.get(net)
        if pin is None:
            fail(f"no supply pin {net}")
        if pin["use"] != use:
            fail(f"supply pin {net} has USE {pin['use']}, expected {use}")
        for layer in ("M8", "M9"):
            rects = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            if not rects:
                fail(f"supply pin {net} has no shape on {layer}")
            straps[net, layer] = rects
        others = sorted({layer for layer, rect in pin["shapes"]} - {"M8", "M9"})
        if others:
            fail(f"supply pin {net} has shapes on {', '.join(others)}")

    # M9 runs north to south, M8 west to east, each strap one line of pieces
    lines.append("supply pins (strap positions are west or south edges)")
    rows = []
    gaps = []
    for layer, along, across, run in (("M9", 0, 1, "north to south"), ("M8", 1, 0, "west to east")):
        for net in SUPPLIES:
            rects = straps[net, layer]
            by_strap = defaultdict(list)
            for rect in rects:
                by_strap[rect[along], rect[along + 2]].append((rect[across], rect[across + 2]))
            if len(by_strap) < 2:
                fail(f"supply pin {net} has fewer than two straps on {layer}")
            widths = sorted({high - low for low, high in by_strap})
            edges = sorted(low for low, high in by_strap)
            pitch = Counter(b - a for a, b in zip(edges, edges[1:])).most_common(1)[0][0]
            axis, other = ("x", "y") if layer == "M9" else ("y", "x")
            extent = (min(rect[across] for rect in rects), max(rect[across + 2] for rect in rects))
            pieces = Counter(len(parts) for parts in by_strap.values())
            rows.append([net, layer, len(by_strap), run, "/".join(f"{um(value):.3f}" for value in widths),
                         f"{um(pitch):.3f}", f"{axis} = {um(edges[0]):.3f} to {um(edges[-1]):.3f}",
                         f"{other} = {um(extent[0]):.3f} to {um(extent[1]):.3f}",
                         ", ".join(f"{count} in {number}" for number, count in sorted(pieces.items()))])
            missing = [position for a, b in zip(edges, edges[1:]) if b - a != pitch
                       for position in range(a + pitch, b, pitch)]
            if missing:
                positions = ", ".join(f"{um(value):.3f}" for value in missing)
                gaps.append(f"  {net} {layer}: no strap at {axis} = {positions} um")
    lines += table(rows, ["net", "layer", "straps", "run", "width (um)", "pitch (um)", "first to last (um)",
                          "extent (um)", "straps in pieces"])
    lines += gaps

    # neighbours on M9
    both = sorted([(rect, net) for net in SUPPLIES for rect in straps[net, "M9"]])
    spacings = sorted({b[0][0] - a[0][2] for a, b in zip(both, both[1:])})
    offsets = sorted({b[0][0] - a[0][0] for a, b in zip(both, both[1:])})
    alternating = all(a[1] != b[1] for a, b in zip(both, both[1:]))
    lines.append(f"  M9 neighbours: {'/'.join(f'{um(value):.3f}' for value in spacings)} um apart, "
                 f"{'/'.join(f'{um(value):.3f}' for value in offsets)} um from edge to edge, "
                 f"{'nets alternating' if alternating else 'nets not alternating'}")
    lines.append("")
    return straps


def bump_report(abstract, bumps, straps, lines):
    width, height = abstract.size
    um = abstract.um
    units = abstract.units
    columns = sorted({round(bump["x"] * units) for bump in bumps})
    rows = sorted({round(bump["y"] * units) for bump in bumps})
    pitch_x, pitch_y = uniform_step(columns), uniform_step(rows)
    if not pitch_x or not pitch_y:
        fail("the bumps do not stand on a grid of even pitch")
    places = Counter((round(bump["x"] * units), round(bump["y"] * units)) for bump in bumps)
    if len(places) != len(columns) * len(rows) or max(places.values()) > 1:
        fail(f"the {len(bumps)} bumps do not fill the grid of {len(columns)} columns and {len(rows)} rows once each")
    pads = sorted({bump["pad"] for bump in bumps})
    nets = Counter(bump["net"] for bump in bumps)

    lines.append("bumps")
    lines.append(f"  {len(bumps)} bumps, {nets['VDD']} VDD and {nets['VSS']} VSS, pads of "
                 f"{', '.join(f'{pad:.1f}' for pad in pads)} um")
    lines.append(f"  x = {um(columns[0]):.3f} + {um(pitch_x):.3f} i um, i = 0 to {len(columns) - 1}")
    lines.append(f"  y = {um(rows[0]):.3f} + {um(pitch_y):.3f} j um, j = 0 to {len(rows) - 1}")
    parity = Counter()
    for bump in bumps:
        i = columns.index(round(bump["x"] * units))
        j = rows.index(round(bump["y"] * units))
        parity[bump["net"], (i + j) % 2] += 1
    lines.append(f"  VDD at even i + j: {parity['VDD', 0]} of {nets['VDD']}, "
                 f"VSS at odd i + j: {parity['VSS', 1]} of {nets['VSS']}")

    # own net's M9 straps under each pad
    crossed = {}
    for bump in bumps:
        half = bump["pad"] / 2
        box = [round(value * units) for value in
               (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)]
        crossed[bump["name"]] = sum(rect[0] >= box[0] and rect[2] <= box[2] and rect[1] <= box[1] and rect[3] >= box[3]
                                    for rect in straps[bump["net"], "M9"])
    fewest = min(crossed.values())
    most = max(crossed.values())
    names = [name for name, count in crossed.items() if count == fewest]
    named = "every bump" if len(names) == len(crossed) else ", ".join(names)
    lines.append(f"  M9 straps of its own net whole under a pad: fewest {fewest} ({named}), most {most}")

    # mirrored placements
    sites = {(round(bump["x"] * units), round(bump["y"] * units)): bump["net"] for bump in bumps}
    for label, mirror in (("MX (about the x axis)", lambda x, y: (x, height - y)),
                          ("MY (about the y axis)", lambda x, y: (width - x, y))):
        moved = 0
        kept = 0
        for (x, y), net in sites.items():
            mirrored = mirror(x, y)
            nearest = min(sites, key=lambda site: math.dist(site, mirrored))
            moved = max(moved, math.dist(nearest, mirrored))
            kept += sites[nearest] == net
        lines.append(f"  mirrored {label}: bump sites move by up to {um(moved):.3f} um, "
                     f"{kept} of {len(sites)} keep their net")
    for net in SUPPLIES:
        rects = straps[net, "M9"]
        flipped = {(rect[0], height - rect[3], rect[2], height - rect[1]) for rect in rects}
        lines.append(f"  {net} M9 straps mirrored MX: {len(flipped & set(rects))} of {len(rects)} land on themselves")

    # abutting clusters
    step_x = math.ceil(width / pitch_x)
    step_y = math.ceil(height / pitch_y)
    lines.append(f"  nearest cluster pitch on the bump grid: {um(step_x * pitch_x):.3f} um in x and "
                 f"{um(step_y * pitch_y):.3f} um in y ({step_x} + {step_y} = {step_x + step_y} bump pitches, "
                 f"{'even, nets kept' if (step_x + step_y) % 2 == 0 else 'odd, nets swapped'})")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(
        description="Outline, pins, obstructions, supply straps and bumps of the cluster's abstract, "
                    "read from the hand-off package.")
    parser.add_argument("package", type=Path, help="the hand-off folder")
    parser.add_argument("--output", type=Path, help="report to write; standard output without it")
    args = parser.parse_args()

    lef = args.package / DESIGN / f"{DESIGN}.lef"
    slice_lef = args.package / SLICE / f"{SLICE}.lef"
    bumps_csv = args.package / DESIGN / "bumps.csv"
    for path in (lef, slice_lef, bumps_csv):
        if not path.is_file():
            fail(f"no {path}")
    abstract = read_lef(lef, DESIGN)
    slice_abstract = read_lef(slice_lef, SLICE)
    if slice_abstract.units != abstract.units:
        fail(f"{slice_lef} and {lef} have different database units")
    bumps = read_bumps(bumps_csv)
    shares = obstruction_shares(lef)

    width, height = abstract.size
    um = abstract.um
    lines = [f"abstract of {DESIGN}, read from {DESIGN}/{lef.name}, {DESIGN}/{bumps_csv.name} "
             f"and {SLICE}/{slice_lef.name}",
             "",
             "outline",
             f"  {um(width):.3f} x {um(height):.3f} um, {um(width) * um(height):,.0f} um2",
             ""]
    pins = signal_pins(abstract, lines)
    obstructions(abstract, slice_abstract, shares, pins, lines)
    straps = supplies(abstract, lines)
    bump_report(abstract, bumps, straps, lines)

    text = "\n".join(lines).rstrip() + "\n"
    if args.output:
        args.output.write_text(text)
        print(f"abstract_report: {len(text.splitlines())} lines in {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
