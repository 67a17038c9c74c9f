#!/usr/bin/env python3
# copies a level's sign-off report with its func setup slack at SS 0.1 ps
# under the 10 ps margin
import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    report = json.load(handle)
report["figures"]["setup_slack_func_SS_ns"] = 0.0099
with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"{target}: setup_slack_func_SS_ns 0.0099")
