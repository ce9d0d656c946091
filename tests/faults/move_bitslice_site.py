#!/usr/bin/env python3
"""Deliberate test bug: moves the first register's assigned bit-slice site 5 um east."""
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
lines = path.read_text().splitlines()
fields = lines[1].split("\t")
fields[1] = f"{float(fields[1]) + 5.0:.3f}"
lines[1] = "\t".join(fields)
path.write_text("\n".join(lines) + "\n")
print(f"moved the site of {fields[0]} to x = {fields[1]} um")
