#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def fail(message):
    print(f"FAIL route comparison: {message}")
    sys.exit(1)


def net_routes(path):
    """Hash of each signal net's connections and wiring in a DEF's NETS section."""
    routes = {}
    in_nets = False
    name = None
    text = []
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                routes[name] = hashlib.sha256("\n".join(text).encode()).hexdigest()
                name = None
    if not in_nets or not routes:
        fail(f"no NETS section in {path}")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--changed", required=True, help="nets whose pins the change touched, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = net_routes(args.before)
    after = net_routes(args.after)
    with open(args.changed) as listing:
        changed = {line.strip() for line in listing if line.strip()}

    def is_clock(name):
        return name.startswith("clknet") or name in ("clk", "hclk")

    classes = {"new": [], "pins changed": [], "clock, pins changed": [], "clock, wires only": [],
               "neighbour": [], "removed": []}
    for name in sorted(set(before) | set(after)):
        if before.get(name) == after.get(name):
            continue
        if name not in after:
            classes["removed"].append(name)
        elif name not in before:
            classes["new"].append(name)
        elif name in changed:
            classes["clock, pins changed" if is_clock(name) else "pins changed"].append(name)
        elif is_clock(name):
            classes["clock, wires only"].append(name)
        else:
            classes["neighbour"].append(name)

    lines = [f"Nets whose connections or wires differ between {args.before} and {args.after}", ""]
    total = 0
    for kind, names in classes.items():
        total += len(names)
        lines.append(f"{kind:20s} {len(names):5d}  {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    lines.append(f"{'total':20s} {total:5d}")
    missing = sorted(name for name in changed if name not in after)
    if missing:
        lines.append(f"listed as changed but not found in the new layout: {' '.join(missing)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
