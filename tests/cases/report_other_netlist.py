#!/usr/bin/env python3
# rewrites a report's layout sidecar as if the report had been made from
# another file under one role, the report's own digest kept
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from layout_digest import LINE, sha256

tie, role, other = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
lines = tie.read_text().splitlines()
matches = [index for index, line in enumerate(lines) if LINE.match(line) and LINE.match(line).group(2) == role]
if len(matches) != 1:
    sys.exit(f"{tie}: {len(matches)} lines name {role}, expected 1")

line = f"{sha256(other)} {role}"
if lines[matches[0]] == line:
    sys.exit(f"{other} has the digest that {tie} already records for {role}")
lines[matches[0]] = line
tie.write_text("\n".join(lines) + "\n")
print(f"{tie}: {role} recorded as {other}")
