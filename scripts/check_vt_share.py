#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL vt-share: {message}")
    sys.exit(1)


def read_components(path):
    declared = None
    entries = []
    pending = ""
    inside = False
    ended = False
    try:
        def_file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with def_file:
        for line_number, line in enumerate(def_file, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        fail(f"{path}:{line_number}: cannot read the component count: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            pending += " " + line.strip()
            while ";" in pending:
                entry, pending = pending.split(";", 1)
                entries.append((line_number, entry.split()))
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if not ended or pending.strip():
        fail(f"{path}: the COMPONENTS section does not end cleanly")
    if len(entries) != declared:
        fail(f"{path} declares {declared} components and lists {len(entries)}")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share allowed, percent")
    args = parser.parse_args()

    # CLASSIFY
    by_vt = Counter()
    left_out = Counter()
    for line_number, words in read_components(args.def_file):
        if len(words) < 3 or words[0] != "-":
            fail(f"{args.def_file}:{line_number}: cannot parse the component '{' '.join(words)}'")
        master = words[2]
        match = VT_SUFFIX.search(master)
        if PHYSICAL_ONLY.match(master):
            left_out[master] += 1
        elif match:
            by_vt[VT_NAMES[match.group(1)]] += 1
        else:
            left_out[master] += 1        # macros

    # REPORT
    cells = sum(by_vt.values())
    if cells == 0:
        fail(f"{args.def_file} has no standard cell")
    print(f"{'Vt':<8} {'cells':>8} {'share':>8}")
    for vt in VT_NAMES.values():
        print(f"{vt:<8} {by_vt[vt]:>8} {100.0 * by_vt[vt] / cells:>7.2f}%")
    print(f"{'total':<8} {cells:>8}")
    print("left out: " + ", ".join(f"{count} {master}" for master, count in sorted(left_out.items())))

    share = 100.0 * by_vt["SLVT"] / cells
    if share > args.limit:
        print(f"FAIL vt-share: SLVT is {share:.2f}% of standard cells, above the {args.limit:g}% limit")
        return 1
    print(f"PASS vt-share: SLVT is {share:.2f}% of standard cells, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
