#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

TOP = "vdcm_decoder"
SCAN_OUTPUT = "scan_out"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)\w*_ASAP7_75t_\w+$")


def strip_scan_output(text):
    """Turn the scan output port into an internal net, so the chains are not compared."""
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"job.py: no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"job.py: {TOP} has no port {SCAN_OUTPUT}")
    ports.remove(SCAN_OUTPUT)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + SCAN_OUTPUT + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + SCAN_OUTPUT + ";", text, count=1)
    if count != 1:
        sys.exit(f"job.py: no output declaration of {SCAN_OUTPUT}")
    return text


def physical_masters(text):
    """Cells that have no function (taps, fill, decap), which eqcheck must leave out."""
    masters = set()
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        if PHYSICAL_CELLS.match(match.group(1)):
            masters.add(match.group(1))
    return sorted(masters)


def golden_x(findings):
    """An x in the reference may take any value only where the RTL leaves it open."""
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    return "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dir", required=True, help="job folder; the reference is in DIR/in")
    parser.add_argument("--hints", help="hints folder written by synthesis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    job_dir = Path(args.dir).resolve()
    inputs = job_dir / "in"
    netlist = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(strip_scan_output(netlist))

    hints = []
    if args.hints and (Path(args.hints) / "hints.lec").is_file():
        shutil.copytree(args.hints, inputs / "hints", dirs_exist_ok=True)
        hints = ["in/hints"]

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: " + quoted(str(Path(lib).resolve()) for lib in args.libs),
        "mode: replace",
        f"golden_x: {golden_x(inputs / 'reference.found')}",
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        # With two asynchronous clocks the pulse guard would refuse every crossing
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        lines.append("hints: " + quoted(hints))
    ignored = physical_masters(netlist)
    if ignored:
        lines.append("ignored_cells: " + quoted(ignored))
    (job_dir / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
