#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

# PORT BUDGETS
# Delay left to the outside of the block, in ps, from the specification's
# targets. These hold at every speed grade. The clock periods and the scan
# budgets follow the grade and are read from its functional SDC.
BUDGETS = [
    ("fm_*", 500.0),
    ("pt_*", 400.0),
    ("re_*", 400.0),
    ("so_*", 450.0),
    ("ahb_*", 2000.0),
    ("hresetn", 2000.0),
]
NOT_BUDGETED = {
    "scan_en": "held at 0 by case analysis in func",
    "rst_n": "asynchronous, enters only the reset synchronizer and is bounded by set_max_delay",
}
CLOCKS = {"clk", "hclk"}
SLEW_LIMIT = 40.0                  # table rows and columns read, in ps of transition
PORT_LOAD = 4.0                    # fF, the load of the sign-off configuration


def fail(message):
    print(f"FAIL port budgets: {message}")
    sys.exit(1)


# LIBERTY
# Groups become dicts with 'kind', 'args', 'attrs' and 'groups'.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            fail(f"cannot read the Liberty text near: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment is not None or (symbol is None and string is None and word is None):
            continue
        yield string[1:-1] if string is not None else (symbol or word)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def group(kind, args):
        nonlocal index
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while index < len(stream):
            word = stream[index]
            index += 1
            if word == "}":
                return node
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                index += 1
                node["attrs"][word] = " ".join(value)
            elif stream[index] == "(":
                index += 1
                values = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        values.append(stream[index])
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    node["groups"].append(group(word, values))
                else:
                    if index < len(stream) and stream[index] == ";":
                        index += 1
                    node["attrs"].setdefault(word, values)
            else:
                fail(f"unexpected Liberty token {word!r}")
        fail("the Liberty text ends inside a group")

    if stream[:2] != ["library", "("]:
        fail("the file does not start with a library group")
    index = 2
    name = stream[index]
    index += 3
    return group("library", [name])


def numbers(values):
    return [float(value) for part in values for value in part.replace("\\", "").split(",") if value.strip()]


def table(group, templates):
    values = numbers(group["attrs"].get("values", []))
    template = templates.get(group["args"][0] if group["args"] else "scalar")
    if template is None:
        if len(values) != 1:
            fail(f"table {group['kind']} has no template and {len(values)} values")
        return [0.0], [0.0], values
    first = numbers(group["attrs"].get("index_1", template.get("index_1", ["0"])))
    second = numbers(group["attrs"].get("index_2", template.get("index_2", ["0"])))
    if len(values) != len(first) * len(second):
        fail(f"table {group['kind']} has {len(values)} values for {len(first)} x {len(second)} indices")
    return first, second, values


def worst(group, templates, limit_first, limit_second, pick):
    first, second, values = table(group, templates)
    rows = [i for i, value in enumerate(first) if value <= limit_first] or [0]
    columns = [j for j, value in enumerate(second) if value <= limit_second] or [0]
    return pick(values[i * len(second) + j] for i in rows for j in columns)


def load_columns(second, load):
    covering = [value for value in second if value >= load]
    return covering[0] if covering else second[-1]


def read_model(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    library = parse(text)
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            templates[group["args"][0]] = {key: group["attrs"][key] for key in ("index_1", "index_2") if key in group["attrs"]}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attrs"].setdefault("direction", group["attrs"].get("direction"))
                    pins.append(member)
    return templates, pins


# FUNCTIONAL SDC
WORD = re.compile(r'\{[^{}]*\}|\[[^\[\]]*\]|"[^"]*"|\S+')


def sdc_commands(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield WORD.findall(line)


def read_sdc(path):
    periods = {}
    clock_words = {}
    scan_budgets = {}
    for words in sdc_commands(path):
        if words[0] == "create_clock":
            options = dict(zip(words[1:-1], words[2:]))
            name = options.get("-name")
            if name is None:
                fail(f"{path}: create_clock without -name: {' '.join(words)}")
            try:
                period = float(options.get("-period", "missing"))
            except ValueError:
                fail(f"{path}: create_clock -name {name} has no numeric -period: {' '.join(words)}")
            if name in periods:
                fail(f"{path}: clock {name} is created twice")
            periods[name] = period
        elif words[0] == "set" and len(words) == 3:
            match = re.fullmatch(r"\[(?:at_mean_arrival|get_clocks)\s+(\w+)\]", words[2])
            if match:
                clock_words["$" + words[1]] = match.group(1)
        elif words[0] == "set_port_budget" and any("scan_in" in word or "scan_out" in word for word in words[3:]):
            if len(words) != 5 or words[1] not in clock_words:
                fail(f"{path}: cannot read the clock of: {' '.join(words)}")
            clock = clock_words[words[1]]
            try:
                budget = float(words[2])
            except ValueError:
                fail(f"{path}: the scan budget on {clock} is not a number ({words[2]})")
            if scan_budgets.setdefault(clock, budget) != budget:
                fail(f"{path}: scan ports on {clock} have two budgets, {scan_budgets[clock]:g} and {budget:g} ps")

    for clock in sorted(CLOCKS):
        if clock not in periods:
            fail(f"{path}: no create_clock -name {clock} -period, so its period is unknown")
        if clock not in scan_budgets:
            fail(f"{path}: no set_port_budget for the scan ports on {clock}")
    return periods, scan_budgets


def budget_of(port, clock, scan_budgets):
    if port.startswith("scan_"):
        return scan_budgets.get(clock)
    for pattern, budget in BUDGETS:
        if fnmatch.fnmatchcase(port, pattern):
            return budget
    return None


def unconstrained_ports(config):
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {config}: {error.strerror}")
    names = dict(NOT_BUDGETED)
    for entry in settings.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                names[name] = entry.get("reason", entry["what"])
    return names


def check(path, config, periods, scan_budgets):
    templates, pins = read_model(path)
    untimed = unconstrained_ports(config)

    # Clock insertion bounds of each clock, over clock slews up to the limit
    insertion = {}
    for pin in pins:
        name = pin["args"][0]
        if name not in CLOCKS:
            continue
        for arc in pin["groups"]:
            kind = arc["attrs"].get("timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for group in arc["groups"]:
                if group["kind"] == "cell_rise":
                    pick = min if kind.startswith("min") else max
                    insertion[(name, kind[:3])] = worst(group, templates, SLEW_LIMIT, 0.0, pick)
    for clock in CLOCKS:
        for side in ("min", "max"):
            if (clock, side) not in insertion:
                fail(f"{path}: no {side}_clock_tree_path arc on {clock}")

    rows = []
    faults = []
    for pin in pins:
        port = pin["args"][0]
        direction = pin["attrs"].get("direction")
        if port in CLOCKS:
            continue
        reason = untimed.get(port, untimed.get(re.sub(r"\[\d+\]$", "", port)))
        if port in NOT_BUDGETED:
            rows.append((port, direction, "-", None, None, None, None, f"not judged: {reason}"))
            continue
        arcs = [arc for arc in pin["groups"] if arc["kind"] == "timing"]
        if direction == "input":
            found = [arc for arc in arcs if arc["attrs"].get("timing_type") == "setup_rising"]
        else:
            found = [arc for arc in arcs if arc["attrs"].get("timing_type") == "rising_edge" and "sdf_cond" not in arc["attrs"]]
        if not found:
            if reason is not None:
                rows.append((port, direction, "-", None, None, None, None, f"not timed: {reason}"))
                continue
            faults.append(f"{port} has no {'setup' if direction == 'input' else 'output delay'} arc")
            continue
        for arc in found:
            clock = arc["attrs"].get("related_pin")
            if clock not in periods:
                faults.append(f"{port} is timed against {clock}, not a clock of the block")
                continue
            budget = budget_of(port, clock, scan_budgets)
            if budget is None:
                faults.append(f"{port} has no budget")
                continue
            period = periods[clock]
            if direction == "input":
                value = max(worst(group, templates, SLEW_LIMIT, SLEW_LIMIT, max)
                            for group in arc["groups"] if group["kind"] in ("rise_constraint", "fall_constraint"))
                reference = insertion[(clock, "max")]
                margin = period - budget - reference - value
                kind = "setup"
            else:
                values = []
                for group in arc["groups"]:
                    if group["kind"] in ("cell_rise", "cell_fall"):
                        _, second, _ = table(group, templates)
                        values.append(worst(group, templates, SLEW_LIMIT, load_columns(second, PORT_LOAD), max))
                value = max(values)
                reference = insertion[(clock, "min")]
                margin = period + reference - budget - value
                kind = "output"
            rows.append((port, direction, clock, budget, value, reference, margin, kind))
            if margin < 0:
                faults.append(f"{port} misses its {budget:g} ps budget by {-margin:.1f} ps")
    return rows, faults, insertion


def interface(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix in ("fm_req", "fm_rsp", "pt_in", "pt_out", "re_req", "re_px", "so", "ahb", "scan_in", "scan_out"):
        if base.startswith(prefix):
            return prefix
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/vdcm_decoder.toml")
    parser.add_argument("--sdc", required=True, help="functional SDC of the level, for the clock periods and scan budgets")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    periods, scan_budgets = read_sdc(args.sdc)
    print(f"{args.sdc}:")
    for clock in sorted(CLOCKS):
        share = scan_budgets[clock] / periods[clock]
        print(f"  {clock}: period {periods[clock]:g} ps, scan budget {scan_budgets[clock]:g} ps ({share:.1%} of the period)")

    all_faults = []
    for path in args.models:
        rows, faults, insertion = check(path, args.config, periods, scan_budgets)
        timed = [row for row in rows if row[6] is not None]
        if not timed:
            fail(f"{path}: no port arc was read")
        print(f"{path}: {len(timed)} arcs on {len({row[0] for row in timed})} ports")
        for clock in sorted(CLOCKS):
            print(f"  {clock}: clock tree {insertion[(clock, 'min')]:.1f} to {insertion[(clock, 'max')]:.1f} ps")
        print(f"  {'interface':<10} {'kind':<7} {'budget':>7} {'worst arc':>10} {'margin':>8}  port")
        groups = {}
        for row in timed:
            key = (interface(row[0]), row[7])
            if key not in groups or row[6] < groups[key][6]:
                groups[key] = row
        for (name, kind), row in sorted(groups.items()):
            print(f"  {name:<10} {kind:<7} {row[3]:7.0f} {row[4]:10.1f} {row[6]:8.1f}  {row[0]}")
        reasons = {}
        for row in rows:
            if row[6] is None:
                reasons.setdefault(row[7], []).append(row[0])
        for reason, ports in sorted(reasons.items()):
            print(f"  {len(ports)} ports {reason} ({', '.join(sorted(ports)[:4])}{', ...' if len(ports) > 4 else ''})")
        all_faults.extend(f"{path}: {fault}" for fault in faults)

    if all_faults:
        for fault in all_faults[:20]:
            print(f"  {fault}")
        fail(f"{len(all_faults)} port arcs miss their budgets or cannot be judged")
    print("PASS port budgets: every timed port arc leaves its budget to the outside")


if __name__ == "__main__":
    main()
