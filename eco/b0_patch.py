import argparse
import sys

from netlist_sim import Simulation, read_functions, read_netlist, register_name

BUFFERS = ("BUF", "INV", "HB")
EXHAUSTIVE_SUPPORT = 16


def truth_column(index, columns):
    """Bit j is bit index of j, for j below columns: one input's column of a full truth table."""
    run = 1 << index
    block = ((1 << run) - 1) << run
    period = run << 1
    return block * (((1 << columns) - 1) // ((1 << period) - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True, help="routed A0 netlist")
    parser.add_argument("--b0", required=True, help="synthesized B0 netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files (glob)")
    parser.add_argument("--tcl", required=True, help="patch for the layout, as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=4096)
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    a0_inputs, a0_instances = read_netlist(arguments.a0)
    b0_inputs, b0_instances = read_netlist(arguments.b0)
    a0 = Simulation(functions, a0_inputs, a0_instances, arguments.width)
    b0 = Simulation(functions, b0_inputs, b0_instances, arguments.width)
    new_registers = sorted(set(b0.state) - set(a0.state))
    if not new_registers:
        sys.exit("B0 has no register that A0 lacks")
    zero = {register: 0 for register in new_registers}
    b0_zero = Simulation(functions, b0_inputs, b0_instances, arguments.width, fixed=zero)
    for simulation in (a0, b0, b0_zero):
        simulation.evaluate_all()
    mask = a0.mask
    report = []

    # A0 NETS BY FUNCTION
    # The root of a group of equal nets is the one whose driver is not a buffer or inverter of another.
    by_signature = {}
    for net, value in a0.values.items():
        by_signature.setdefault(value, []).append(net)

    def is_copy(net):
        driver = a0.drivers.get(net)
        return driver is not None and driver[0].startswith(BUFFERS)

    def a0_net(value):
        nets = by_signature.get(value, [])
        roots = [net for net in nets if not is_copy(net) and not net.startswith("1'b")]
        return (roots or nets or [None])[0]

    # DEPARTURE POINTS
    # A B0 net departs from A0 where it changes once the new registers leave zero, and equals an A0
    # net while they are zero. Its A0 net is traced back through buffers and inverters to a root.
    def origin(net):
        inverted = False
        driver = a0.drivers.get(net)
        while driver is not None and driver[0].startswith(BUFFERS):
            cell, _, output, pins = driver
            source = next(source for pin, source in pins.items() if pin not in functions[cell])
            inverted ^= cell.startswith("INV")
            net = source
            driver = a0.drivers.get(net)
        return net, inverted

    constants = {0, mask}
    departures = {}
    for net in b0.drivers:
        before = b0_zero.values[net]
        if before in constants or b0.values[net] == before:
            continue
        for value, inverted in ((before, False), (~before & mask, True)):
            if by_signature.get(value):
                root, parity = origin(by_signature[value][0])
                # Only a gate's output can take a new driver; registers, macros and ports stay.
                if root in a0.drivers:
                    departures.setdefault(root, []).append((net, inverted ^ parity))
                break

    # The roots to replace are those with no other root in their A0 fan-in cone: the rest follow them.
    behind = {}

    def has_root_behind(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in behind:
                stack.pop()
                continue
            driver = a0.drivers.get(current)
            if driver is None:
                behind[current] = False
                stack.pop()
                continue
            cell, _, _, pins = driver
            sources = [source for pin, source in pins.items() if pin not in functions[cell]]
            pending = [source for source in sources if source not in behind]
            if pending:
                stack.extend(pending)
                continue
            behind[current] = any(source in departures or behind[source] for source in sources)
            stack.pop()
        return behind[net]

    roots = sorted(root for root in departures if not has_root_behind(root))
    if not roots:
        sys.exit("no point where B0 departs from A0 was found")
    # For each root, the B0 net of the same polarity if there is one.
    replacements = {root: sorted(departures[root], key=lambda item: item[1])[0] for root in roots}
    upstream = [net for net, _ in replacements.values()]
    departure_count = sum(len(items) for items in departures.values())

    # CONE COPY
    cells = []
    nets = {}
    flops = []
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"eco_b0_net_{counter[0]}"

    # The A0 nets of the old functions: their loads move to the new ones, and the buffer and inverter
    # trees behind them follow. A cone that needs an old function reads the root, or an inverter of it.
    old_functions = {}
    for root in roots:
        old_functions[a0.values[root]] = (root, True)
        old_functions[~a0.values[root] & mask] = (root, False)
    inverted_roots = {}

    def old_function(value):
        root, same = old_functions[value]
        if same:
            return root
        if root not in inverted_roots:
            inverted_roots[root] = new_net()
            cells.append({"name": f"eco_b0_{len(cells) + 1}", "master": "INVx1_ASAP7_75t_R",
                          "pins": {"A": root, "Y": inverted_roots[root]}})
        return inverted_roots[root]

    a0_supports = {}
    b0_supports = {}

    def same_function(a0_candidate, b0_net, inverted=False):
        support = a0.support(a0_candidate, a0_supports)
        if support != b0.support(b0_net, b0_supports):
            return False
        if len(support) > EXHAUSTIVE_SUPPORT:
            return True
        columns = 1 << len(support)
        leaf_values = {key: truth_column(index, columns) for index, key in enumerate(sorted(support))}
        every = (1 << columns) - 1
        a0_value = a0.evaluate(a0_candidate, leaf_values)
        if inverted:
            a0_value = ~a0_value
        return a0_value & every == b0.evaluate(b0_net, leaf_values) & every

    def copy(net):
        if net in nets:
            return nets[net]
        value = b0.values[net]
        if value in old_functions and same_function(old_functions[value][0], net, not old_functions[value][1]):
            nets[net] = old_function(value)
            return nets[net]
        # Nets behind a replaced root change with it and are never reused. An equal signature is
        # taken only where both nets read the same registers, and is proved where they read few.
        usable = [candidate for candidate in by_signature.get(value, [])
                  if not candidate.startswith("1'b") and candidate not in roots and not has_root_behind(candidate)
                  and same_function(candidate, net)]
        if usable:
            plain = [candidate for candidate in usable if not is_copy(candidate)]
            nets[net] = (plain or usable)[0]
            return nets[net]
        driver = b0.drivers.get(net)
        if driver is None:
            if net in b0_inputs:
                nets[net] = net
                return net
            for register in new_registers:
                for flop in flops:
                    if flop["register"] == register and net == flop["output_net_b0"]:
                        nets[net] = flop["output_net"]
                        return flop["output_net"]
            raise SystemExit(f"B0 net {net} has no driver and no A0 equal")
        cell, name, output, pins = driver
        result = new_net()
        nets[net] = result
        connections = {output: result}
        for pin, source in pins.items():
            if pin not in functions[cell]:
                connections[pin] = copy(source)
        cells.append({"name": f"eco_b0_{len(cells) + 1}", "master": cell, "pins": connections})
        return result

    # New registers first, so that their outputs exist when cones reach them.
    for cell, name, pins in b0_instances:
        if register_name(name) in new_registers:
            output_pin = "QN" if "QN" in pins else "Q"
            flops.append({"register": register_name(name), "name": name, "master": cell, "output_pin": output_pin,
                          "output_net_b0": pins[output_pin], "output_net": new_net(), "d_b0": pins["D"]})
    for flop in flops:
        nets[flop["output_net_b0"]] = flop["output_net"]
    for flop in flops:
        flop["d"] = copy(flop["d_b0"])

    # SUBSTITUTIONS
    moves = []
    for root in roots:
        net, inverted = replacements[root]
        source = copy(net)
        if inverted:
            inverter_output = new_net()
            cells.append({"name": f"eco_b0_{len(cells) + 1}", "master": "INVx1_ASAP7_75t_R",
                          "pins": {"A": source, "Y": inverter_output}})
            source = inverter_output
        for load_cell, load_name, load_pin in a0.loads.get(root, []):
            moves.append((load_name, load_pin, root, source))
        report.append(f"substitute A0 net {root} by B0 net {net}{' inverted' if inverted else ''}: "
                      f"{len(a0.loads.get(root, []))} loads")

    # CHECK BY SIMULATION
    patched = []
    moved = {(name, pin): source for name, pin, _, source in moves}
    for cell, name, pins in a0_instances:
        patched.append((cell, name, {pin: moved.get((name, pin), net) for pin, net in pins.items()}))
    for cell in cells:
        patched.append((cell["master"], cell["name"], dict(cell["pins"])))
    for flop in flops:
        patched.append((flop["master"], flop["name"], {"D": flop["d"], flop["output_pin"]: flop["output_net"]}))
    check = Simulation(functions, a0_inputs, patched, arguments.width)
    failures = compare(check, b0, patched, b0_instances, functions)
    # A second draw, so that the patch is not fitted to the first.
    second_a = Simulation(functions, a0_inputs, patched, arguments.width, seed=2)
    second_b = Simulation(functions, b0_inputs, b0_instances, arguments.width, seed=2)
    failures += compare(second_a, second_b, patched, b0_instances, functions)

    report.append(f"new registers: {' '.join(new_registers)}")
    report.append(f"departure points: {departure_count} B0 nets on {len(departures)} A0 roots; replaced: {' '.join(roots)}")
    report.append(f"cells added: {len(cells)} gates and {len(flops)} flops; loads moved: {len(moves)}")
    for cell in cells:
        report.append(f"  {cell['name']} {cell['master']} " + " ".join(f"{p}={n}" for p, n in sorted(cell["pins"].items())))
    for flop in flops:
        report.append(f"  {flop['name']} {flop['master']} D={flop['d']} {flop['output_pin']}={flop['output_net']}")
    report.append(f"compared by simulation: {len(failures)} mismatches")
    report.extend(f"  mismatch {item}" for item in failures[:50])
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:12]))

    with open(arguments.tcl, "w") as handle:
        handle.write("set eco_cells {\n")
        for cell in cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"    {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\nset eco_flops {\n")
        for flop in flops:
            handle.write(f"    {{{{{flop['name']}}} {flop['master']} {{{flop['d']}}} {flop['output_pin']} "
                         f"{{{flop['output_net']}}}}}\n")
        handle.write("}\nset eco_moves {\n")
        for name, pin, old, source in moves:
            handle.write(f"    {{{{{name}}} {pin} {{{old}}} {{{source}}}}}\n")
        handle.write("}\n")
    if failures:
        sys.exit(f"the patched A0 netlist differs from B0 at {len(failures)} points")


def compare(patched, b0, patched_instances, b0_instances, functions):
    """Register inputs, macro and clock-gate inputs and output ports of both netlists, by name."""
    def observed(simulation, instances):
        points = {}
        for cell, name, pins in instances:
            if cell.startswith(("SDFH", "DFFHQN", "DFFHQ")):
                points[f"register {register_name(name)}"] = simulation.value(pins["D"])
            elif cell.startswith(("fakeram", "ICG")):
                for pin, net in pins.items():
                    if pin not in functions.get(cell, {}) and not pin.startswith(("rd_out", "clk", "CLK")) \
                            and pin not in ("GCLK", "SE"):
                        points[f"{name}/{pin}"] = simulation.value(net)
        return points
    left = observed(patched, patched_instances)
    right = observed(b0, b0_instances)
    failures = [point for point in right if point in left and left[point] != right[point]]
    failures += [f"{point} missing in the patched netlist" for point in right if point not in left]
    return failures


if __name__ == "__main__":
    main()
