#!/usr/bin/env python3
# copies a flow session's files with 5 ps less slack on the first end listed
# twice on the setup side (a max delay and its clock's) whose first row is the worse
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source + ".ends.tsv") as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle]
seen = {}
for index, row in enumerate(rows[1:], 1):
    if row[0] != "max":
        continue
    first = seen.get(row[1])
    if first is not None and float(rows[first][3]) < float(row[3]):
        rows[first][3] = f"{float(rows[first][3]) - 5.0:.6f}"
        print(f"{rows[first][1]}: {rows[first][2]} now {rows[first][3]} ps")
        break
    seen[row[1]] = index
else:
    sys.exit("no end is listed twice with its worse row first")
with open(target + ".ends.tsv", "w") as handle:
    handle.write("".join("\t".join(row) + "\n" for row in rows))
for suffix in (".clock.tsv", ".worst.txt"):
    shutil.copy(source + suffix, target + suffix)
