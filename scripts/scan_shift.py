#!/usr/bin/env python3
"""usage: scan_shift.py OUT NETLIST [NETLIST ...]

The first netlist is the level under test, and later ones give the hardened blocks
that it instantiates.
"""

import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
# spare flops wait with their clock tied low for a metal-only change and belong to no chain
SPARE = re.compile(r"^spare_")


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.spares = 0


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError("%s: expected %s, found %s near token %d" % (path, expected, token, position))
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else None

    def bits(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += bits(module)
                if take() == "}":
                    return result
        if "'" in token:
            return [token]
        name = token
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width is not None:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = bits(module)
                take("=")
                right = bits(module)
                take(";")
                module.aliases += list(zip(left, right))
            else:
                cell = keyword
                name = take()
                pins = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else bits(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


class Netlist:
    """Loads of every net of one module, with assigned nets joined."""

    def __init__(self, module, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            if self.root(left) != self.root(right):
                self.parent[self.root(left)] = self.root(right)
        self.loads = {}
        self.drivers = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                self.connect(pins, "SI", "QN", ("flop", name, cell))
            elif BUFFER.match(cell):
                self.connect(pins, "A", "Y", ("buffer", name, cell))
            elif INVERTER.match(cell):
                self.connect(pins, "A", "Y", ("inverter", name, cell))
            elif LATCH.match(cell):
                self.connect(pins, "D", "Q", ("buffer", name, cell))
            elif cell in blocks:
                block = blocks[cell]
                for port in ("scan_in", "scan_out"):
                    high, low = block.module.ranges.get(port, (0, 0))
                    bits = []
                    for offset, net in enumerate(pins.get(port, [])):
                        bits.append((high - offset if high >= low else high + offset, net))
                    for pin, nets in pins.items():
                        found = re.match(r"%s\[(\d+)\]$" % port, pin)
                        if found and nets:
                            bits.append((int(found.group(1)), nets[0]))
                    for index, net in bits:
                        if port == "scan_in":
                            self.loads.setdefault(self.root(net), []).append(("block", name, cell, index))
                        else:
                            self.drivers[(name, index)] = self.root(net)
        for port, direction in module.ports.items():
            if port == "scan_out" and direction == "output":
                for net in self.port_bits(port):
                    self.loads.setdefault(self.root(net), []).append(("port", net))

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def port_bits(self, port):
        if port not in self.module.ranges:
            return [port]
        high, low = self.module.ranges[port]
        return ["%s[%d]" % (port, index) for index in range(min(high, low), max(high, low) + 1)]

    def connect(self, pins, input_pin, output_pin, element):
        if pins.get(input_pin):
            self.loads.setdefault(self.root(pins[input_pin][0]), []).append(element + (0,))
        if pins.get(output_pin):
            self.drivers[(element[1], 0)] = self.root(pins[output_pin][0])

    def next_elements(self, net, inverted, seen):
        """Scan elements that a net reaches through buffers, inverters and lockup latches."""
        found = []
        for load in self.loads.get(net, []):
            if load[0] in ("buffer", "inverter"):
                if load[1] in seen:
                    continue
                seen.add(load[1])
                output = self.drivers.get((load[1], 0))
                if output is not None:
                    found += self.next_elements(output, inverted ^ (load[0] == "inverter"), seen)
            else:
                found.append((load, inverted))
        return found


def trace(module, blocks):
    """Return one chain a scan_in bit: (input, output, length, inverted, steps)."""
    netlist = Netlist(module, blocks)
    chains = []
    errors = []
    for start in netlist.port_bits("scan_in"):
        net = netlist.root(start)
        length = 0
        inverted = False
        steps = []
        visited = set()
        while True:
            reached = netlist.next_elements(net, inverted, set())
            if len(reached) != 1:
                last = steps[-1] if steps else start
                if reached:
                    names = ", ".join(str(element[0][1]) for element in reached[:4])
                    errors.append("%s forks after %s into %s" % (start, last, names))
                else:
                    errors.append("%s ends after %d flops at %s, which reaches no scan input" % (start, length, last))
                break
            (element, inverted) = reached[0]
            if element[0] == "port":
                chains.append((start, element[1], length, inverted, steps))
                break
            if element[1] in visited and element[0] == "flop":
                errors.append("%s loops back to %s" % (start, element[1]))
                break
            visited.add(element[1])
            if element[0] == "flop":
                length += 1
                inverted = not inverted
                steps.append(element[1])
                net = netlist.drivers.get((element[1], 0))
            else:
                _, name, cell, index = element
                inner = blocks[cell].chains.get(index)
                if inner is None:
                    errors.append("%s enters %s at scan_in[%d], which has no chain" % (start, name, index))
                    break
                length += inner[2]
                inverted ^= inner[3]
                steps.append("%s/scan_in[%d]" % (name, index))
                net = netlist.drivers.get((name, bit_index(inner[1])))
            if net is None:
                errors.append("%s stops at %s, whose output drives no net" % (start, steps[-1]))
                break

    chained = {step for chain in chains for step in chain[4]}
    spares = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell) and SPARE.match(name)]
    stitched = [name for name in spares if name in chained]
    if stitched:
        errors.append("%d spare flops are on a chain, such as %s" % (len(stitched), ", ".join(stitched[:3])))
    loose = [name for cell, name, _ in module.instances
             if SCAN_FLOP.match(cell) and name not in chained and not SPARE.match(name)]
    if loose and not errors:
        errors.append("%d scan flops are on no chain, such as %s" % (len(loose), ", ".join(loose[:3])))
    module.spares = len(spares)
    return chains, errors


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = {bit_index(chain[0]): chain for chain in chains}


def cell_models(out, flavours):
    """The kit's models, one copy for each threshold voltage that the netlists use."""
    # flops and latches get 20 ps from clock to output: with ideal clocks and gates of no
    # delay, a flop behind more clock buffers would otherwise take its neighbour's new value
    sources = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
    project_models = set()
    for name in os.listdir(os.path.join(REPOSITORY, "tb", "models")):
        project_models.add(os.path.splitext(name)[0])
    path = os.path.join(out, "cells.v")
    with open(path, "w") as handle:
        for flavour in sorted(flavours):
            for source in sources:
                with open(os.path.join(CELL_MODELS, source)) as model:
                    text = model.read()
                text = re.sub(r"(\n\s*buf) \((QN?), (int_fwire_IQN?)\);", r"\1 #0.02 (\2, \3);", text)
                text = text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
                for name in project_models:
                    text = re.sub(r"\nmodule %s\b.*?\nendmodule" % re.escape(name), "\n", text, flags=re.S)
                if source == "empty.v":
                    text = "`timescale 1ns/10ps\n" + text
                handle.write(text + "\n")
    return path


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    modules = parse(sys.argv[2])
    top = list(modules)[-1]
    for path in sys.argv[3:]:
        for name, module in parse(path).items():
            modules.setdefault(name, module)
    flavours = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            found = re.search(r"_ASAP7_75t_(\w+)$", cell)
            if found:
                flavours.add(found.group(1))

    blocks = {}
    failed = False
    for name, module in modules.items():
        if name == top:
            continue
        chains, errors = trace(module, {})
        blocks[name] = Block(module, chains)
        for message in errors:
            print("SCAN ERROR %s: %s" % (name, message))
            failed = True
    chains, errors = trace(modules[top], blocks)
    for message in errors:
        print("SCAN ERROR %s: %s" % (top, message))
        failed = True

    for name, module in modules.items():
        print("%s: %d spare flops on no chain" % (name, module.spares))
    print("%-14s %-14s %7s %9s" % ("scan_in", "scan_out", "flops", "inverted"))
    for start, end, length, inverted, _ in chains:
        print("%-14s %-14s %7d %9s" % (start, end, length, "yes" if inverted else "no"))
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for start, end, length, inverted, steps in chains:
            handle.write("%s %s %d %d %s\n" % (start, end, length, inverted, " ".join(steps)))
    if failed or not chains:
        print("SCAN FAIL chains could not be traced")
        return 1

    width = len(Netlist(modules[top], blocks).port_bits("scan_in"))
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write("localparam int WIDTH = %d;\n" % width)
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int LONGEST = %d;\n" % max(chain[2] for chain in chains))
        for name, column in (("chain_input", [bit_index(chain[0]) for chain in chains]),
                             ("chain_output", [bit_index(chain[1]) for chain in chains]),
                             ("chain_length", [chain[2] for chain in chains]),
                             ("chain_inverted", [int(chain[3]) for chain in chains])):
            handle.write("int %s [CHAINS] = '{%s};\n" % (name, ", ".join(str(value) for value in column)))

    models = cell_models(out, flavours)
    macros = [os.path.join(REPOSITORY, "tb", "models", name)
              for name in sorted(os.listdir(os.path.join(REPOSITORY, "tb", "models")))]
    program = os.path.join(out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", "-I", out]
    if top == "enschede_mf":
        command.append("-DSCAN_TOP")
    command += [models] + macros + sys.argv[2:] + [os.path.join(REPOSITORY, "tb", "scan_shift_tb.sv")]
    with open(os.path.join(out, "compile.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            print("SCAN FAIL compile, see %s" % log.name)
            return 1
    result = subprocess.run(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "shift.log"), "w") as log:
        log.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("chain", "SCAN"))]
    print("\n".join(lines))
    if result.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
        if not lines or not lines[-1].startswith("SCAN FAIL"):
            print("SCAN FAIL simulation did not finish, see %s" % log.name)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
