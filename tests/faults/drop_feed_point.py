#!/usr/bin/env python3
"""Deliberate test bug: drops the first VDD feed point from the built power sources."""
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
lines = path.read_text().splitlines()
first = next(index for index, line in enumerate(lines) if line.strip().startswith('["M9"'))
dropped = lines.pop(first)
path.write_text("\n".join(lines) + "\n")
print(f"dropped {dropped.strip()}")
