#!/usr/bin/env python3
"""Deliberate test bug: ties the shift input of one scan flop in the middle of the netlist low."""
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
pins = [match for match in re.finditer(r"\.SI\(([^()]+)\)", text)]
if not pins:
    sys.exit("cut_scan_chain: no SI pin in the netlist")
middle = pins[len(pins) // 2]
text = text[:middle.start()] + ".SI(1'b0)" + text[middle.end():]
path.write_text(text)
print(f"tied low the shift input that was on {middle.group(1).strip()}")
