#!/usr/bin/env python3
"""Takes every M8 to M9 via out of a slice grid written for the cluster's drop
analysis, as an abstract without the slice's M8 would leave it."""

import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
v8_vias = {line.split("\t")[1] for line in lines if line.startswith("viabox\t") and line.split("\t")[2] == "V8"}
if not v8_vias:
    sys.exit(f"{path} has no M8 to M9 via")
kept = [line for line in lines if not (line.startswith("via\t") and line.split("\t")[2] in v8_vias)]
open(path, "w").write("\n".join(kept) + "\n")
print(f"{path}: {len(lines) - len(kept)} M8 to M9 vias of {len(v8_vias)} kinds taken out")
