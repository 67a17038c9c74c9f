#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

CHECKS = [("setup", "SS"), ("hold", "FF"), ("hold", "SS")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path, help="sign-off report.json of each level")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--setup-margin", type=float, required=True, help="ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="ps")
    args = parser.parse_args()

    misses = []
    for path in args.reports:
        if not path.is_file():
            misses.append(f"{path} is missing")
            continue
        report = json.loads(path.read_text())
        figures = report.get("figures")
        level = report.get("name") or report.get("top") or str(path)
        if not isinstance(figures, dict):
            misses.append(f"{path}: no figures")
            continue
        for mode in args.modes:
            for check, corner in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)):
                    misses.append(f"{level}: {key} is missing or no number")
                    continue
                slack = value * 1000.0
                margin = args.setup_margin if check == "setup" else args.hold_margin
                verdict = "ok" if slack >= margin else "UNDER"
                print(f"{level:<12} {mode:<6} {check:<6} {corner:<3} {slack:9.2f} ps  margin {margin:.1f} ps  {verdict}")
                if slack < margin:
                    misses.append(f"{level}: {check} {mode} {corner} {slack:.2f} ps, under the margin of {margin:.1f} ps")
    for miss in misses:
        print(f"FAIL signoff_margins: {miss}")
    if misses:
        sys.exit(1)
    print("PASS signoff_margins")


if __name__ == "__main__":
    main()
