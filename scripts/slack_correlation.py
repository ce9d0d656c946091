#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
LIMIT_PS = 2.0


def fail(message):
    print(f"FAIL slack correlation: {message}")
    sys.exit(1)


# The flow's one-corner report: paths sorted by slack, in ps
def flow_worst(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    worst = {}
    for block in text.split("Startpoint: ")[1:]:
        endpoint = re.search(r"Endpoint: (\S+)", block)
        kind = re.search(r"Path Type: (max|min)", block)
        slack = re.search(r"(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (endpoint and kind and slack):
            fail(f"{path}: a path without endpoint, type or slack")
        check = "setup" if kind.group(1) == "max" else "hold"
        value = float(slack.group(1))
        if check not in worst or value < worst[check][1]:
            worst[check] = (endpoint.group(1), value)
    if set(worst) != {"setup", "hold"}:
        fail(f"{path}: no {'setup' if 'setup' not in worst else 'hold'} path")
    return worst


# Sign-off's table of every endpoint's slack, in ns, by the endpoint's instance or port
def signoff_slacks(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    slacks = {"setup": {}, "hold": {}}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 6 or fields[2] not in slacks:
            continue
        endpoint = fields[5].rsplit("/", 1)[0] if "/" in fields[5] else fields[5]
        value = float(fields[4]) * 1000.0
        table = slacks[fields[2]]
        table[endpoint] = min(value, table.get(endpoint, value))
    if not slacks["setup"] or not slacks["hold"]:
        fail(f"{path}: no setup or hold slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_reports", type=pathlib.Path)
    parser.add_argument("signoff_run", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flow_file = args.flow_reports / f"final_{mode}_{corner.lower()}_paths.rpt"
            signoff_file = args.signoff_run / "timing" / mode / corner / "sta.tsv"
            if not flow_file.exists() and not signoff_file.exists():
                continue
            flow = flow_worst(flow_file)
            signoff = signoff_slacks(signoff_file)
            for check in ("setup", "hold"):
                endpoint, flow_slack = flow[check]
                name = endpoint.replace("\\", "")
                if name not in signoff[check]:
                    fail(f"{mode} {corner} {check}: sign-off has no slack at {name}")
                there = signoff[check][name]
                worst_name, worst = min(signoff[check].items(), key=lambda item: item[1])
                rows.append((mode, corner, check, name, flow_slack, there, worst_name, worst))

    if not rows:
        fail("no mode and corner found in both runs")
    print(f"{'mode':<6}{'corner':<7}{'check':<6}{'flow':>8}{'sign-off':>10}{'diff':>7}{'WNS':>8}  flow's worst endpoint; sign-off's worst")
    largest = 0.0
    for mode, corner, check, name, flow_slack, there, worst_name, worst in rows:
        difference = flow_slack - there
        largest = max(largest, abs(difference), abs(flow_slack - worst))
        print(f"{mode:<6}{corner:<7}{check:<6}{flow_slack:8.1f}{there:10.1f}{difference:7.1f}{worst:8.1f}  {name}; {worst_name}")
    verdict = "within" if largest <= LIMIT_PS else "beyond"
    print(f"largest difference {largest:.1f} ps, {verdict} {LIMIT_PS:g} ps")
    sys.exit(0 if largest <= LIMIT_PS else 1)


if __name__ == "__main__":
    main()
