#!/usr/bin/env python3
"""Deliberate test bug: turns every third LVT or RVT component of a DEF into SLVT."""
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
count = 0


def swap(match):
    global count
    count += 1
    if count % 3:
        return match.group(0)
    return match.group(1) + "_ASAP7_75t_SL"


text = re.sub(r"(\b(?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_[LR]\b", swap, text)
path.write_text(text)
print(f"{count // 3} of {count} cell references swapped to SLVT")
