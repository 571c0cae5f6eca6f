import glob
import hashlib
import gzip
import random
import re

# LIBERTY FUNCTIONS

def _translate(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)


def read_functions(patterns):
    """Return {cell: {output pin: python expression over v[input pin]}} and {cell: flop kind}."""
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
                name = cell_match.group(1)
                start = cell_match.end()
                end = text.find("\n  cell (", start)
                body = text[start:end if end > 0 else len(text)]
                pins = {}
                for pin_match in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                    pin_body = body[pin_match.end():pin_match.end() + 4000]
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("pin (")[0])
                    if direction and direction.group(1) == "output" and function:
                        pins[pin_match.group(1)] = _translate(function.group(1))
                functions.setdefault(name, pins)
    return functions


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return (inputs, instances) where instances are (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(");", text.find("module")) + 2:]
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for port in match.group(4).split(","):
            port = clean(port)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.append(f"{port}[{bit}]")
            else:
                inputs.append(port)
    instances = []
    for match in INSTANCE.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(net)
        instances.append((cell, clean(match.group(2)), pins))
    return inputs, instances


# SIMULATION

SEQUENTIAL = ("SDFH", "DFFHQN", "DFFHQ", "DFFL", "ICG", "DHL", "DLL", "fakeram")
REGISTER = re.compile(r"^(.*?)(\$_[A-Z0-9_]+_)?$")


def register_name(instance):
    return REGISTER.match(instance).group(1)


def random_bits(key, width, seed):
    """The same random bits for the same register, port or macro pin in every netlist.

    The patterns fall in five groups of columns, in which a bit is one with a probability of 1/2, 1/8,
    7/8, 1/64 and 63/64, so that states with nearly all bits low or high are drawn too.
    """
    digest = hashlib.sha256(f"{seed}/{key}".encode()).digest()
    generator = random.Random(digest)
    draws = [generator.getrandbits(width) for _ in range(6)]
    mask = (1 << width) - 1
    all_three = draws[0] & draws[1] & draws[2]
    any_three = draws[0] | draws[1] | draws[2]
    all_six = all_three & draws[3] & draws[4] & draws[5]
    any_six = any_three | draws[3] | draws[4] | draws[5]
    group = width // 5
    value = 0
    for index, pattern in enumerate((draws[0], all_three, any_three, all_six, any_six)):
        low = index * group
        high = width if index == 4 else low + group
        value |= pattern & (((1 << (high - low)) - 1) << low)
    return value & mask


class Simulation:
    """Every flop state, macro output and input port takes random bits; the gates are evaluated."""

    def __init__(self, functions, inputs, instances, width=2048, seed=1, fixed=None):
        mask = (1 << width) - 1
        fixed = fixed or {}
        self.mask = mask
        self.values = {"1'b0": 0, "1'b1": mask}
        self.state = {}
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.sources = {}
        self.leaves = {}
        for port in inputs:
            self.values[port] = fixed.get(port, random_bits(port, width, seed))
            self.leaves[port] = (port, False)
        for cell, name, pins in instances:
            self.cells[name] = (cell, pins)
            outputs = functions.get(cell, {})
            sequential = cell.startswith(SEQUENTIAL)
            for pin, net in pins.items():
                if sequential and pin in outputs:
                    self.sources[net] = (cell, name, pin)
                    continue
                if pin in outputs:
                    self.drivers[net] = (cell, name, pin, pins)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin))
            if cell.startswith(("SDFH", "DFFHQN", "DFFHQ", "DFFL")):
                register = register_name(name)
                value = fixed.get(register, random_bits(register, width, seed))
                self.state[register] = value
                for pin, net in pins.items():
                    if pin == "QN":
                        self.values[net] = ~value & mask
                        self.leaves[net] = (register, True)
                    elif pin == "Q":
                        self.values[net] = value
                        self.leaves[net] = (register, False)
            elif cell.startswith("ICG"):
                for pin, net in pins.items():
                    if pin == "GCLK":
                        self.values[net] = random_bits(f"{name}/{pin}", width, seed)
            elif cell.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        self.values[net] = random_bits(f"{name}/{pin}", width, seed)
                        self.leaves[net] = (f"{name}/{pin}", False)
            elif cell.startswith("TIEHI"):
                for net in pins.values():
                    self.values[net] = mask
            elif cell.startswith("TIELO"):
                for net in pins.values():
                    self.values[net] = 0
        self.functions = functions

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                raise KeyError(f"net {current} has no driver")
            cell, name, pin, pins = self.drivers[current]
            missing = [pins[p] for p in pins if p not in self.functions[cell] and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[pins[p]] for p in pins if p not in self.functions[cell]}
            for output, expression in self.functions[cell].items():
                if output not in pins:
                    continue
                try:
                    self.values[pins[output]] = eval(expression) & self.mask
                except KeyError:
                    raise KeyError(f"{cell} {name} has a state pin on {output}")
            stack.pop()
        return self.values[net]

    def evaluate_all(self):
        for net in list(self.drivers):
            self.value(net)
        return self.values

    def register(self, name):
        return self.state[name]

    def support(self, net, memo):
        """The registers, ports and macro outputs that a net depends on, by name."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.leaves:
                memo[current] = frozenset([self.leaves[current][0]])
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            cell, _, _, pins = driver
            sources = [source for pin, source in pins.items() if pin not in self.functions[cell]]
            pending = [source for source in sources if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*(memo[source] for source in sources))
            stack.pop()
        return memo[net]

    def evaluate(self, net, leaf_values):
        """The net's value with its leaves (by name) set as given; a copy of the cone is evaluated."""
        values = {"1'b0": 0, "1'b1": -1}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.leaves:
                key, inverted = self.leaves[current]
                value = leaf_values[key]
                values[current] = ~value if inverted else value
                stack.pop()
                continue
            cell, _, _, pins = self.drivers[current]
            inputs = {pin: source for pin, source in pins.items() if pin not in self.functions[cell]}
            pending = [source for source in inputs.values() if source not in values]
            if pending:
                stack.extend(pending)
                continue
            v = {pin: values[source] for pin, source in inputs.items()}
            for output, expression in self.functions[cell].items():
                if output in pins:
                    values[pins[output]] = eval(expression)
            stack.pop()
        return values[net]
