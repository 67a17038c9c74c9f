#!/usr/bin/env python3
import argparse
import sys


def read_spef(path, wanted):
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            fields = line.split()
            if section == "map":
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                name = names.get(fields[1], fields[1])
                current = name if name in wanted else None
                if current:
                    nets[current] = {"total": float(fields[2]), "ohm": 0.0, "ground": 0.0, "coupling": 0.0,
                                     "resistors": 0}
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif current and fields and fields[0].isdigit():
                if section == "cap" and len(fields) == 3:
                    nets[current]["ground"] += float(fields[2])
                elif section == "cap" and len(fields) == 4:
                    nets[current]["coupling"] += float(fields[3])
                elif section == "res" and len(fields) == 4:
                    nets[current]["ohm"] += float(fields[3])
                    nets[current]["resistors"] += 1
                else:
                    sys.exit(f"spef_nets: unparsed line in {path}: {line.strip()}")
    return nets


def main():
    parser = argparse.ArgumentParser(
        description="Resistance and capacitance totals over a set of nets in several SPEF files.")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("spef", nargs="+", help="label=file")
    args = parser.parse_args()
    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    tables = []
    for pair in args.spef:
        label, path = pair.split("=", 1)
        tables.append((label, read_spef(path, wanted)))
    common = set.intersection(*(set(table) for _, table in tables))
    if not common:
        sys.exit("spef_nets: no net of the list is in every file")
    print(f"{len(common)} nets of {len(wanted)} listed are in every file")
    print(f"{'file':<12} {'ohm':>10} {'ground fF':>10} {'coupling fF':>12} {'total fF':>10} {'resistors':>10}")
    for label, table in tables:
        rows = [table[name] for name in common]
        print(f"{label:<12} {sum(r['ohm'] for r in rows):>10.0f} {sum(r['ground'] for r in rows) * 1e3:>10.1f} "
              f"{sum(r['coupling'] for r in rows) * 1e3:>12.1f} {sum(r['total'] for r in rows) * 1e3:>10.1f} "
              f"{sum(r['resistors'] for r in rows):>10d}")
    first_label, first = tables[0]
    for label, table in tables[1:]:
        name = max(common, key=lambda n: abs(first[n]["total"] - table[n]["total"]))
        print(f"largest difference of a net's total capacitance, {first_label} less {label}: "
              f"{(first[name]['total'] - table[name]['total']) * 1e3:.2f} fF on {name}")


if __name__ == "__main__":
    main()
