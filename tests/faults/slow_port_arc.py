#!/usr/bin/env python3
"""Deliberate test bug: adds 600 ps to the setup arc of so_ready in a Liberty model."""
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
start = text.index('pin("so_ready")')
arc = text.index("timing_type : setup_rising", start)
end = text.index("timing()", arc) if "timing()" in text[arc:arc + 20000] else arc + 20000
block = text[arc:end]
slowed = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group(0)) + 600.0:g}",
                block.split("values(", 1)[1].split(");", 1)[0])
block = block.split("values(", 1)[0] + "values(" + slowed + ");" + block.split("values(", 1)[1].split(");", 1)[1]
path.write_text(text[:arc] + block + text[end:])
print("so_ready setup arc raised by 600 ps")
