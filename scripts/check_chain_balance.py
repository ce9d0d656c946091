#!/usr/bin/env python3
import argparse
import sys

HEADER = ["chain", "position", "instance"]


def fail(message):
    print(f"FAIL chain balance: {message}")
    sys.exit(1)


def read_chains(path):
    try:
        listing = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    chains = {}
    seen = {}
    with listing:
        for line_number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if line_number == 1:
                if fields != HEADER:
                    fail(f"{path}:1: the header is not '{' '.join(HEADER)}': {line.strip()}")
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
                fail(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
            order = chains.setdefault(chain, [])
            if position != len(order) + 1:
                fail(f"{path}:{line_number}: chain {chain} position {position} follows position {len(order)}")
            if instance in seen:
                fail(f"{path}:{line_number}: {instance} is in chain {chain} and already in chain {seen[instance]}")
            seen[instance] = chain
            order.append(instance)
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Balance of the clk scan chains in a chain list")
    parser.add_argument("chain_list")
    parser.add_argument("--chains", type=int, default=15, help="clk chains expected")
    parser.add_argument("--fabric-chain", type=int, default=15, help="the hclk chain, left out of the balance")
    # Twice the largest clk leaf of the final layout (48 scan flops). Each cut at a
    # leaf boundary lands within half a leaf of its equal share, so a chain is within
    # one leaf of the mean and two chains within two leaves of each other.
    parser.add_argument("--bound", type=int, default=96, help="largest spread allowed between clk chains, in flops")
    args = parser.parse_args()

    chains = read_chains(args.chain_list)

    # CHAIN NUMBERS
    # Chain numbers are the scan_in bits: the clk chains and the one hclk chain
    expected = set(range(args.chains + 1))
    if set(chains) != expected:
        fail(f"{args.chain_list} has chains {sorted(chains)}, not chains 0 to {args.chains} "
             f"({args.chains} clk chains and hclk chain {args.fabric_chain})")
    if args.fabric_chain not in expected:
        fail(f"the hclk chain {args.fabric_chain} is outside 0 to {args.chains}")

    # BALANCE
    lengths = {chain: len(order) for chain, order in chains.items() if chain != args.fabric_chain}
    shortest = min(lengths, key=lambda chain: (lengths[chain], chain))
    longest = max(lengths, key=lambda chain: (lengths[chain], -chain))
    spread = lengths[longest] - lengths[shortest]
    figures = (f"{len(lengths)} clk chains, {sum(lengths.values())} flops, shortest {lengths[shortest]} "
               f"(chain {shortest}), longest {lengths[longest]} (chain {longest}), spread {spread}, "
               f"bound {args.bound}, hclk chain {args.fabric_chain} of {len(chains[args.fabric_chain])} flops left out")
    if spread > args.bound:
        print(f"FAIL chain balance: {figures}")
        return 1
    print(f"PASS chain balance: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
