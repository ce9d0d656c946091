#!/usr/bin/env python3
"""Split sign-off's power of the workload run by part.

Reads the per-instance table that sign-off's power check writes
(power/instances.tsv in its output folder: instance, cell, internal,
switching and leakage power, total, in W) for one or more runs, and prints
an RST table in mW with one column a run:

  registers                    scan flops and any other flip-flop or latch
  clock trees and clock gates  ICG cells and the tree's buffers and loads
  line buffers (4), Liberty    the 256x64 macros' own Liberty power
  input buffers (4), Liberty   the 128x64 macros' own Liberty power
  other logic                  everything else
  macro estimates              the specification's macro figures (4 x 4.0
                               and 4 x 2.5 mW), which sign-off adds to the
                               Liberty power

Usage: power_split.py LABEL=FOLDER/power/instances.tsv [LABEL=... ...]

Fails on a missing file, a line that does not parse or a table without
instances.
"""
import re
import sys

MACRO_ESTIMATES_MW = 4 * 4.0 + 4 * 2.5
PARTS = [
    ("registers", "registers"),
    ("clock", "clock trees and clock gates"),
    ("other", "other logic"),
    ("line", "line buffers (4), Liberty"),
    ("input", "input buffers (4), Liberty"),
]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock)")


def fail(message):
    print(f"FAIL power split: {message}")
    sys.exit(1)


def classify(instance, cell):
    if cell.startswith("fakeram_256x64"):
        return "line"
    if cell.startswith("fakeram7_128x64"):
        return "input"
    if REGISTER.match(cell):
        return "registers"
    if cell.startswith("ICG") or CLOCK_NAME.match(instance):
        return "clock"
    return "other"


def read_split(path):
    sums = {key: 0.0 for key, _ in PARTS}
    leakage = 0.0
    rows = 0
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w" or "leakage_w" not in header:
            fail(f"{path}: unexpected header {header}")
        leak_column = header.index("leakage_w")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"{path} line {number}: {len(words)} fields, not {len(header)}")
            try:
                total = float(words[-1]) * 1000.0
                leak = float(words[leak_column]) * 1000.0
            except ValueError:
                fail(f"{path} line {number}: power is not a number")
            sums[classify(words[0], words[1])] += total
            leakage += leak
            rows += 1
    if rows == 0:
        fail(f"{path}: no instances")
    return sums, leakage


def main():
    if len(sys.argv) < 2:
        fail("give LABEL=instances.tsv for at least one run")
    runs = []
    for argument in sys.argv[1:]:
        label, sep, path = argument.partition("=")
        if not sep or not label or not path:
            fail(f"argument {argument!r} is not LABEL=PATH")
        runs.append((label, read_split(path)))
    width = 34
    column = max(12, *(len(label) + 5 for label, _ in runs))
    rule = "=" * width + "".join("  " + "=" * column for _ in runs)
    def row(name, values):
        print((f"{name:<{width}}" + "".join(f"  {value:<{column}.2f}" for value in values)).rstrip())

    print(rule)
    print((f"{'part':<{width}}" + "".join(f"  {label + ' (mW)':<{column}}" for label, _ in runs)).rstrip())
    print(rule)
    for key, name in PARTS:
        row(name, [sums[key] for _, (sums, _) in runs])
    row("macro estimates", [MACRO_ESTIMATES_MW for _ in runs])
    row("total", [sum(sums.values()) + MACRO_ESTIMATES_MW for _, (sums, _) in runs])
    row("leakage, included above", [leak for _, (_, leak) in runs])
    print(rule)


if __name__ == "__main__":
    main()
