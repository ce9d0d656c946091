#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|fakeram)")
BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"FAIL eco cone: {message}")
    sys.exit(1)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    if not directions:
        fail("no pin directions in the LEF files")
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for kind, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = unescape(name)
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        outputs = []
        for pin, net in list(pins.items()):
            if (master, pin) in directions:
                if directions[(master, pin)] == "OUTPUT":
                    outputs.append(pin)
                    driver[net] = (name, pin)
                continue
            # A macro's bus, most significant bit first
            if (master, f"{pin}[0]") not in directions or not net.startswith("{"):
                fail(f"no direction for pin {pin} of {master} ({name})")
            del pins[pin]
            bits = [unescape(bit.strip()) for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
                if directions[(master, f"{pin}[0]")] == "OUTPUT":
                    outputs.append(f"{pin}[{index}]")
                    driver[bit] = (name, f"{pin}[{index}]")
        cells[name] = {"master": master, "pins": pins, "outputs": outputs}
    if not cells:
        fail(f"no instances read from {path}")
    return ports, cells, driver


class Cone:
    def __init__(self, ports, cells, driver, prefix):
        self.ports = ports
        self.cells = cells
        self.driver = driver
        self.prefix = prefix
        self.copied = {}

    def reference(self, net):
        """Where a net of the new netlist comes from, as the layout sees it."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            fail(f"constant {net} in the cone; the change stage has no tie cells")
        if self.ports.get(net) == "input":
            return f"port:{net}"
        if net not in self.driver:
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        cell = self.cells[name]
        if REGISTER.match(cell["master"]):
            return f"register:{name}:{pin}"
        if BUFFER.match(cell["master"]):
            return self.reference(cell["pins"]["A"])
        if name not in self.copied:
            self.copied[name] = None
            inputs = {}
            for input_pin, source in cell["pins"].items():
                if input_pin not in cell["outputs"]:
                    inputs[input_pin] = self.reference(source)
            outputs = {output: f"net:{self.prefix}{cell['pins'][output].strip('_')}" for output in cell["outputs"]}
            self.copied[name] = (cell["master"], inputs, outputs)
        master, inputs, outputs = self.copied[name]
        return outputs[pin]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--prefix", default="eco1_", help="start of every new cell and net name")
    parser.add_argument("--expect-registers", type=int, required=True)
    parser.add_argument("--outputs", nargs="+", required=True, help="output ports that the new registers drive")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    _, base_cells, _ = read_netlist(args.base, directions)
    ports, cells, driver = read_netlist(args.new, directions)

    base_registers = {name for name, cell in base_cells.items() if REGISTER.match(cell["master"])}
    new_registers = sorted(name for name, cell in cells.items()
                           if REGISTER.match(cell["master"]) and name not in base_registers)
    if len(new_registers) != args.expect_registers:
        fail(f"{len(new_registers)} new registers, {args.expect_registers} expected: {new_registers[:6]}")

    cone = Cone(ports, cells, driver, args.prefix)
    rows = []
    for name in new_registers:
        cell = cells[name]
        if set(cell["pins"]) != {"D", "CLK", "QN"}:
            fail(f"register {name} has pins {sorted(cell['pins'])}, not D, CLK and QN")
        if cell["pins"]["CLK"] != "hclk":
            fail(f"register {name} is clocked by {cell['pins']['CLK']}, not hclk")
        rows.append(["register", name, cell["master"], cone.reference(cell["pins"]["D"])])

    # OUTPUTS
    # Every output port that a new register reaches must be named, and each named one must reach one.
    reached = {}

    def registers_behind(net, seen):
        if net in reached:
            return reached[net]
        found = set()
        if net in driver and net not in seen:
            seen.add(net)
            name, _ = driver[net]
            cell = cells[name]
            if REGISTER.match(cell["master"]):
                found.add(name)
            else:
                for pin, source in cell["pins"].items():
                    if pin not in cell["outputs"]:
                        found |= registers_behind(source, seen)
        reached[net] = found
        return found

    changed = []
    for port, kind in sorted(ports.items()):
        if kind != "output":
            continue
        touches = bool(registers_behind(port, set()) & set(new_registers))
        if touches != (port in args.outputs):
            fail(f"output {port} {'reaches' if touches else 'does not reach'} a new register")
        if touches:
            changed.append([port, cone.reference(port)])

    needed = set()

    def mark(reference):
        if reference.startswith("net:"):
            for name, (master, inputs, outputs) in cone.copied.items():
                if reference in outputs.values() and name not in needed:
                    needed.add(name)
                    for source in inputs.values():
                        mark(source)

    for row in rows:
        mark(row[3])
    for port, source in changed:
        mark(source)

    for name in sorted(needed):
        master, inputs, outputs = cone.copied[name]
        pins = [f"{pin}={reference}" for pin, reference in sorted({**inputs, **outputs}.items())]
        rows.append(["cell", args.prefix + name.strip("_"), master] + pins)
    for port, source in changed:
        rows.append(["output", port, source])

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_cone.py from " + args.new + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    cells_copied = len(needed)
    print(f"PASS eco cone: {len(new_registers)} registers, {cells_copied} cells, "
          f"outputs {' '.join(port for port, _ in changed)}")


if __name__ == "__main__":
    main()
