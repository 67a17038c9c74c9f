import re
import sys

# The kit's SRAM Liberty carries placeholder power: 1.345 pJ on every edge of
# both clock pins, about 5.7 mW an instance at 1.06 GHz whatever the access,
# and 129 uW of leakage. The specification gives the SRAM power instead
# (1.5 mW with an access, 0.05 mW without), which sign-off adds from its
# [power] table. This copy keeps every timing table and drops the power.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

kept = []
position = 0
removed = 0
for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    kept.append(text[position:match.start()])
    position = end + 1
    removed += 1
kept.append(text[position:])
text = "".join(kept)

text, leakages = re.subn(r"(?<!\w)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", text)
if removed == 0 or leakages != 1:
    sys.exit(f"sram_lib: expected power groups and one leakage in {source}, found {removed} and {leakages}")
open(target, "w").write(text)
print(f"sram_lib: {removed} power groups and the leakage taken out of {source}")
