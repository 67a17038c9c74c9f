#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

LIMIT_PCT = 3.0
# the specification's shares at full load, which scale with the load
SHARES_PCT = {"gba_slice": 0.6, "gba_cluster": 1.8}


def read(path):
    if not path.is_file():
        return None
    words = path.read_text().split()
    return dict(zip(words[::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser(
        description="Verdict of static IR at 1.25 times full load, the slice's and the top's drops added on each rail.")
    parser.add_argument("slice_result", type=Path)
    parser.add_argument("top_result", type=Path)
    parser.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()

    levels = {"gba_slice": read(args.slice_result), "gba_cluster": read(args.top_result)}
    missing = [level for level, figures in levels.items() if figures is None]
    if missing:
        print(f"FAIL ir_125: no result for {', '.join(missing)}")
        sys.exit(1)

    print(f"{'rail':5} {'gba_slice':>10} {'gba_cluster':>12} {'sum':>8} {'limit':>7}   (% of the supply at {args.scale:g} times full load)")
    faults = []
    sums = {}
    for rail in ("vdd", "vss"):
        drops = {level: float(figures[f"{rail}_pct"]) for level, figures in levels.items()}
        sums[rail] = sum(drops.values())
        print(f"{rail.upper():5} {drops['gba_slice']:9.3f}% {drops['gba_cluster']:11.3f}% {sums[rail]:7.3f}% {LIMIT_PCT:6.1f}%")
        if sums[rail] > LIMIT_PCT:
            faults.append(f"{rail.upper()} {sums[rail]:.3f}%")
        for level, drop in drops.items():
            share = SHARES_PCT[level] * args.scale
            if drop > share:
                print(f"  note: {level} {rail.upper()} {drop:.3f}% is above its share of {share:.2f}%")
    for level, figures in levels.items():
        print(f"{level}: {figures['database']}, full load {float(figures['full_load_mw']):.2f} mW, power {figures['source']}")
        if int(figures["loose_supply_pins"]):
            faults.append(f"{level} has {figures['loose_supply_pins']} supply pins on no net")

    sources = {figures["source"] for figures in levels.values()}
    databases = ", ".join(figures["database"] for figures in levels.values())
    figure = (f"VDD {sums['vdd']:.3f}%, VSS {sums['vss']:.3f}% (limit {LIMIT_PCT:g}%), "
              f"power {', '.join(sorted(sources))}, on {databases}")
    if faults:
        print(f"FAIL ir_125: {figure}; " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS ir_125: {figure}")


if __name__ == "__main__":
    main()
