#!/usr/bin/env python3
"""Deliberate test bug: feeds the bus response flop its own output, so reset never reaches it."""
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
flop = re.search(r"\\u_ahb_registers\.ahb_hresp\S*\s*\((.*?)\);", text, re.S)
if not flop:
    sys.exit("hold_response_flop: no ahb_hresp flop in the netlist")
output = re.search(r"\.QN\(([^()]+)\)", flop.group(1))
data = re.search(r"\.D\(([^()]+)\)", flop.group(1))
if not output or not data:
    sys.exit("hold_response_flop: the ahb_hresp flop has no QN or D pin")
body = flop.group(1).replace(data.group(0), f".D({output.group(1).strip()})")
text = text[:flop.start(1)] + body + text[flop.end(1):]
path.write_text(text)
print(f"ahb_hresp flop now takes its own output {output.group(1).strip()} in place of {data.group(1).strip()}")
