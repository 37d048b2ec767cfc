#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# POWER GROUPS
# Sign-off adds the specification's macro power on top of the view, so the
# view's own switching energy and leakage are taken out. Timing groups are
# copied unchanged.
kept = []
position = 0
removed = 0
for match in re.finditer(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        sys.exit(f"strip_sram_power: unbalanced group at offset {match.start()} of {source}")
    start = text.rfind("\n", 0, match.start()) + 1
    kept.append(text[position:start])
    position = index + 1
    if text[position:position + 1] == "\n":
        position += 1
    removed += 1
kept.append(text[position:])
text = "".join(kept)

text, attributes = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", text, flags=re.M)
removed += attributes

if removed == 0 or re.search(r"\b(internal_power|leakage_power)\s*\(|\bcell_leakage_power\b", text):
    sys.exit(f"strip_sram_power: power data left in {source}")

with open(target, "w") as file:
    file.write(text)
print(f"{target}: {removed} power groups and attributes removed")
