#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]


def covered_area(rects):
    # sweep the x intervals between rectangle edges, merging y spans in each
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        current = None
        for low, high in spans:
            if current and low <= current[1]:
                current[1] = max(current[1], high)
                continue
            if current:
                covered += current[1] - current[0]
            current = [low, high]
        if current:
            covered += current[1] - current[0]
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(
        description="Share of an abstract's outline that its obstructions cover, by layer.")
    parser.add_argument("lef")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    start = text.find("\n  OBS\n")
    if not size or start < 0:
        print(f"FAIL lef_obstruction: no SIZE or OBS in {args.lef}")
        sys.exit(1)
    outline = float(size.group(1)) * float(size.group(2))

    rects = defaultdict(list)
    layer = None
    for line in text[start:].splitlines()[2:]:
        if line.strip() == "END":
            break
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not match or layer is None:
            print(f"FAIL lef_obstruction: unread line in OBS: {line.strip()}")
            sys.exit(1)
        rects[layer].append(tuple(float(value) for value in match.groups()))

    for name in LAYERS:
        share = 100.0 * covered_area(rects[name]) / outline if rects[name] else 0.0
        print(f"{name} {share:.1f}% of {outline:.0f} um2, {len(rects[name])} rectangles")


if __name__ == "__main__":
    main()
