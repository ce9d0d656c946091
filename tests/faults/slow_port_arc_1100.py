#!/usr/bin/env python3
"""Deliberate test bug: adds 150 ps to the setup arc of so_ready, within its budget at 1000 ps but not at 909 ps."""
import pathlib
import re
import sys

# The grade's model leaves so_ready 103.7 ps at 909 ps in SS, so 194.7 ps at 1000 ps.
# 150 ps then leaves about 45 ps to spare at 1000 ps and misses by about 46 ps at 909 ps.
path = pathlib.Path(sys.argv[1])
amount = float(sys.argv[2]) if len(sys.argv) > 2 else 150.0
text = path.read_text()

# Setup arc of so_ready, from its timing group to the matching brace
start = text.index('pin("so_ready")')
arc = text.rindex("timing()", start, text.index("timing_type : setup_rising", start))
depth = 0
for end in range(text.index("{", arc), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
block = text[arc:end]


# Rise and fall tables both, so the worst entry moves by exactly the amount
def raise_values(match):
    raised = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + amount:g}", match.group(1))
    return f"values({raised});"


block, tables = re.subn(r"values\((.*?)\);", raise_values, block, flags=re.S)
if tables != 2:
    sys.exit(f"so_ready setup arc in {path} has {tables} tables, expected rise and fall")
path.write_text(text[:arc] + block + text[end:])
print(f"so_ready setup arc raised by {amount:g} ps in {tables} tables of {path}")
