import argparse
import itertools
import math
import re
import sys

from netlist_sim import Simulation, random_bits, read_functions, read_netlist, register_name

FLOPS = ("SDFH", "DFFHQN", "DFFHQ")
COPIES = ("BUF", "HB")
SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
GATE_PINS = {"inv": ("A",), "buf": ("A",), "nand2": ("A", "B"), "nor2": ("A", "B"), "flop": ("D",)}
GATE_OUTPUT = {"flop": "QN"}
HOLD_BUFFERS = 2
# Longest wire between two spares: about 20 fF on M2 to M4 at the top, 10 fF in a partition, within
# the load limit of the smallest spare gate of each level.
REPEATER_SPACING = {"hqm": 110.0, "hqm_port": 60.0}
EXHAUSTIVE_SUPPORT = 20


# DESIGN DATA

def read_places(path):
    """Instance name to (master, x, y) in um, from the DEF's components."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def d_nets(instances):
    """Next-state nets by register; spare flops are not registers of the design."""
    return {register_name(name): pins["D"] for cell, name, pins in instances
            if cell.startswith(FLOPS) and "D" in pins and not name.startswith("spare_")}


def cone(simulation, roots):
    """Nets in the fan-in of the roots down to registers and ports, in evaluation order."""
    order = []
    seen = set()
    stack = [(net, False) for net in roots]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        stack.append((net, True))
        driver = simulation.drivers.get(net)
        if driver is None:
            continue
        cell, _, _, pins = driver
        for pin, source in pins.items():
            if pin not in simulation.functions[cell] and source not in seen:
                stack.append((source, False))
    return order


def evaluate_with(simulation, order, override):
    """Values of the nets in order with some nets forced."""
    values = {}

    def value(net):
        if net in override:
            return override[net]
        if net in values:
            return values[net]
        return simulation.values[net]

    for net in order:
        if net in override or net not in simulation.drivers:
            continue
        cell, _, _, pins = simulation.drivers[net]
        v = {pin: value(source) for pin, source in pins.items() if pin not in simulation.functions[cell]}
        for output, expression in simulation.functions[cell].items():
            if output in pins:
                values[pins[output]] = eval(expression) & simulation.mask
    return value


def fanout_registers(simulation, net, netlist_loads):
    """Registers and ports that a net reaches through combinational cells."""
    reached = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, name, pin in netlist_loads.get(current, []):
            if cell.startswith(FLOPS) or cell.startswith(("ICG", "fakeram")):
                reached.add(register_name(name))
                continue
            outputs = simulation.functions.get(cell, {})
            for output in outputs:
                out_net = simulation.cells[name][1].get(output)
                if out_net is not None:
                    stack.append(out_net)
        if current in simulation.outputs:
            reached.add(current)
    return reached


def truth_column(index, columns):
    """Bit j is bit index of j: one input's column of a full truth table."""
    run = 1 << index
    block = ((1 << run) - 1) << run
    period = run << 1
    return block * (((1 << columns) - 1) // ((1 << period) - 1))


def seed_blocks(simulation, instances, width):
    """Outputs of hardened partitions take random bits by instance and pin, like register states."""
    driven = set(simulation.drivers) | set(simulation.values)
    for cell, name, pins in instances:
        if cell in simulation.functions:
            continue
        for pin, net in pins.items():
            if net not in driven:
                key = f"{name}/{pin}"
                simulation.values[net] = random_bits(key, width, 1)
                simulation.leaves[net] = (key, False)


# GATES

class Builder:
    """Two-input NAND and NOR trees with inverters, over literals found in the design."""

    def __init__(self, literal_nets):
        self.literal_nets = literal_nets
        self.gates = []
        self.memo = {}

    def literal(self, key, high):
        nets = self.literal_nets[key]
        if nets[high] is not None:
            return nets[high]
        if ("inv", key, high) not in self.memo:
            self.memo[("inv", key, high)] = self.gate("inv", [nets[not high]])
        return self.memo[("inv", key, high)]

    def gate(self, kind, inputs):
        net = f"eco_c0_net_{len(self.gates) + 1}"
        self.gates.append({"kind": kind, "inputs": inputs, "output": net})
        return net

    def conjunction(self, literals, high):
        """AND of literals (key, polarity) as a net of the given polarity; the first literal enters last."""
        literals = tuple(literals)
        if len(literals) == 1:
            key, polarity = literals[0]
            return self.literal(key, polarity == high)
        memo_key = (literals, high)
        if memo_key in self.memo:
            return self.memo[memo_key]
        # The other polarity of a tree already built costs one inverter.
        if (literals, not high) in self.memo:
            net = self.gate("inv", [self.memo[(literals, not high)]])
            self.memo[memo_key] = net
            return net
        if literals[0][0].startswith("late"):
            parts = [literals[:1], literals[1:]]
        else:
            middle = (len(literals) + 1) // 2
            parts = [literals[:middle], literals[middle:]]
        if high:
            net = self.gate("nor2", [self.conjunction(part, False) for part in parts])
        else:
            net = self.gate("nand2", [self.conjunction(part, True) for part in parts])
        self.memo[memo_key] = net
        return net


def find_literals(simulation, names, exclude):
    """For each register or port, a net of each polarity where one exists: [low, high]."""
    by_value = {}
    for net, value in simulation.values.items():
        if net.startswith("1'b") or net in exclude:
            continue
        by_value.setdefault(value, []).append(net)
    literal_nets = {}
    values = {}
    for key, name in names.items():
        if name in simulation.state:
            value = simulation.state[name]
        else:
            value = simulation.values[name]
        values[key] = value
        high = by_value.get(value, [])
        low = by_value.get(~value & simulation.mask, [])

        def root(nets):
            plain = [net for net in nets if not (simulation.drivers.get(net) or ("",))[0].startswith(COPIES)]
            return sorted(plain or nets)[0] if nets else None

        if name not in simulation.state and name in simulation.values:
            # A port is tapped after its input buffer, so that the new wire does not load the pin
            # that the level above drives.
            buffered = [net for net in high if net in simulation.drivers and name in simulation.drivers[net][3].values()]
            high = buffered or [net for net in high if net != name] or high
        literal_nets[key] = [root(low), root(high)]
        if literal_nets[key] == [None, None]:
            sys.exit(f"c0 patch: no net carries {name}")
    return literal_nets, values


# SPARE CHOICE

def choose_spares(gates, fixed_places, places, report):
    """Each gate takes the free spare of its kind nearest to its pins, by iterated centres."""
    spares = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) in GATE_PINS:
            spares.setdefault(match.group(2), []).append((name, master, x, y))
    gate_of = {gate["output"]: gate for gate in gates}
    readers = {}
    for gate in gates:
        for net in gate["inputs"]:
            readers.setdefault(net, []).append(gate)
    position = {gate["output"]: None for gate in gates}
    for _ in range(30):
        for gate in gates:
            points = []
            # A gate on an existing critical path stands by that path alone.
            inputs = gate.get("anchor", gate["inputs"])
            for net in inputs:
                points.append(position[net] if net in gate_of else fixed_places.get(net))
            for reader in readers.get(gate["output"], []):
                if "anchor" not in reader or gate["output"] in reader["anchor"]:
                    points.append(position[reader["output"]])
            points.extend(fixed_places.get(("load", gate["output"]), []))
            points = [point for point in points if point is not None]
            if points:
                position[gate["output"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    used = set()
    for gate in sorted(gates, key=lambda gate: gate["output"]):
        x, y = position[gate["output"]]
        free = [spare for spare in spares.get(gate["kind"], []) if spare[0] not in used]
        if not free:
            sys.exit(f"c0 patch: no free {gate['kind']} spare is left for {gate['output']}")
        best = min(free, key=lambda spare: abs(spare[2] - x) + abs(spare[3] - y))
        used.add(best[0])
        gate["spare"] = best[0]
        gate["master"] = best[1]
        gate["distance"] = abs(best[2] - x) + abs(best[3] - y)
        gate["place"] = (best[2], best[3])
    for gate in gates:
        report.append(f"gate {gate['output']:16s} {gate['kind']:5s} on {gate['spare']:22s} at ({gate['place'][0]:8.2f}, "
                      f"{gate['place'][1]:7.2f}), {gate['distance']:5.1f} um from its pins' centre")


def add_repeaters(gates, places, limit, report):
    """A wire between two spares longer than the limit gets spare buffers at even steps along it."""
    spares = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) == "buf":
            spares[name] = (master, x, y)
    used = {gate["spare"] for gate in gates}
    by_output = {gate["output"]: gate for gate in gates}
    added = []
    for gate in list(gates):
        for index, net in enumerate(gate["inputs"]):
            driver = by_output.get(net)
            if driver is None:
                continue
            (x0, y0), (x1, y1) = driver["place"], gate["place"]
            distance = abs(x1 - x0) + abs(y1 - y0)
            steps = math.ceil(distance / limit)
            source = net
            for step in range(1, steps):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                free = [name for name in spares if name not in used]
                if not free:
                    sys.exit(f"c0 patch: no free spare buffer is left for the wire of {net}")
                best = min(free, key=lambda name: abs(spares[name][1] - x) + abs(spares[name][2] - y))
                used.add(best)
                output = f"{net}_r{step}"
                repeater = {"kind": "buf", "inputs": [source], "output": output, "spare": best,
                            "master": spares[best][0], "place": (spares[best][1], spares[best][2]),
                            "distance": abs(spares[best][1] - x) + abs(spares[best][2] - y)}
                added.append(repeater)
                source = output
            if steps > 1:
                gate["inputs"][index] = source
                report.append(f"wire {net}: {distance:.0f} um from {driver['spare']} to {gate['spare']}, "
                              f"{steps - 1} spare buffers")
    gates.extend(added)
    for gate in added:
        report.append(f"gate {gate['output']:16s} {gate['kind']:5s} on {gate['spare']:22s} at ({gate['place'][0]:8.2f}, "
                      f"{gate['place'][1]:7.2f}), {gate['distance']:5.1f} um from its step")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("hqm_port", "hqm"), required=True)
    parser.add_argument("--b0", required=True, help="routed B0 netlist")
    parser.add_argument("--b0-def", required=True, help="routed B0 layout")
    parser.add_argument("--c0", required=True, help="synthesized C0 netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=4096)
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    b0_inputs, b0_instances = read_netlist(arguments.b0)
    c0_inputs, c0_instances = read_netlist(arguments.c0)
    b0 = Simulation(functions, b0_inputs, b0_instances, arguments.width)
    c0 = Simulation(functions, c0_inputs, c0_instances, arguments.width)
    seed_blocks(b0, b0_instances, arguments.width)
    seed_blocks(c0, c0_instances, arguments.width)
    b0.evaluate_all()
    c0.evaluate_all()
    b0.outputs = set()
    with open(arguments.b0) as handle:
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", handle.read(), re.M):
            for port in match.group(4).split(","):
                port = port.strip().lstrip("\\")
                if match.group(1):
                    for bit in range(min(int(match.group(2)), int(match.group(3))), max(int(match.group(2)), int(match.group(3))) + 1):
                        b0.outputs.add(f"{port}[{bit}]")
                else:
                    b0.outputs.add(port)
    netlist_loads = {}
    for cell, name, pins in b0_instances:
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin not in outputs:
                netlist_loads.setdefault(net, []).append((cell, name, pin))
    places = read_places(arguments.b0_def)
    report = []

    # REGISTERS THAT CHANGE
    b0_d = d_nets(b0_instances)
    c0_d = d_nets(c0_instances)
    if set(b0_d) - set(c0_d):
        sys.exit(f"c0 patch: C0 lacks registers of B0: {sorted(set(b0_d) - set(c0_d))[:8]}")
    new_registers = sorted(set(c0_d) - set(b0_d))
    changed = sorted(register for register in b0_d if b0.value(b0_d[register]) != c0.value(c0_d[register]))
    report.append(f"registers whose next state changes: {len(changed)}; new registers: {', '.join(new_registers) or 'none'}")
    spare_nets = {net for cell, name, pins in b0_instances if name.startswith("spare_") for net in pins.values()}

    def place_of_driver(net):
        driver = b0.drivers.get(net) or b0.sources.get(net)
        if driver is None:
            return None
        entry = places.get(driver[1])
        return (entry[1], entry[2]) if entry else None

    def places_of_loads(net):
        points = []
        for cell, name, pin in netlist_loads.get(net, []):
            entry = places.get(name)
            if entry:
                points.append((entry[1], entry[2]))
        return points

    builder = None
    redrives = []
    moves = []

    if arguments.level == "hqm_port":
        # COUNT EVENTS
        # The event of class c becomes eg_valid & eg_ready & eg_last & (eg_class == c). The B0
        # net that carries the old event into the class's counter, and nothing else, is found by
        # forcing each candidate to the new event and comparing the counter's next state with C0.
        names = {"late": "eg_ready", "valid": "u_port_out.eg_valid", "last": "u_port_out.eg_last"}
        for bit in range(3):
            names[f"class{bit}"] = f"u_port_out.eg_class[{bit}]"
        literal_nets, values = find_literals(b0, names, spare_nets)
        builder = Builder(literal_nets)
        mask = b0.mask

        # HANDSHAKE REGISTERS
        # C0 registers the handshake and its class beside the egress output. Each new register
        # takes a spare flop, whose D must equal C0's next state; its QN is then a literal.
        expected = ["eg_taken"] + [f"eg_taken_class[{bit}]" for bit in range(3)]
        if new_registers != sorted(expected):
            sys.exit(f"c0 patch: the new registers are {new_registers}, not {expected}")
        handshake = values["late"] & values["valid"] & values["last"]
        for register in expected:
            target = c0.value(c0_d[register])
            if register == "eg_taken":
                if target != handshake:
                    sys.exit("c0 patch: C0's eg_taken is not the egress handshake on word 1")
                # eg_ready arrives at the earliest with the clock, and a metal-only change has no
                # hold buffer, so two spare buffers delay it on its way to the flop.
                delayed = literal_nets["late"][1]
                for _ in range(HOLD_BUFFERS):
                    delayed = builder.gate("buf", [delayed])
                literal_nets["late_delayed"] = [None, delayed]
                data = builder.conjunction([("late_delayed", 1), ("valid", 1), ("last", 1)], True)
                key = "taken"
            else:
                bit = int(register[-2])
                if target != values[f"class{bit}"]:
                    sys.exit(f"c0 patch: C0's {register} is not eg_class[{bit}]")
                data = builder.literal(f"class{bit}", True)
                key = f"taken_class{bit}"
            output = builder.gate("flop", [data])
            builder.gates[-1]["register"] = register
            literal_nets[key] = [output, None]
            values[key] = c0.state[register]
        for klass in range(8):
            registers = [register for register in changed if register.startswith(f"u_port_regs.deq_count[{klass}][")]
            if len(registers) != 32:
                sys.exit(f"c0 patch: class {klass} has {len(registers)} changed counter bits, not 32")
            literals = [("taken", 1)] + [(f"taken_class{bit}", (klass >> bit) & 1) for bit in (2, 1, 0)]
            event = mask
            for key, polarity in literals:
                event &= values[key] if polarity else ~values[key] & mask
            roots = [b0_d[register] for register in registers]
            order = cone(b0, roots)
            wanted = [c0.value(c0_d[register]) for register in registers]

            # The old event's sources are those that B0's counter reads and C0's does not. The
            # frontier is every net that reads only them and feeds logic that reads more.
            b0_memo = {}
            c0_memo = {}
            b0_support = frozenset().union(*(b0.support(root, b0_memo) for root in roots))
            c0_support = frozenset().union(*(c0.support(c0_d[register], c0_memo) for register in registers))
            sources = b0_support - c0_support - set(registers)
            if not sources:
                sys.exit(f"c0 patch: class {klass}'s counter reads nothing that C0's does not")
            # The counter's logic reads the sources through boundary nets, which read only them.
            # Each boundary net is given the value it takes when the sources are replaced by the
            # new event or constants, so that the old event becomes the new one.
            source_only = {net for net in order if b0.support(net, b0_memo) and b0.support(net, b0_memo) <= sources}
            boundary = {}
            for net in order:
                if net not in source_only:
                    continue
                for cell, name, pin in netlist_loads.get(net, []):
                    outputs = [b0.cells[name][1][output] for output in functions.get(cell, {}) if output in b0.cells[name][1]]
                    if (cell.startswith(FLOPS) and register_name(name) in registers) or \
                            any(out in order and out not in source_only for out in outputs):
                        if outputs and not fanout_registers(b0, outputs[0], netlist_loads) <= set(registers):
                            sys.exit(f"c0 patch: class {klass}'s counter shares {name}, which reads {net}")
                        boundary.setdefault(net, []).append((name, pin))
            if not boundary:
                sys.exit(f"c0 patch: class {klass} has no boundary between its old event and its counter")
            choices = {"event": event, "inverse": ~event & mask, "low": 0, "high": mask}
            source_list = sorted(sources)
            found = None
            for assignment in itertools.product(("low", "high", "event", "inverse"), repeat=len(source_list)):
                leaf_values = dict(b0.state)
                leaf_values.update({name: b0.values[name] for name in b0.leaves if name in b0.values})
                for name, choice in zip(source_list, assignment):
                    leaf_values[name] = choices[choice]
                override = {}
                for net in boundary:
                    override[net] = b0.evaluate(net, leaf_values) & mask
                value_of = evaluate_with(b0, order, override)
                if all(value_of(root) == target for root, target in zip(roots, wanted)):
                    found = (assignment, override)
                    break
            if found is None:
                sys.exit(f"c0 patch: no replacement of class {klass}'s old event sources gives C0's counter")
            assignment, override = found
            names_of = {value: name for name, value in choices.items()}
            for net, loads in sorted(boundary.items()):
                kind = names_of.get(override[net])
                if kind is None:
                    sys.exit(f"c0 patch: boundary net {net} of class {klass} is no function of the new event")
                if kind in ("event", "inverse"):
                    new = builder.conjunction(literals, kind == "event")
                else:
                    new = f"constant_{kind}"
                for name, pin in loads:
                    moves.append((name, pin, net, new))
            report.append(f"class {klass}: old event sources {', '.join(f'{n} as {a}' for n, a in zip(source_list, assignment))}; "
                          f"{sum(len(loads) for loads in boundary.values())} loads on {len(boundary)} boundary nets move")

    else:
        # IDENTIFIER
        # Bit 1 of the top registers' read data becomes its B0 value or a read of ID. The read of
        # ID is the set of states in which C0 gives one and B0 zero.
        if changed != ["u_regbus.u_top_regs.response_rdata[1]"]:
            sys.exit(f"c0 patch: the top's changed registers are {changed[:8]}")
        register = changed[0]
        old = b0.value(b0_d[register])
        new_value = c0.value(c0_d[register])
        if old & ~new_value & b0.mask:
            sys.exit("c0 patch: C0 clears a state that B0 sets")
        # The register reads few leaves, so the read of ID is taken from the full truth table over
        # them: an AND of literals, parts of which B0 may already decode.
        leaves = sorted(b0.support(b0_d[register], {}) | c0.support(c0_d[register], {}))
        if len(leaves) > EXHAUSTIVE_SUPPORT:
            sys.exit(f"c0 patch: the read data bit reads {len(leaves)} leaves, too many for its truth table")
        columns = 1 << len(leaves)
        full = (1 << columns) - 1
        table = {leaf: truth_column(index, columns) for index, leaf in enumerate(leaves)}
        old_table = b0.evaluate(b0_d[register], table) & full
        new_table = c0.evaluate(c0_d[register], table) & full
        if old_table & ~new_table & full:
            sys.exit("c0 patch: C0 clears a state that B0 sets")
        read_id = new_table & ~old_table & full
        terms = []
        for leaf in leaves:
            if read_id & ~table[leaf] & full == 0:
                terms.append((leaf, 1))
            elif read_id & table[leaf] == 0:
                terms.append((leaf, 0))
        conjunction = full
        for leaf, polarity in terms:
            conjunction &= table[leaf] if polarity else ~table[leaf] & full
        if conjunction != read_id or not terms:
            sys.exit("c0 patch: the read of ID is not an AND of register states")
        report.append(f"read of ID: AND of {', '.join(('' if p else '~') + leaf for leaf, p in terms)}")

        # Existing B0 nets that decode part of it.
        leaf_set = set(leaves)
        memo = {}
        parts = []
        for net in b0.drivers:
            if net in spare_nets or net.startswith("1'b"):
                continue
            support = b0.support(net, memo)
            if len(support) < 2 or not support <= leaf_set:
                continue
            value = b0.evaluate(net, table) & full
            for polarity, v in ((1, value), (0, ~value & full)):
                implied = [term for term in terms if v & ~(table[term[0]] if term[1] else ~table[term[0]] & full) & full == 0]
                product = full
                for leaf, p in implied:
                    product &= table[leaf] if p else ~table[leaf] & full
                if len(implied) >= 2 and product == v:
                    parts.append((len(implied), net, polarity, implied))
        parts.sort(key=lambda part: (-part[0], part[1]))
        chosen = []
        left = list(terms)
        for size, net, polarity, implied in parts:
            if all(term in left for term in implied):
                chosen.append((net, polarity, implied))
                left = [term for term in left if term not in implied]
        names = {leaf: leaf for leaf, _ in left}
        literal_nets, _ = find_literals(b0, names, spare_nets) if names else ({}, {})
        literals = [(leaf, p) for leaf, p in left]
        for index, (net, polarity, implied) in enumerate(chosen):
            key = f"decode{index}"
            literal_nets[key] = [None, net] if polarity else [net, None]
            literals.append((key, 1))
            report.append(f"B0 net {net} decodes {len(implied)} of them")
        builder = Builder(literal_nets)
        inverse_id = builder.conjunction(literals, False)
        literal_nets["id"] = [inverse_id, None]

        # WHERE THE READ OF ID JOINS
        # The read data's next state is deep, so the read of ID joins where it costs its critical
        # path nothing: a net of the cone that B0 drives by an inverter, which a NAND2 (OR of the
        # read) or a NOR2 (AND with its inverse) then replaces. Each net of the cone is tried
        # against the full truth table, and only if none serves is the read ORed at the flop.
        root = b0_d[register]
        order = cone(b0, [root])
        leaf_columns = {}
        for leaf in leaves:
            leaf_columns[leaf] = table[leaf]

        def exhaustive(net, override):
            values = {}
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in override:
                    values[current] = override[current]
                elif current in b0.leaves:
                    key, inverted = b0.leaves[current]
                    values[current] = ~table[key] & full if inverted else table[key]
                elif current.startswith("1'b"):
                    values[current] = full if current == "1'b1" else 0
                else:
                    cell, _, _, pins = b0.drivers[current]
                    sources = {pin: source for pin, source in pins.items() if pin not in functions[cell]}
                    pending = [source for source in sources.values() if source not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    v = {pin: values[source] for pin, source in sources.items()}
                    for output, expression in functions[cell].items():
                        if output in pins:
                            values[pins[output]] = eval(expression) & full
                stack.pop()
            return values[net]

        joint = None
        for net in reversed(order):
            driver = b0.drivers.get(net)
            if driver is None or not driver[0].startswith("INV") or net in spare_nets:
                continue
            if not b0.support(net, memo) <= leaf_set:
                continue
            value = exhaustive(net, {})
            for operation, forced in (("or", value | read_id), ("and_not", value & ~read_id & full)):
                if exhaustive(root, {net: forced}) == new_table:
                    joint = (net, operation, next(source for pin, source in driver[3].items() if pin not in functions[driver[0]]))
                    break
            if joint:
                break
        if joint:
            net, operation, inverter_input = joint
            if operation == "or":
                new = builder.gate("nand2", [inverter_input, inverse_id])
            else:
                new = builder.gate("nor2", [inverter_input, builder.literal("id", True)])
            builder.gates[-1]["anchor"] = [inverter_input]
            for cell, name, pin in netlist_loads.get(net, []):
                moves.append((name, pin, net, new))
            report.append(f"the read of ID joins at {net}, the inverter of {inverter_input}, whose "
                          f"{len(netlist_loads.get(net, []))} loads move to a {'NAND2' if operation == 'or' else 'NOR2'}")
        else:
            literal_nets["late"] = [None, root]
            inverse_old = builder.literal("late", False)
            new = builder.gate("nand2", [inverse_old, inverse_id])
            flop = next(name for cell, name, pins in b0_instances if register_name(name) == register)
            moves.append((flop, "D", root, new))
            report.append(f"{flop}/D moves from {root} to {new}")

    # PLACES OF THE PINS
    fixed = {}
    for nets in builder.literal_nets.values():
        for net in nets:
            if net is not None:
                fixed[net] = place_of_driver(net)
    for net, new in redrives:
        fixed[("load", new)] = places_of_loads(net)
    for mover, pin, old, new in moves:
        entry = places[mover]
        fixed.setdefault(("load", new), []).append((entry[1], entry[2]))
    choose_spares(builder.gates, fixed, places, report)
    add_repeaters(builder.gates, places, REPEATER_SPACING[arguments.level], report)

    # CONSTANTS
    # A load that now reads a constant takes the tie of the nearest cluster.
    clusters = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) in ("tielo", "tiehi"):
            clusters[(match.group(1), match.group(2))] = (x, y)
    resolved = []
    for mover, pin, old, new in moves:
        if new.startswith("constant_"):
            role = "tielo" if new == "constant_low" else "tiehi"
            entry = places[mover]
            cluster = min((key for key in clusters if key[1] == role),
                          key=lambda key: abs(clusters[key][0] - entry[1]) + abs(clusters[key][1] - entry[2]))[0]
            new = f"spare_{cluster}_tie_{'low' if role == 'tielo' else 'high'}"
            report.append(f"{mover}/{pin} moves from {old} to the {role} of {cluster}")
        resolved.append((mover, pin, old, new))
    moves = resolved

    # CHECK
    # The patched B0 netlist is simulated again and every register's next state must equal C0's.
    patched = []
    gate_instances = {gate["spare"]: gate for gate in builder.gates}
    for cell, name, pins in b0_instances:
        pins = dict(pins)
        if name in gate_instances:
            gate = gate_instances[name]
            kept = {pin: net for pin, net in pins.items() if gate["kind"] == "flop" and pin in ("CLK", "SE", "SI")}
            pins = dict(zip(GATE_PINS[gate["kind"]], gate["inputs"]))
            pins[GATE_OUTPUT.get(gate["kind"], "Y")] = gate["output"]
            pins.update(kept)
            # A spare flop stands for the C0 register that it takes.
            name = gate.get("register", name)
        for net, new in redrives:
            for pin, pin_net in list(pins.items()):
                if pin_net == net and pin in functions.get(cell, {}) and not cell.startswith(FLOPS):
                    pins[pin] = f"{net}__old"
        for mover, pin, old, new in moves:
            if name == mover:
                pins[pin] = new
        patched.append((cell, name, pins))
    for net, new in redrives:
        patched.append(("BUFx2_ASAP7_75t_R", f"check_{net}", {"A": new, "Y": net}))
    for mover, pin, old, new in moves:
        if new.startswith("spare_") and new.endswith("_tie_low"):
            patched.append(("TIELOx1_ASAP7_75t_L", f"check_{new}", {"L": new}))
        elif new.startswith("spare_") and new.endswith("_tie_high"):
            patched.append(("TIEHIx1_ASAP7_75t_L", f"check_{new}", {"H": new}))
    check = Simulation(functions, b0_inputs, patched, arguments.width)
    seed_blocks(check, patched, arguments.width)
    check.evaluate_all()
    check_d = d_nets(patched)
    wrong = [register for register in c0_d if check.value(check_d[register]) != c0.value(c0_d[register])]
    if wrong:
        sys.exit(f"c0 patch: {len(wrong)} registers still differ from C0, first {wrong[:4]}")
    report.append(f"patched netlist: every one of {len(c0_d)} registers has C0's next state on {arguments.width} patterns")
    if arguments.level == "hqm":
        if check.evaluate(check_d[register], table) & full != new_table:
            sys.exit(f"c0 patch: the patched {register} differs from C0 in its full truth table")
        report.append(f"patched {register}: equal to C0 over all {columns} states of its {len(leaves)} leaves")

    # TCL
    def tcl_list(items):
        return " ".join("{" + str(item) + "}" for item in items)

    with open(arguments.tcl, "w") as handle:
        handle.write("set c0_gates {\n")
        for gate in builder.gates:
            pins = []
            for pin, net in zip(GATE_PINS[gate["kind"]], gate["inputs"]):
                pins += [pin, net]
            pins += [GATE_OUTPUT.get(gate["kind"], "Y"), gate["output"]]
            handle.write(f"    {{{gate['spare']} {{{tcl_list(pins)}}}}}\n")
        handle.write("}\nset c0_redrives {\n")
        for net, new in redrives:
            handle.write(f"    {{{{{net}}} {new}}}\n")
        handle.write("}\nset c0_moves {\n")
        for flop, pin, old, new in moves:
            handle.write(f"    {{{{{flop}}} {pin} {{{old}}} {new}}}\n")
        handle.write("}\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
