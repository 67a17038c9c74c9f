#!/usr/bin/env python3
# copies a budget census with the top PAST ps (1 unless given) beyond the
# budget of one pin of one copy in a group, func setup at SS: the pin's flat
# slack is lowered by its spare plus PAST, and its group's path search in that
# copy follows
import csv
import shutil
import sys
from pathlib import Path

source, target, group = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
past = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.tsv"):
    shutil.copy(path, target / path.name)

with (source / "census.tsv").open() as handle:
    rows = [row for row in csv.DictReader(handle, delimiter="\t")
            if row["mode"] == "func" and row["check"] == "setup" and row["group"] == group]
pick = max(rows, key=lambda row: float(row["top_ps"]))
lower = float(pick["budget_ps"]) - float(pick["top_ps"]) + past


def rewrite(name, match, column, change):
    with (target / name).open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames
        table = list(reader)
    changed = 0
    for row in table:
        if match(row):
            row[column] = f"{change(float(row[column])):.3f}"
            changed += 1
    if changed != 1:
        sys.exit(f"{name}: {changed} rows matched, expected 1")
    with (target / name).open("w") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)


rewrite("flat_func_SS.tsv", lambda row: row["slice"] == pick["slice"] and row["port"] == pick["port"], "setup_ps",
        lambda value: value - lower)
with (target / "flat_func_SS.tsv").open() as handle:
    worst = min(float(row["setup_ps"]) for row in csv.DictReader(handle, delimiter="\t")
                if row["slice"] == pick["slice"] and row["group"] == group)
rewrite("flat_func_SS.paths.tsv", lambda row: row["slice"] == pick["slice"] and row["group"] == group, "setup_ps",
        lambda value: worst)
print(f"{pick['slice']}/{pick['port']}: flat setup slack {lower:.2f} ps lower")
