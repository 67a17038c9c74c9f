#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

# a slack this large means that the session timed no path
NO_PATH_PS = 1e20


def count(figures, key):
    """A whole count from a session's result, or None where it is missing or unreadable."""
    try:
        value = int(figures[key])
    except (KeyError, ValueError):
        return None
    return value if value >= 0 else None


def main():
    parser = argparse.ArgumentParser(
        description="Verdict of the flat timing sessions: setup, hold and clocked registers in every mode and corner.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--hold-margin", type=float, required=True, help="least hold slack in ps")
    parser.add_argument("--setup-margin", type=float, required=True, help="least setup slack in ps")
    args = parser.parse_args()

    faults = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}.result"
            if not path.is_file():
                faults.append(f"{mode} {corner} did not run")
                continue
            words = path.read_text().split()
            figures = dict(zip(words[::2], words[1::2]))
            rows.append(figures)
            for check in ("setup", "hold"):
                slack = float(figures[f"{check}_wns_ps"])
                if not math.isfinite(slack) or abs(slack) > NO_PATH_PS:
                    faults.append(f"{check} {mode} {corner} timed no path")
                elif slack < 0:
                    faults.append(f"{check} {mode} {corner} {slack:.1f} ps")
                elif check == "hold" and slack < args.hold_margin:
                    faults.append(f"{check} {mode} {corner} {slack:.1f} ps, under the {args.hold_margin:.0f} ps margin")
                elif check == "setup" and slack < args.setup_margin:
                    faults.append(f"{check} {mode} {corner} {slack:.1f} ps, under the {args.setup_margin:.0f} ps margin")
            if int(figures["unannotated"]):
                faults.append(f"{mode} {corner}: {figures['unannotated']} loaded nets without parasitics")
            counts = {key: count(figures, key) for key in ("registers", "unclocked", "gated", "gated_clocked")}
            unread = [key for key, value in counts.items() if value is None]
            if unread:
                faults.append(f"{mode} {corner}: no count of {', '.join(unread)}")
                continue
            if not counts["registers"]:
                faults.append(f"{mode} {corner}: no register found")
            if counts["unclocked"]:
                faults.append(f"{mode} {corner}: {counts['unclocked']} registers with an unclocked clock pin")
            if not counts["gated"]:
                faults.append(f"{mode} {corner}: no register found behind a clock gate")

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  (ps)"
          f"  {'registers':>9} {'unclocked':>9} {'gated':>7} {'clocked':>7}")
    for figures in rows:
        print(f"{figures['mode']:6} {figures['corner']:6} {float(figures['setup_wns_ps']):10.1f} "
              f"{float(figures['setup_tns_ps']):10.1f} {float(figures['hold_wns_ps']):10.1f} "
              f"{float(figures['hold_tns_ps']):10.1f}        "
              f"{figures.get('registers', '-'):>9} {figures.get('unclocked', '-'):>9} "
              f"{figures.get('gated', '-'):>7} {figures.get('gated_clocked', '-'):>7}")

    setup = min((float(f["setup_wns_ps"]) for f in rows), default=float("nan"))
    hold = min((float(f["hold_wns_ps"]) for f in rows), default=float("nan"))
    figure = (f"worst setup {setup:.1f} ps (margin {args.setup_margin:.0f} ps), "
              f"worst hold {hold:.1f} ps (margin {args.hold_margin:.0f} ps), "
              f"{args.stage} netlists")
    if faults:
        print(f"FAIL flat_timing: {figure}; " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS flat_timing: {figure}")


if __name__ == "__main__":
    main()
