#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
OWN_MODELS = os.path.join(ROOT, "tb/models")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CHECK_BITS = 64                                 # shortest stretch of output compared
PERIOD_NS = 10                                  # scan shift at 100 MHz


# NETLIST PARSING

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<literal>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}                         # name -> (direction, bits, MSB first)
        self.ranges = {}
        self.instances = []                     # (master, name, {pin: [bits, MSB first]})
        self.assigns = []


def bits_of(name, declared):
    if name in declared:
        high, low = declared[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}' but found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "literal":
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(number, "b")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return bits_of(value, module.ranges)

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value != ",":
                        module.port_order.append(value)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                kind = self.peek()
                if kind in ("wire", "reg"):
                    self.take()
                declared = self.range()
                while True:
                    name = self.take()
                    if declared:
                        module.ranges[name] = declared
                    module.ports[name] = (word, bits_of(name, module.ranges))
                    if self.take() == ";":
                        break
            elif word in ("wire", "tri", "supply0", "supply1"):
                declared = self.range()
                while True:
                    name = self.take()
                    if declared:
                        module.ranges[name] = declared
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            elif self.peek() == "#":
                self.skip_statement()
            elif self.items[self.position][0] == "name":
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((word, name, pins))
            else:
                self.skip_statement()


def read_netlist(path, top=None):
    with open(path) as handle:
        modules = Parser(handle.read()).modules()
    if not modules:
        raise ValueError(f"no module in {path}")
    if top is None:
        names = {module.name for module in modules.values()}
        used = {master for module in modules.values() for master, _, _ in module.instances}
        roots = sorted(names - used)
        if len(roots) != 1:
            raise ValueError(f"{path} holds {len(roots)} top modules ({roots}); give --top")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    return modules[top]


def read_header(path):
    # Only the ports of a block are needed, so its netlist is read up to the first instance.
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line)
            if ");" in line:
                break
        for line in handle:
            if line.strip() and not re.match(r"\s*(input|output|inout|wire)\b", line):
                break
            lines.append(line)
    modules = Parser("".join(lines) + "\nendmodule\n").modules()
    if len(modules) != 1:
        raise ValueError(f"no module header in {path}")
    return next(iter(modules.values()))


# CELL LIBRARY

def module_blocks(path):
    with open(path) as handle:
        text = handle.read()
    blocks = {}
    for match in re.finditer(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", text, flags=re.S | re.M):
        blocks[match.group(2)] = (match.group(1), match.group(0).strip())
    return blocks


def port_directions(block):
    directions = {}
    for match in re.finditer(r"^\s*(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([^;]*);", block, flags=re.M):
        for name in match.group(2).split(","):
            if name.strip():
                directions[name.strip()] = match.group(1)
    return directions


class Library:
    def __init__(self, blocks=()):
        self.known = {}
        self.kit = {}
        self.kit_sequential = set()
        for path in sorted(glob.glob(os.path.join(KIT_MODELS, "*.v"))):
            if os.path.basename(path) == "dff.v":   # the flow's stand-ins for kit flops
                continue
            for name, entry in module_blocks(path).items():
                self.kit[name] = entry
                if "_SEQ_" in os.path.basename(path) and entry[0] == "module":
                    self.kit_sequential.add(name)
        if not self.kit:
            raise FileNotFoundError(f"no cell models under {KIT_MODELS}")
        self.own = {}
        self.own_files = {}
        for path in sorted(glob.glob(os.path.join(OWN_MODELS, "*.v"))):
            with open(path) as handle:
                text = handle.read()
            for name, entry in module_blocks(path).items():
                self.own[name] = port_directions(entry[1])
                self.own_files[name] = path
            # Modules written through a macro, one per use
            template = re.search(r"`define\s+(\w+)\(\w+\)(.*?)^\s*$", text, flags=re.S | re.M)
            if template:
                directions = port_directions(template.group(2).replace("\\\n", "\n").replace("\\", ""))
                for name in re.findall(r"`" + template.group(1) + r"\((\w+)\)", text):
                    self.own[name] = directions
                    self.own_files[name] = path
        self.blocks = {}
        for module in blocks:
            self.blocks[module.name] = module

    def kit_name(self, master):
        return VT_SUFFIX.sub("_ASAP7_75t_R", master)

    def directions(self, master):
        if master not in self.known:
            name = self.kit_name(master)
            if master in self.own:
                self.known[master] = self.own[master]
            elif master in self.blocks:
                self.known[master] = {port: entry[0] for port, entry in self.blocks[master].ports.items()}
            elif name in self.kit:
                self.known[master] = port_directions(self.kit[name][1])
            else:
                self.known[master] = None
        return self.known[master]

    def is_sequential(self, master):
        return self.kit_name(master) in self.kit_sequential and not master.startswith("ICG")


# CONNECTIVITY

class Design:
    def __init__(self, module, library, scan_in, scan_out, scan_enable):
        self.module = module
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)

        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.unknown = set()
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for master, name, pins in module.instances:
            directions = library.directions(master)
            if directions is None:
                self.unknown.add(master)
                directions = {}
            connections = {}
            for pin, bits in pins.items():
                nets = [self.find(bit) for bit in bits]
                width = len(nets)
                for index, net in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    connections[key] = net
                    if net.startswith("1'b"):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
            self.instances[name] = (master, connections)

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # A constant or a port keeps its name.
        if left.startswith("1'b") or left.split("[")[0] in self.module.ports:
            self.alias[right] = left
        else:
            self.alias[left] = right

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_scan_flop(self, name):
        connections = self.instances[name][1]
        return "SI" in connections and "SE" in connections and ("QN" in connections or "Q" in connections)

    def is_block(self, name):
        return self.master(name) in self.library.blocks

    def is_sequential(self, name):
        return self.is_scan_flop(name) or self.library.is_sequential(self.master(name))

    def repeater(self, name):
        """Inversion of a single-input, single-output cell, or None for any other cell."""
        master = self.master(name)
        if master in self.library.blocks:
            return None
        connections = self.instances[name][1]
        if set(connections) != {"A", "Y"}:
            return None
        if master.startswith(("INV", "CKINV")):
            return 1
        if master.startswith(("BUF", "HB")):
            return 0
        return None

    # CLOCK OF A FLOP
    # Back from the clock pin through repeaters and clock gates to a port,
    # or to the first other driver. An odd count of inverters is a falling edge.
    def clock_of(self, name):
        net = self.pin(name, "CLK")
        inverted = 0
        for _ in range(64):
            if net is None:
                return "unclocked"
            if net.startswith("1'b"):
                return f"tied {net}"
            source = self.driver.get(net)
            if source is None:
                return "undriven"
            owner, pin = source
            if owner == "port":
                return pin + (" falling" if inverted else "")
            inversion = self.repeater(owner)
            if inversion is not None:
                inverted ^= inversion
                net = self.pin(owner, "A")
            elif pin == "GCLK":
                net = self.pin(owner, "CLK")
            else:
                return f"{owner}/{pin}" + (" falling" if inverted else "")
        return "too deep"

    def scan_ports(self, which):
        direction, bits = self.module.ports.get(which, (None, []))
        return sorted(bits, key=lambda bit: int(bit.rsplit("[", 1)[1][:-1]) if "[" in bit else 0)

    # CHAIN TRACING
    # Every scan cell that a net reaches through repeaters: scan inputs of
    # flops, scan inputs of blocks and scan output ports, each with the
    # inversion on the way.
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner == "port":
                    if pin.split("[")[0] == self.scan_out:
                        found.append(("port", pin, inverted))
                    continue
                if pin == "SI" and self.is_scan_flop(owner):
                    found.append(("flop", owner, inverted))
                elif self.is_block(owner) and pin.startswith("scan_in"):
                    found.append(("block", (owner, pin), inverted))
                else:
                    inversion = self.repeater(owner)
                    if inversion is not None:
                        pending.append((self.pin(owner, "Y"), inverted ^ inversion))
        return found

    def trace(self, scan_in):
        chain = Chain(scan_in)
        net = self.find(scan_in)
        visited = set()
        while True:
            following = self.successors(net)
            if len(following) != 1:
                where = chain.flops[-1] if chain.flops else scan_in
                if following:
                    chain.fault = f"forks after {where} into {len(following)} scan inputs or outputs"
                elif chain.flops or chain.blocks:
                    chain.fault = f"ends after {where} without reaching a scan output"
                else:
                    chain.fault = f"{scan_in} reaches no scan flop, block or scan output"
                return chain
            kind, item, inverted = following[0]
            chain.parity ^= inverted
            if kind == "port":
                chain.scan_out = item
                return chain
            if item in visited:
                chain.fault = "the chain closes on itself"
                return chain
            visited.add(item)
            if kind == "block":
                owner, pin = item
                chain.blocks.append(f"{owner}/{pin}")
                net = self.pin(owner, pin.replace("scan_in", "scan_out", 1))
                if net is None:
                    chain.fault = f"{owner} has no {pin.replace('scan_in', 'scan_out', 1)}"
                    return chain
                continue
            chain.flops.append(item)
            if self.pin(item, "QN") is not None:
                net = self.pin(item, "QN")
                chain.parity ^= 1
            else:
                net = self.pin(item, "Q")
            if net is None:
                chain.fault = f"{item} drives nothing"
                return chain


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.blocks = []
        self.parity = 0
        self.fault = None
        self.clocks = set()


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s+scan_in\s+(\S+)\s+scan_out\s+(\S+)\s*$", line)
            if match:
                current = {"clock": match.group(2), "length": int(match.group(3)),
                           "scan_in": match.group(4), "scan_out": match.group(5), "flops": []}
                chains[current["scan_in"]] = current
            elif line.startswith(" ") and current is not None:
                current["flops"].append(line.strip())
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: {chain['scan_in']} lists {len(chain['flops'])} flops, header says {chain['length']}")
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def trace_all(design):
    chains = [design.trace(port) for port in design.scan_ports(design.scan_in)]
    for chain in chains:
        chain.clocks = {design.clock_of(flop) for flop in chain.flops}
    return chains


def load_design(netlist, top=None, blocks=(), scan_in="scan_in", scan_out="scan_out", scan_enable="scan_en"):
    block_modules = []
    for path in blocks:
        block_modules.append(read_header(path))
    library = Library(block_modules)
    module = read_netlist(netlist, top)
    return Design(module, library, scan_in, scan_out, scan_enable)


# SIMULATION FILES

def write_library(design, path):
    library = design.library
    masters = sorted({master for master, _ in design.instances.values()})
    own_files = set()
    texts = []
    missing = []
    for master in masters:
        if master in library.own:
            own_files.add(library.own_files[master])
            continue
        if master in library.blocks:
            texts.append(block_stub(library.blocks[master], design.scan_in, design.scan_out))
            continue
        name = library.kit_name(master)
        # With scan_en high a clock gate's latch stays open, so only the
        # flops and latches on the chains need models of their own.
        if name in library.kit_sequential and not master.startswith("ICG"):
            missing.append(f"{master} (the kit's model updates through zero-delay primitives)")
            continue
        if name not in library.kit:
            missing.append(f"{master} (no model)")
            continue
        texts.append(re.sub(r"^(\s*module\s+)" + re.escape(name) + r"\b", r"\g<1>" + master, library.kit[name][1]))
    if missing:
        raise RuntimeError("no model the simulation can use for: " + ", ".join(missing))
    primitives = [entry[1] for entry in library.kit.values() if entry[0] == "primitive"]
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n\n".join(primitives + texts) + "\n")
    return sorted(own_files)


def block_stub(module, scan_in, scan_out):
    # A block's own chains are proved at its level: here each scan input
    # passes straight to the scan output of the same index.
    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        direction, bits = module.ports[name]
        width = f"[{module.ranges[name][0]}:{module.ranges[name][1]}] " if name in module.ranges else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  assign {scan_out} = {scan_in};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_bench(design, clock_ports, cycles, width, path):
    module = design.module
    connections = []
    for name in module.port_order:
        direction, bits = module.ports[name]
        if name == design.scan_in:
            connections.append(f".{name}(scan_in)")
        elif name == design.scan_out:
            connections.append(f".{name}(scan_out)")
        elif name == design.scan_enable:
            connections.append(f".{name}(1'b1)")
        elif name in clock_ports:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            connections.append(f".{name}({len(bits)}'d0)")
        else:
            connections.append(f".{name}()")
    ports = ",\n    ".join(connections)
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock = 1'b0;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  integer cycle;
  integer response;

  {module.name} dut (
    {ports});

  // Scan input set after the falling edge, output read just before the rising one.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS // 2 - 1} $fdisplay(response, "%b", scan_out);
      #1 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(bench)


def run(command, folder, log, timeout):
    with open(os.path.join(folder, log), "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} ran past {timeout} s (see {os.path.join(folder, log)})")
    if result.returncode != 0:
        with open(os.path.join(folder, log)) as handle:
            tail = handle.read()[-3000:]
        raise RuntimeError(f"{command[0]} exited with {result.returncode}:\n{tail}")


def simulate(design, netlist, chains, expected, folder, seed, timeout):
    os.makedirs(folder, exist_ok=True)
    width = len(design.scan_ports(design.scan_in))
    out_width = len(design.scan_ports(design.scan_out))
    if width == 0 or out_width != width:
        raise RuntimeError(f"{width} scan inputs and {out_width} scan outputs")
    longest = max([entry[0] for entry in expected.values()] + [0])
    cycles = longest + 2 * CHECK_BITS + 64

    clock_ports = set()
    for chain in chains:
        for clock in chain.clocks:
            port = clock.split()[0].split("[")[0]
            if port in design.module.ports and design.module.ports[port][0] == "input":
                clock_ports.add(port)

    generator = random.Random(seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")

    own_files = write_library(design, os.path.join(folder, "cells.v"))
    write_bench(design, clock_ports, cycles, width, os.path.join(folder, "bench.v"))
    command = ["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench", "bench.v", os.path.abspath(netlist),
               "cells.v"] + own_files
    run(command, folder, "compile.log", timeout)
    response_path = os.path.join(folder, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    run(["vvp", "-n", "bench.vvp"], folder, "run.log", timeout)

    with open(response_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise RuntimeError(f"{response_path} holds {len(lines)} lines, expected {cycles} of {width} bits")
    outputs = {}
    for bit in range(width):
        outputs[f"{design.scan_out}[{bit}]"] = "".join(line[width - 1 - bit] for line in lines).lower()
    inputs = {f"{design.scan_in}[{bit}]": "".join(map(str, streams[bit])) for bit in range(width)}
    return inputs, outputs, cycles


def measure(sent, received):
    """The delay and inversion at which the output repeats the input, or None."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(0, len(sent) - CHECK_BITS + 1):
        tail = received[delay:]
        if tail == sent[:len(sent) - delay]:
            return delay, 0
        if tail == flipped[:len(sent) - delay]:
            return delay, 1
    return None


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def line(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="module to simulate; default: the one no other module instantiates")
    parser.add_argument("--chains", help="chain order written by the flow; default: the chains traced in the netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block whose chains are proved at its own level")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--work", default="build/checks/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.block + ([arguments.chains] if arguments.chains else []):
        if not os.path.exists(path):
            sys.exit(f"FAIL scan shift: missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"FAIL scan shift: {tool} is not on the path")

    try:
        design = load_design(arguments.netlist, arguments.top, arguments.block)
        planned = read_chain_file(arguments.chains) if arguments.chains else None
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL scan shift: {error}")
    report = Report()
    if design.unknown:
        report.line(False, "models", f"masters with no known pins: {sorted(design.unknown)}")
    if design.scan_enable not in design.module.ports:
        report.line(False, "scan enable", f"no port {design.scan_enable}")
    chains = trace_all(design)
    print(f"{design.module.name}: {len(design.instances)} instances, {len(chains)} scan inputs")

    # STRUCTURE
    on_chain = {}
    for chain in chains:
        for flop in chain.flops:
            on_chain.setdefault(flop, []).append(chain.scan_in)
    sequential = [name for name in design.instances if design.is_sequential(name) and not design.is_block(name)]
    # Spare flops stay off the chains by the plan of metal-only changes, and so do those that a change
    # has taken; the rest must all be on a chain.
    spares = sorted(name for name in sequential if name.startswith("spare_") and name not in on_chain)
    sequential = [name for name in sequential if name not in spares]
    off_chain = sorted(name for name in sequential if name not in on_chain)
    twice = sorted(name for name, ports in on_chain.items() if len(ports) > 1)
    report.line(not off_chain, "coverage", f"{len(sequential) - len(off_chain)} of {len(sequential)} flops on a chain"
                + (f", off every chain: {off_chain[:6]}{' ...' if len(off_chain) > 6 else ''}" if off_chain else "")
                + f"; {len(spares)} spare flops left off by plan")
    if twice:
        report.line(False, "coverage", f"flops on more than one chain: {twice[:6]}")

    expected = {}
    for chain in chains:
        name = f"chain {chain.scan_in}"
        if chain.fault:
            report.line(False, name, chain.fault)
            continue
        clocks = sorted(chain.clocks)
        through = f", through {', '.join(chain.blocks)} (checked at its own level)" if chain.blocks else ""
        if not chain.flops and not chain.blocks:
            report.line(False, name, f"reaches {chain.scan_out} with no scan cell on the way")
            continue
        if len(clocks) > 1 or any(" " in clock or "/" in clock or clock.startswith(("tied", "un")) for clock in clocks):
            report.line(False, name, f"clocks {clocks}")
        if len(chain.flops) > arguments.max_length:
            report.line(False, name, f"{len(chain.flops)} flops, limit {arguments.max_length}")
        length = len(chain.flops)
        if planned is not None:
            plan = planned.pop(chain.scan_in, None)
            if plan is None:
                report.line(False, name, "not in the chain file")
                continue
            if plan["scan_out"] != chain.scan_out or plan["flops"] != chain.flops:
                differs = next((index for index, (a, b) in enumerate(zip(plan["flops"], chain.flops)) if a != b),
                               min(len(plan["flops"]), len(chain.flops)))
                report.line(False, name, f"netlist differs from the chain file from flop {differs}: "
                            f"{len(chain.flops)} flops to {chain.scan_out}, file {plan['length']} to {plan['scan_out']}")
            length = plan["length"]
            output = plan["scan_out"]
        else:
            output = chain.scan_out
        expected[chain.scan_in] = (length, chain.parity, output, clocks, through)
    if planned:
        report.line(False, "chain file", f"chains not found in the netlist: {sorted(planned)}")

    # SIMULATION
    try:
        inputs, outputs, cycles = simulate(design, arguments.netlist, chains, expected, arguments.work,
                                           arguments.seed, arguments.timeout)
    except (RuntimeError, OSError) as error:
        report.line(False, "simulation", str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        sys.exit(1)
    print(f"simulated {cycles} shift cycles at {PERIOD_NS} ns with scan_en high, in {arguments.work}")
    for scan_in, (length, parity, output, clocks, through) in expected.items():
        name = f"shift {scan_in}"
        received = outputs.get(output)
        if received is None:
            report.line(False, name, f"no output {output}")
            continue
        found = measure(inputs[scan_in], received)
        sense = "inverted" if parity else "true"
        if found is None:
            unknown = received[length:].count("x") + received[length:].count("z")
            report.line(False, name, f"{output} never repeats the input ({unknown} unknown bits after {length} cycles)")
        elif found != (length, parity):
            delay, measured = found
            why = "too long" if delay > length else "too short" if delay < length else "wrong sense"
            report.line(False, name, f"{output} repeats the input after {delay} cycles "
                        f"{'inverted' if measured else 'true'}, expected {length} {sense} ({why})")
        else:
            flops = f"{length} flops on {'/'.join(clocks)}" if length else "no flop of this level"
            report.line(True, name, f"{flops}{through}, out at {output} after {length} cycles, {sense}")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
