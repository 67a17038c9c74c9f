#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PITCH = 50.0
PAD = 16.0
STEP = 0.1
POINT_OFFSETS = (-6.0, 0.0, 6.0)
SLICE = "gba_slice"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    placed = []
    for master, x, y, orient in re.findall(
            r"- \S+ (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        placed.append((master, float(x) / units, float(y) / units, orient))
    straps = {}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            if x2 not in ("*", x1):
                continue
            y2 = y1 if y2 == "*" else y2
            low, high = sorted((float(y1), float(y2)))
            straps.setdefault(net, []).append((float(x1) / units, float(width) / units, low / units, high / units))
    return die, placed, straps


def macro_size(path, master):
    block = re.search(r"MACRO %s\b.*?END %s" % (re.escape(master), re.escape(master)), open(path).read(), re.S)
    if not block:
        sys.exit(f"bump_map: no macro {master} in {path}")
    width, height = re.search(r"SIZE (\S+) BY (\S+)", block.group(0)).groups()
    return float(width), float(height)


# Rows stand at whole pitches from the middle of the spine, and a bump is VDD
# where its column and row numbers add up to an even number. A mirror about the
# spine then maps every bump onto one of the same net, so that the mirrored
# lower slices see the pattern of the upper ones.
def bump_grid(die, x0, y_middle):
    half = PAD / 2
    columns = []
    x = x0
    while x + half <= die[2]:
        columns.append(x)
        x += PITCH
    first = -int((y_middle - half - die[1]) // PITCH)
    last = int((die[3] - half - y_middle) // PITCH)
    bumps = []
    for column, x in enumerate(columns):
        for row in range(first, last + 1):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((x, y_middle + row * PITCH, net))
    return bumps


def under_pad(box, x, y):
    half = PAD / 2
    return box[0] <= x - half and x + half <= box[2] and box[1] <= y - half and y + half <= box[3]


# The slice columns are not a whole number of bump pitches apart, so no column
# offset gives every slice the same bumps. The offset is chosen for the same
# number of bumps of each net over every slice, then for the most, then for
# equal margins at the west and east edges.
def choose_offset(die, y_middle, slices):
    best = None
    for step in range(int(PITCH / STEP)):
        x0 = die[0] + PAD / 2 + step * STEP
        bumps = bump_grid(die, x0, y_middle)
        counts = []
        for name, box in slices:
            count = Counter(net for x, y, net in bumps if under_pad(box, x, y))
            counts.extend([count["VDD"], count["VSS"]])
        margins = abs((die[2] - max(b[0] for b in bumps)) - (min(b[0] for b in bumps) - die[0]))
        key = (max(counts) - min(counts), -min(counts), round(margins, 3))
        if best is None or key < best[0]:
            best = (key, x0, bumps)
    return best[1], best[2]


def feed_points(bumps, straps):
    points = {"VDD": set(), "VSS": set()}
    half = PAD / 2
    for x, y, net in bumps:
        found = 0
        for strap_x, width, low, high in straps.get(net, []):
            if strap_x - width / 2 < x - half or strap_x + width / 2 > x + half:
                continue
            for offset in POINT_OFFSETS:
                if low <= y + offset <= high:
                    points[net].add((strap_x, y + offset))
                    found += 1
        if not found:
            sys.exit(f"bump_map: the {net} bump at {x:.3f} {y:.3f} um has no M9 strap of its net under its pad")
    return {net: sorted(found) for net, found in points.items()}


def main():
    parser = argparse.ArgumentParser(
        description="Bump map and sign-off feed points of the cluster top, from its floorplan DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF, grid included")
    parser.add_argument("--lef", required=True, help="slice abstract")
    parser.add_argument("--csv", required=True, help="bump map to write")
    parser.add_argument("--sources", required=True, help="power.sources for sign-off, as TOML, to write")
    args = parser.parse_args()

    die, placed, straps = read_def(args.def_file)
    width, height = macro_size(args.lef, SLICE)
    upper = sorted((x, y, x + width, y + height) for master, x, y, orient in placed
                   if master == SLICE and orient == "N")
    lower = sorted((x, y, x + width, y + height) for master, x, y, orient in placed
                   if master == SLICE and orient == "FS")
    if len(upper) != 4 or len(lower) != 4:
        sys.exit(f"bump_map: expected four slices in N and four in FS, found {len(upper)} and {len(lower)}")
    slices = [(f"slice{index}", box) for index, box in enumerate(upper + lower)]
    spine_bottom = max(box[3] for box in lower)
    spine_top = min(box[1] for box in upper)
    y_middle = (spine_bottom + spine_top) / 2

    x0, bumps = choose_offset(die, y_middle, slices)
    points = feed_points(bumps, straps)

    def area(x, y):
        for name, box in slices:
            if under_pad(box, x, y):
                return name
        return "spine" if spine_bottom <= y <= spine_top else "channel"

    with open(args.csv, "w") as out:
        out.write("# generated by scripts/bump_map.py from the floorplan DEF; do not edit\n")
        out.write("bump,net,x_um,y_um,pad_um,over\n")
        for index, (x, y, net) in enumerate(sorted(bumps, key=lambda bump: (bump[1], bump[0]))):
            out.write(f"B{index:03d},{net},{x:.3f},{y:.3f},{PAD:.1f},{area(x, y)}\n")

    with open(args.sources, "w") as out:
        out.write("# generated by scripts/bump_map.py: points on the M9 straps under each bump's pad\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            out.write(f"sources.{net} = [{entries}]\n")

    nets = Counter(net for x, y, net in bumps)
    print(f"bumps: {len(bumps)}, {nets['VDD']} VDD and {nets['VSS']} VSS, first column {x0 - die[0]:.1f} um "
          f"from the west edge, rows about y = {y_middle:.3f} um")
    for name, box in slices:
        count = Counter(net for x, y, net in bumps if under_pad(box, x, y))
        local = sorted({round(x - box[0], 1) for x, y, net in bumps if under_pad(box, x, y)})
        print(f"{name}: {count['VDD']} VDD, {count['VSS']} VSS, columns at {local} um from its west edge")
    print(f"feed points: {len(points['VDD'])} VDD, {len(points['VSS'])} VSS")


if __name__ == "__main__":
    main()
