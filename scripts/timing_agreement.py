#!/usr/bin/env python3
import argparse
import csv
import math
import re
import statistics
import sys

LINK = re.compile(r"^(in_valid|in_key|in_value|in_row_valid|in_eos)(\[|$)")
SLICE_PIN = re.compile(r"^g_slice\[\d+\]\.u_slice/(.+)$")
HOP = re.compile(r"^g_stream\[\d+\]\.u_hop\d+[./]")
SRAM = re.compile(r"\.u_ram/")


def path_class(level, start, end):
    """The class of a path from its start and end names."""
    if level == "gba_slice":
        if "/" not in start:
            return "link inputs" if LINK.match(start) else "other inputs"
        if "/" not in end:
            return "outputs"
        if SRAM.search(start) or SRAM.search(end):
            return "SRAM pins"
        return "registers"
    end_pin = SLICE_PIN.match(end)
    if end_pin:
        return "link inputs" if LINK.match(end_pin.group(1)) else "other slice inputs"
    if SLICE_PIN.match(start):
        return "slice outputs"
    if HOP.match(start) and HOP.match(end):
        return "hop to hop"
    if "/" not in start or "/" not in end:
        return "ports"
    return "registers"


def fail(message):
    print("timing_agreement: " + message, file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def keep_worst(ends, key, start, slack):
    # an end timed in two path groups (a max delay and its clock's) is listed once for each
    if key not in ends or slack < ends[key][1]:
        ends[key] = (start, slack)


def flow_ends(prefix):
    ends = {}
    for row in read_tsv(prefix + ".ends.tsv"):
        keep_worst(ends, (row["side"], row["endpoint"]), row["startpoint"], float(row["slack_ps"]))
    if not ends:
        fail(f"{prefix}.ends.tsv holds no endpoint")
    return ends


def flow_clocks(prefix):
    clocks = {}
    for row in read_tsv(prefix + ".clock.tsv"):
        clocks.setdefault(row["pin"], (row["group"], float(row["late_rise_ps"]), float(row["early_rise_ps"])))
    if not clocks:
        fail(f"{prefix}.clock.tsv holds no clock pin")
    return clocks


def signoff_table(path):
    ends = {}
    worst = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"unparsed slack line in {path}: {line.strip()}")
                keep_worst(ends, (fields[1], fields[5]), fields[6], float(fields[4]) * 1000.0)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000.0
    if not ends or set(worst) != {"max", "min"}:
        fail(f"{path} lacks slacks or worst slacks")
    return ends, worst


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description="the flow's routed timing against sign-off's, per endpoint")
    parser.add_argument("--level", required=True, choices=["gba_slice", "gba_cluster"])
    parser.add_argument("--flow", required=True, help="prefix of the flow's session files")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same corner and mode")
    parser.add_argument("--session", help="prefix of the files timed on sign-off's parasitics")
    parser.add_argument("--side", choices=["max", "min"], action="append",
                        help="sides to print (default both)")
    parser.add_argument("--limit", type=float, help="largest difference allowed in any class, ps")
    parser.add_argument("--allow", action="append", default=[],
                        help="CLASS=PS, a listed gap that stands in place of --limit for that class")
    parser.add_argument("--pessimistic-allow", action="append", default=[],
                        help="CLASS=PS, a listed gap where the flow reads less slack than sign-off, "
                             "which stands in place of --limit for such ends of that class")
    parser.add_argument("--port-allow", type=float,
                        help="a listed gap that stands in place of --limit on paths from or to a port, ps")
    parser.add_argument("--repaired", help="a routed hold pass's ends, with their slack as it left them")
    args = parser.parse_args()

    ours = flow_ends(args.flow)
    theirs, worst = signoff_table(args.signoff)
    only_ours = set(ours) - set(theirs)
    only_theirs = set(theirs) - set(ours)
    if only_ours or only_theirs:
        sample = sorted(only_ours)[:3] + sorted(only_theirs)[:3]
        fail(f"endpoints differ: {len(only_ours)} only in the flow's, {len(only_theirs)} only in sign-off's, "
             f"such as {sample}")

    ties = {}
    try:
        with open(args.flow + ".worst.txt") as handle:
            for line in handle:
                key, value = line.split()
                ties[key] = value
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.flow}.worst.txt: {error}")
    if "reference_ties" not in ties:
        fail(f"{args.flow}.worst.txt gives no reference ties")
    print(f"registers within 0.05 ps of the mean clock arrival: {ties['reference_ties']}, "
          f"early arrivals over {ties['tie_early_spread']} ps, late over {ties['tie_late_spread']} ps")
    flow_worst = {side: min(slack for (s, _), (_, slack) in ours.items() if s == side) for side in ("max", "min")}
    print(f"worst setup: flow {flow_worst['max']:.2f} ps, sign-off {worst['max']:.2f} ps")
    print(f"worst hold: flow {flow_worst['min']:.2f} ps, sign-off {worst['min']:.2f} ps")

    allowed = {}
    for entry in args.allow:
        kind, _, size = entry.rpartition("=")
        allowed[kind] = float(size)
    pessimistic = {}
    for entry in args.pessimistic_allow:
        kind, _, size = entry.rpartition("=")
        pessimistic[kind] = float(size)
    over = []
    largest = 0.0
    largest_port = 0.0
    for side in args.side or ["max", "min"]:
        classes = {}
        for key, (start, slack) in theirs.items():
            if key[0] != side:
                continue
            kind = path_class(args.level, start, key[1])
            port = "/" not in start or "/" not in ours[key][0] or "/" not in key[1]
            classes.setdefault(kind, []).append((ours[key][1] - slack, key[1], ours[key][1], slack, port))
        print(f"\n{'setup' if side == 'max' else 'hold'}: flow less sign-off, per endpoint (ps)")
        print(f"{'class':<20} {'ends':>6} {'median':>8} {'p99 |d|':>8} {'worst':>8}  "
              f"{'flow':>8} {'sign-off':>8}  endpoint")
        for kind in sorted(classes):
            rows = classes[kind]
            sizes = [abs(row[0]) for row in rows]
            worst_row = max(rows, key=lambda row: abs(row[0]))
            print(f"{kind:<20} {len(rows):>6} {statistics.median(row[0] for row in rows):>8.2f} "
                  f"{percentile(sizes, 0.99):>8.2f} {worst_row[0]:>8.2f}  {worst_row[2]:>8.2f} "
                  f"{worst_row[3]:>8.2f}  {worst_row[1]}")
            if kind in allowed:
                if abs(worst_row[0]) > allowed[kind]:
                    over.append(f"{kind} {abs(worst_row[0]):.2f} ps over its listed {allowed[kind]} ps")
                continue
            inner = [row for row in rows if not (row[4] and args.port_allow is not None)]
            if kind in pessimistic:
                behind = [-row[0] for row in inner if row[0] < 0]
                if behind and max(behind) > pessimistic[kind]:
                    over.append(f"{kind}, the flow {max(behind):.2f} ps behind sign-off, over its listed "
                                f"{pessimistic[kind]} ps")
                inner = [row for row in inner if row[0] >= 0]
            largest = max([largest] + [abs(row[0]) for row in inner])
            port_rows = [abs(row[0]) for row in rows if row[4]]
            if args.port_allow is not None and port_rows:
                port_largest = max(port_rows)
                largest_port = max(largest_port, port_largest)
                if port_largest > args.port_allow:
                    over.append(f"{kind}, paths from or to a port, {port_largest:.2f} ps over the listed "
                                f"{args.port_allow} ps")

    clocks = flow_clocks(args.flow)
    if args.session:
        session = flow_clocks(args.session)
        missing = set(clocks) ^ set(session)
        if missing:
            fail(f"{len(missing)} clock pins differ between {args.flow} and {args.session}, such as {sorted(missing)[:3]}")
        groups = {}
        for pin, (group, late, early) in clocks.items():
            groups.setdefault(group, []).append((late, session[pin][1], early, session[pin][2]))
        print("\nclock arrival (ps): the flow's, and the flow's timer on sign-off's parasitics, late and early rise")
        print(f"{'group':<12} {'pins':>6} {'late':>8} {'late so':>8} {'worst d':>8} {'early':>8} {'early so':>8} {'worst d':>8}")
        for group in sorted(groups):
            rows = groups[group]
            late_worst = max((row[0] - row[1] for row in rows), key=abs)
            early_worst = max((row[2] - row[3] for row in rows), key=abs)
            if group == "slice_clk":
                largest = max(largest, abs(late_worst), abs(early_worst))
            print(f"{group:<12} {len(rows):>6} {statistics.mean(r[0] for r in rows):>8.2f} "
                  f"{statistics.mean(r[1] for r in rows):>8.2f} {late_worst:>8.2f} "
                  f"{statistics.mean(r[2] for r in rows):>8.2f} {statistics.mean(r[3] for r in rows):>8.2f} "
                  f"{early_worst:>8.2f}")
        slice_pins = sorted(pin for pin, (group, _, _) in clocks.items() if group == "slice_clk")
        if slice_pins:
            print("\nslice clk pins (ps): late rise, the flow's and on sign-off's parasitics")
            for pin in slice_pins:
                print(f"{pin:<28} {clocks[pin][1]:>8.2f} {session[pin][1]:>8.2f} {clocks[pin][1] - session[pin][1]:>7.2f}")
    elif args.level == "gba_cluster":
        fail("the top's clock pins need --session, since sign-off's table gives no arrival at a slice's clk pin")

    if args.repaired:
        losses = []
        for row in read_tsv(args.repaired):
            key = ("min", row["endpoint"])
            if key not in theirs:
                fail(f"repaired end {row['endpoint']} is not in sign-off's hold table")
            losses.append((float(row["after_ps"]) - theirs[key][1], row["endpoint"], float(row["after_ps"]),
                           theirs[key][1]))
        if not losses:
            print("\nthe routed hold pass repaired no end")
        else:
            loss = max(losses)
            print(f"\nrouted hold pass: {len(losses)} ends repaired, largest loss to sign-off {loss[0]:.2f} ps "
                  f"({loss[2]:.2f} in the pass, {loss[3]:.2f} at sign-off, {loss[1]}), "
                  f"least slack at sign-off {min(l[3] for l in losses):.2f} ps")

    if args.limit is not None:
        verdict = "within" if largest <= args.limit else "over"
        print(f"\nlargest difference {largest:.2f} ps, {verdict} the limit of {args.limit} ps"
              + (f"; paths from or to a port {largest_port:.2f} ps, allowed {args.port_allow} ps"
                 if args.port_allow is not None else "")
              + "".join(f"; {kind} allowed {size} ps" for kind, size in allowed.items())
              + "".join(f"; {kind} with the flow behind sign-off allowed {size} ps"
                        for kind, size in pessimistic.items()))
        if largest > args.limit or over:
            for line in over:
                print("over: " + line)
            sys.exit(1)


if __name__ == "__main__":
    main()
