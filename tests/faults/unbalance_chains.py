#!/usr/bin/env python3
"""Deliberate test bug: moves the last 100 flops of scan chain 0 to the end of chain 1."""
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
lines = path.read_text().splitlines()
chains = {}
for line in lines[1:]:
    chain, position, instance = line.split("\t")
    chains.setdefault(chain, []).append(instance)
if len(chains.get("0", [])) <= 100 or "1" not in chains:
    sys.exit("unbalance_chains: chains 0 and 1 are not both in the list with more than 100 flops in chain 0")
moved = chains["0"][-100:]
del chains["0"][-100:]
chains["1"].extend(moved)
rows = [f"{chain}\t{position}\t{instance}" for chain, order in chains.items()
        for position, instance in enumerate(order, 1)]
path.write_text("\n".join([lines[0]] + rows) + "\n")
print(f"moved {len(moved)} flops from chain 0 to chain 1, from {moved[0]} on")
