#!/usr/bin/env python3
import csv
import sys
from pathlib import Path

folder = Path(sys.argv[1])
supply = float(dict(line.split(" ", 1) for line in (folder / "ir_cluster.setup").read_text().splitlines())["supply"])
for net, volts in (("VDD", supply), ("VSS", 0.0)):
    with open(folder / f"{net}.voltage.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        whole = {row[0].replace("\\", ""): abs(float(row[5]) - volts) for row in rows}
    differences = []
    for index in range(8):
        with open(folder / f"slice{index}.{net}.voltage.csv") as handle:
            rows = csv.reader(handle)
            next(rows)
            for row in rows:
                name = f"g_slice[{index}].u_slice/" + row[0].replace("\\", "")
                differences.append(abs(whole[name] - abs(float(row[5]) - volts)))
    if not differences:
        sys.exit(f"ir_copy_diff: no slice cells in {folder}")
    print(f"{net}: {len(differences)} slice cell pins, largest difference {100 * max(differences) / supply:.4f} points, "
          f"mean {100 * sum(differences) / len(differences) / supply:.5f} points")
