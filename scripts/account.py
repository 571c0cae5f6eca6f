#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import json
import math
import re
import sys

# UNITS BY NAME
# Synthesis keeps the hierarchy in the names of registers and named cells. The first pattern that
# matches names the unit.
UNITS = {
    "top": [
        (r"^g_ingress\[\d+\]\.", "ingress skid buffers"),
        (r"^u_xbar\.g_tap\[\d+\]\.", "crossbar taps"),
        (r"^u_xbar\.", "allocator"),
        (r"^u_regbus\.g_stage\[\d+\]\.", "register-bus stages"),
        (r"^u_regbus\.", "register-bus root and top registers"),
        (r"^u_axi_slave\.", "AXI slave"),
        (r"^u_reset\.", "reset"),
    ],
    "port": [
        (r"^u_port_in\.", "input FIFO"),
        (r"^u_port_out\.", "egress FIFO"),
        (r"^u_port_regs\.", "port registers"),
        (r"^u_qtable\.", "queue tables"),
        (r"^u_freelist\.", "free list"),
        (r"^u_admit\.", "admission"),
        (r"^u_deq\.", "dequeue loop"),
        (r"^u_bank_ctrl\.", "bank control"),
        (r"^(g_bank\[\d+\]|u_sram_desc)\.", "SRAM wrappers"),
        (r"^(?!_\d+_$)[^.]+$", "partition top"),
    ],
}

# CELLS BY STAGE
# Names that the layout stages give the cells they add.
STAGE_PREFIXES = [
    ("hold", "hold"),
    ("clkbuf_", "clock tree"),
    ("axi_clock_delay", "clock tree"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("rebuffer", "repair buffers"),
    ("split", "repair buffers"),
    ("load_slew", "repair buffers"),
    ("max_length", "repair buffers"),
    ("eco_limit", "repair buffers"),
    ("remap", "repair logic"),
    ("clone", "repair logic"),
]
MACRO_CLOCK = re.compile(r"_macro_clock\d*$")
LAUNCH = re.compile(r"^g_ingress\[(\d+)\]\.u_ingress\.launch\[(\d+)\]")

# The strip's south band, where the taps and register-bus stages are placed (y up to 170 um).
SOUTH_BAND_TOP = 170.0

def fail(message):
    sys.exit(f"account: {message}")


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} is empty or lacks the columns {columns}")
    return rows


# NETLIST
class Design:
    def __init__(self, instance_file, pin_file):
        self.cells = {}
        for row in read_tsv(instance_file, ["name", "master", "type", "vt", "area", "x", "y", "sequential",
                                            "internal", "switching", "leakage"]):
            for key in ("area", "x", "y", "internal", "switching", "leakage"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    fail(f"{instance_file}: {key} of {row['name']} is not a number: {row[key]!r}")
            row["sequential"] = row["sequential"] == "1"
            row["block"] = row["type"] == "BLOCK"
            self.cells[row["name"]] = row
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.input_ports = set()
        self.port_names = {}
        self.output_port_nets = set()
        for row in read_tsv(pin_file, ["instance", "pin", "direction", "net"]):
            net = row["net"]
            if row["direction"] == "out":
                self.driver[net] = row["instance"]
                self.outputs[row["instance"]].append(net)
            elif row["direction"] == "in":
                self.loads[net].append((row["instance"], row["pin"]))
                self.inputs[row["instance"]].append(net)
            elif row["direction"] == "port_in":
                self.input_ports.add(net)
                self.port_names[net] = row["instance"]
            elif row["direction"] == "port_out":
                self.output_port_nets.add(net)

    def master(self, name):
        return self.cells[name]["master"]

    def is_buffer(self, name):
        return self.master(name).startswith("BUF")


def stage_of(name):
    for prefix, stage in STAGE_PREFIXES:
        if re.match(re.escape(prefix) + (r"" if prefix.endswith("_") else r"[_\d]"), name):
            return stage
    if MACRO_CLOCK.search(name):
        return "clock tree"
    return None


def synthesized_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|hqm_port|fakeram\S*)\s+(\\\S+|\S+)\s*\(")
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    masters[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not masters:
        fail(f"no cells found in {path}")
    return masters


# HOLD CLASSES
# The rules of the hold-class count of the flow, applied per buffer.
def hold_class(design, name):
    def hold(cell):
        return cell.startswith("hold")

    def input_net(cell):
        nets = design.inputs.get(cell, [])
        return nets[0] if nets else None

    port = None
    head_net = input_net(name)
    while head_net in design.driver and hold(design.driver[head_net]):
        head_net = input_net(design.driver[head_net])
    source = "none"
    net = head_net
    for _ in range(64):
        if net in design.input_ports:
            source = "port"
            port = design.port_names[net]
            break
        driver = design.driver.get(net)
        if driver is None:
            source = "none"
            break
        if not design.is_buffer(driver) and not hold(driver):
            source = "register" if design.cells[driver]["sequential"] else "logic"
            break
        net = input_net(driver)
    else:
        fail(f"driver of {net} is more than 64 buffers back")
    loads = set()
    nets = list(design.outputs.get(name, []))
    while nets:
        net = nets.pop()
        if net in design.output_port_nets:
            loads.add("output_port")
        for load, pin in design.loads.get(net, []):
            cell = design.cells[load]
            if cell["block"]:
                loads.add("macro_pin")
            elif design.is_buffer(load) or hold(load):
                nets.extend(design.outputs.get(load, []))
            elif pin == "SI":
                loads.add("scan_input")
            elif cell["sequential"]:
                loads.add("register_input")
            else:
                loads.add("logic_input")
    if "scan_input" in loads:
        return "shift path", None
    if source == "port":
        return "from an input port", port
    if "output_port" in loads:
        return "to an output port", None
    if "macro_pin" in loads:
        return "to a macro or partition pin", None
    if source == "register":
        return "register to register", None
    return "through logic", None


# The class count passes only cells named BUF, so a chain behind an input-port buffer that the
# hold repair resized to a hold cell counts as through logic.
def behind_port_hold_cell(design, name):
    net = design.inputs[name][0]
    driver = design.driver.get(net)
    while driver and (driver.startswith("hold") or design.is_buffer(driver)) and not driver.startswith("input"):
        net = design.inputs[driver][0]
        driver = design.driver.get(net)
    return bool(driver and driver.startswith("input") and design.master(driver).startswith("HB")
                and design.inputs[driver][0] in design.input_ports)


# UNITS BY CONNECTION
# A cell that synthesis left unnamed belongs to the unit of the registers it feeds, or, where it
# feeds only ports and partitions, to that of the registers that feed it. An inverter or buffer
# right behind a register belongs to the register.
def assign_units(design, level):
    patterns = [(re.compile(pattern), unit) for pattern, unit in UNITS[level]]
    unit = {}
    for name, cell in design.cells.items():
        if cell["block"] and level == "top":
            continue
        for pattern, label in patterns:
            if pattern.search(name):
                unit[name] = label
                break
    combinational = [name for name, cell in design.cells.items()
                     if not cell["sequential"] and not cell["block"]]
    fanout = {}
    for name in combinational:
        fanout[name] = [load for net in design.outputs.get(name, []) for load, _ in design.loads.get(net, [])]
    # Reverse topological order over the combinational cells.
    pending = {name: sum(1 for load in fanout[name] if load in fanout) for name in combinational}
    fanin = collections.defaultdict(list)
    for name in combinational:
        for load in fanout[name]:
            if load in fanout:
                fanin[load].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for driver in fanin[name]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    if len(order) != len(combinational):
        fail(f"combinational loop: {len(combinational) - len(order)} cells left unordered")
    derived = {}
    for name in order:
        if name in unit:
            derived[name] = unit[name]
            continue
        votes = collections.Counter()
        for load in fanout[name]:
            label = unit.get(load) or derived.get(load)
            if label:
                votes[label] += 1
        if votes:
            derived[name] = votes.most_common(1)[0][0]
    for name in reversed(order):
        if name in derived and name not in unit:
            drivers = [design.driver.get(net) for net in design.inputs.get(name, [])]
            if len(drivers) == 1 and drivers[0] in design.cells and design.cells[drivers[0]]["sequential"] \
                    and drivers[0] in unit and re.match(r"(INV|BUF)", design.master(name)):
                derived[name] = unit[drivers[0]]
            continue
        if name in derived:
            continue
        votes = collections.Counter()
        for net in design.inputs.get(name, []):
            driver = design.driver.get(net)
            label = unit.get(driver) or derived.get(driver)
            if label:
                votes[label] += 1
        derived[name] = votes.most_common(1)[0][0] if votes else "unplaced in a unit"
    unit.update(derived)
    return unit


# LANES
def lane_trees(design):
    trees = {}
    for name in design.cells:
        match = LAUNCH.match(name)
        if not match or not design.cells[name]["sequential"]:
            continue
        stream, bit = int(match.group(1)), int(match.group(2))
        nets = list(design.outputs.get(name, []))
        tree = {"launch": name, "nets": [], "repeaters": [], "holds": [], "taps": []}
        parent = {}
        while nets:
            net = nets.pop()
            tree["nets"].append(net)
            for load, pin in design.loads.get(net, []):
                if load.startswith("hold"):
                    tree["holds"].append(load)
                    parent[load] = net
                    nets.extend(design.outputs.get(load, []))
                elif design.is_buffer(load) and not design.cells[load]["sequential"]:
                    tree["repeaters"].append(load)
                    parent[load] = net
                    nets.extend(design.outputs.get(load, []))
                elif pin != "SI":
                    tree["taps"].append((load, net))
        tree["parent"] = parent
        trees[(stream, bit)] = tree
    return trees


def chain_to(design, tree, net):
    chain = []
    while True:
        driver = design.driver.get(net)
        if driver is None or driver == tree["launch"]:
            break
        chain.append(driver)
        net = tree["parent"][driver]
    return [tree["launch"]] + list(reversed(chain))


def def_wire_lengths(path, wanted):
    lengths = collections.defaultdict(lambda: collections.Counter())
    units = None
    in_nets = False
    current = None
    layer = None
    last = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                current = tokens[1].replace("\\", "")
                current = current if current in wanted else None
                layer = None
                tokens = tokens[2:]
            if current is None:
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if layer is None:
                    index += 1
                    continue
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None and layer is not None:
                        lengths[current][layer] += abs(x - last[0]) + abs(y - last[1])
                        if y == last[1] and x != last[0]:
                            band = "south" if y <= SOUTH_BAND_TOP * units else "north"
                            lengths[current][f"{layer} {band}"] += abs(x - last[0])
                    last = (x, y)
                    index = tokens.index(")", index) + 1
                    continue
                if token in ("RECT", "VIRTUAL"):
                    index = tokens.index(")", index) + 1
                    continue
                index += 1
    if units is None:
        fail(f"no DEF units in {path}")
    return {net: {layer: length / units for layer, length in layers.items()} for net, layers in lengths.items()}


# LIBERTY
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name in wanted:
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            capacitance = re.search(r'pin \(A\)\s*\{.*?\bcapacitance : ([0-9.]+)', body, re.S)
            timing = re.search(r'cell_rise \((\w+)\)\s*\{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                               r'\s*values \((.*?)\);', body, re.S)
            fall = re.search(r'cell_fall \((\w+)\)\s*\{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                             r'\s*values \((.*?)\);', body, re.S)
            area = re.search(r"\barea : ([0-9.]+)", body)
            if not (capacitance and timing and fall and area):
                fail(f"{path}: cell {name} lacks capacitance, delay tables or area")
            tables = []
            for table in (timing, fall):
                slews = [float(value) for value in table.group(2).split(",")]
                loads = [float(value) for value in table.group(3).split(",")]
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]+)"', table.group(4))]
                tables.append((slews, loads, rows))
            cells[name] = {"cin": float(capacitance.group(1)), "tables": tables, "area": float(area.group(1))}
    missing = set(wanted) - set(cells)
    if missing:
        fail(f"cells {sorted(missing)} not found in {paths}")
    return cells


def driver_model(cell, slew):
    # Drive resistance from the delay's slope over the first and third loads, intrinsic delay
    # from the delay at zero load, both averaged over rise and fall at the nearest input slew.
    resistances, intrinsics = [], []
    for slews, loads, rows in cell["tables"]:
        row = min(range(len(slews)), key=lambda index: abs(slews[index] - slew))
        delays = rows[row]
        resistance = (delays[2] - delays[0]) / (loads[2] - loads[0])
        resistances.append(resistance)
        intrinsics.append(delays[0] - resistance * loads[0])
    return sum(resistances) / 2, sum(intrinsics) / 2


# TABLES
def add(totals, key, cell):
    entry = totals.setdefault(key, {"cells": 0, "area": 0.0, "leakage": 0.0, "switching": 0.0,
                                    "internal": 0.0, "slvt": 0})
    entry["cells"] += 1
    entry["area"] += cell["area"]
    entry["leakage"] += cell["leakage"]
    entry["switching"] += cell["switching"]
    entry["internal"] += cell["internal"]
    entry["slvt"] += cell["vt"] == "SL"


def write_table(path, title, totals, order):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("class\tcells\tarea_um2\tleakage_mw\tswitching_mw\tinternal_mw\ttotal_mw\tslvt\n")
        grand = {"cells": 0, "area": 0.0, "leakage": 0.0, "switching": 0.0, "internal": 0.0, "slvt": 0}
        for key in order:
            if key not in totals:
                continue
            entry = totals[key]
            for field in grand:
                grand[field] += entry[field]
            handle.write(row_text(key, entry))
        handle.write(row_text("total", grand))


def row_text(key, entry):
    total = entry["leakage"] + entry["switching"] + entry["internal"]
    return (f"{key}\t{entry['cells']}\t{entry['area']:.1f}\t{entry['leakage'] * 1e3:.4f}\t"
            f"{entry['switching'] * 1e3:.3f}\t{entry['internal'] * 1e3:.3f}\t{total * 1e3:.3f}\t{entry['slvt']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "port"], required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--hold-report", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--setrc")
    parser.add_argument("--before", help="masters of the clock-tree stage's database")
    parser.add_argument("--hold-timing", help="per-port hold timing at the fast corner")
    parser.add_argument("--hold-margin", type=float, default=10.0)
    parser.add_argument("--min-input-delay", type=float, default=20.0)
    parser.add_argument("--signoff-report", required=True, help="report.json of sign-off's power check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.instances, args.pins)
    synthesized = synthesized_masters(args.synth)
    units = assign_units(design, args.level)
    trees = lane_trees(design) if args.level == "top" else {}
    lane_repeaters = {name for tree in trees.values() for name in tree["repeaters"]}
    if args.level == "top" and not trees:
        fail("no lane launch registers found")

    # CLASSES
    classes = {}
    holds = collections.Counter()
    hold_ports = collections.Counter()
    unknown = collections.Counter()
    resized = collections.Counter()
    for name, cell in design.cells.items():
        if cell["block"]:
            key = "partitions" if args.level == "top" else "SRAM macros"
        elif name.startswith("hold") and stage_of(name) == "hold":
            hold, port = hold_class(design, name)
            holds[hold] += 1
            if port:
                hold_ports[re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "", port))] += 1
            elif hold == "through logic" and behind_port_hold_cell(design, name):
                hold_ports["through logic, behind a port buffer resized to a hold cell"] += 1
            key = f"hold: {hold}"
        elif name.startswith("spare_"):
            key = "spare cells"
        elif cell["master"].startswith("TIE"):
            key = "tie cells"
        elif name in lane_repeaters:
            key = "lane repeaters"
        elif name in synthesized:
            key = f"synthesized: {units.get(name, 'unplaced in a unit')}"
            before = synthesized[name]
            if before != cell["master"] and not cell["sequential"]:
                resized["drive" if before.rsplit("_", 1)[-1] == cell["master"].rsplit("_", 1)[-1] else "threshold"] += 1
        elif stage_of(name):
            stage = stage_of(name)
            key = f"{stage}: {units.get(name, 'unplaced in a unit')}" if stage == "repair logic" else stage
        else:
            unknown[name.rstrip("0123456789")] += 1
            key = "unknown origin"
        cell["class"] = key
        add(classes, key, cell)
    if unknown:
        fail(f"cells of unknown origin: {dict(unknown.most_common(10))}")

    # Cross-check against the flow's own hold-class count.
    flow_holds = {}
    try:
        with open(args.hold_report) as handle:
            for line in handle:
                match = re.match(r"^(.*?)\s+(\d+)$", line.rstrip())
                if match:
                    flow_holds[match.group(1)] = int(match.group(2))
    except OSError as error:
        fail(f"cannot read {args.hold_report}: {error}")
    if flow_holds.get("hold buffers") != sum(holds.values()):
        fail(f"hold buffers: {sum(holds.values())} here against {flow_holds.get('hold buffers')} in {args.hold_report}")
    for hold, count in holds.items():
        if flow_holds.get(hold) != count:
            fail(f"hold class {hold!r}: {count} here against {flow_holds.get(hold)} in {args.hold_report}")

    # The cells' own power against sign-off's figure without macros and partitions.
    try:
        with open(args.signoff_report) as handle:
            figures = json.load(handle)["figures"]
        signoff_cells = figures["power_mw"] - figures["macro_power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {args.signoff_report}: {error}")
    cells_mw = 1e3 * sum(cell["internal"] + cell["switching"] + cell["leakage"]
                         for cell in design.cells.values() if not cell["block"])
    if abs(cells_mw - signoff_cells) > 0.01 * signoff_cells:
        fail(f"cells sum to {cells_mw:.3f} mW against {signoff_cells:.3f} mW in {args.signoff_report}")

    order = sorted(classes, key=lambda key: (not key.startswith("synthesized"), not key.startswith("repair logic"),
                                             key.startswith("hold"), key))
    write_table(f"{args.out}/classes.tsv", f"{args.level}: cells by class, power in the workload run (typical corner)",
                classes, order)
    with open(f"{args.out}/resizing.txt", "w") as handle:
        handle.write(f"cells_power_mw {cells_mw:.3f}\n")
        handle.write(f"signoff_power_mw_without_macros {signoff_cells:.3f}\n")
        handle.write(f"synthesized_cells {len(synthesized)}\n")
        handle.write(f"synthesized_cells_left {sum(1 for name in synthesized if name in design.cells)}\n")
        handle.write(f"combinational_resized_drive {resized['drive']}\n")
        handle.write(f"combinational_resized_threshold {resized['threshold']}\n")
    if args.before:
        resizing_since(design, args.before, f"{args.out}/resized_since_tree.tsv")
    if args.hold_timing:
        hold_margin(args.hold_timing, args.hold_margin, args.min_input_delay, f"{args.out}/hold_margin.txt")
    with open(f"{args.out}/hold_ports.txt", "w") as handle:
        for group, count in hold_ports.most_common():
            handle.write(f"{group}\t{count}\n")
    with open(f"{args.out}/cells.tsv", "w") as handle:
        handle.write("name\tmaster\tclass\tunit\n")
        for name, cell in design.cells.items():
            handle.write(f"{name}\t{cell['master']}\t{cell['class']}\t{units.get(name, '-')}\n")

    if args.level == "top":
        lanes(design, trees, args)
    print(open(f"{args.out}/classes.tsv").read(), end="")


# HOLD MARGIN AT THE INPUTS
# A port's hold cells could shrink to the delay its path needs for zero slack plus the repair's
# margin, less any minimum input delay. Cells are counted in proportion to the delay they keep.
def hold_margin(path, margin, input_delay, out):
    rows = read_tsv(path, ["kind", "name", "slack_ps", "hold_delay_ps", "hold_cells"])
    groups = collections.defaultdict(list)
    pins = []
    for row in rows:
        try:
            slack, delay, cells = float(row["slack_ps"]), float(row["hold_delay_ps"]), int(row["hold_cells"])
        except ValueError:
            fail(f"{path}: unreadable row {row}")
        if row["kind"] == "partition_pin":
            pins.append(slack)
        elif cells:
            groups[re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "", row["name"]))].append((slack, delay, cells))
    if not groups:
        fail(f"{path}: no input port with hold cells")
    with open(out, "w") as handle:
        handle.write(f"# ports with hold cells on their shortest path; margin {margin:.0f} ps, "
                     f"minimum input delay {input_delay:.0f} ps\n")
        handle.write("group\tports\thold_cells\tslack_min\tslack_median\thold_delay_median\t"
                     "removable_at_margin\tremovable_with_input_delay\n")
        for group, entries in sorted(groups.items(), key=lambda item: -sum(entry[2] for entry in item[1])):
            slacks = sorted(entry[0] for entry in entries)
            delays = sorted(entry[1] for entry in entries)
            removable = [0, 0]
            for slack, delay, cells in entries:
                for index, offset in enumerate((0.0, input_delay)):
                    kept = max(0.0, delay - slack + margin - offset)
                    removable[index] += math.floor(cells * max(0.0, delay - kept) / delay) if delay > 0 else 0
            handle.write(f"{group}\t{len(entries)}\t{sum(entry[2] for entry in entries)}\t{slacks[0]:.1f}\t"
                         f"{slacks[len(slacks) // 2]:.1f}\t{delays[len(delays) // 2]:.1f}\t{removable[0]}\t{removable[1]}\n")
        if pins:
            pins.sort()
            handle.write(f"partition_input_pins {len(pins)} hold_slack_min {pins[0]:.1f} "
                         f"median {pins[len(pins) // 2]:.1f}\n")


# RESIZING SINCE THE TREE
# Cells present at the clock-tree stage and in the final database whose master changed, by class.
def resizing_since(design, path, out):
    before = {row["name"]: row for row in read_tsv(path, ["name", "master", "area"])}
    totals = {}
    for name, cell in design.cells.items():
        if name not in before or before[name]["master"] == cell["master"]:
            continue
        old = before[name]["master"]
        key = "synthesized" if cell["class"].startswith("synthesized") else cell["class"].split(":")[0]
        entry = totals.setdefault(key, [0, 0.0, 0, 0])
        entry[0] += 1
        entry[1] += cell["area"] - float(before[name]["area"])
        entry[2] += old.rsplit("_", 1)[-1] != cell["master"].rsplit("_", 1)[-1]
        entry[3] += cell["vt"] == "SL" and not old.endswith("_SL")
    with open(out, "w") as handle:
        handle.write("class\tresized\tarea_change_um2\tthreshold_changed\tto_slvt\n")
        for key, (count, area, threshold, slvt) in sorted(totals.items(), key=lambda item: -item[1][0]):
            handle.write(f"{key}\t{count}\t{area:+.1f}\t{threshold}\t{slvt}\n")
        handle.write(f"cells_at_tree\t{len(before)}\n")
        handle.write(f"slvt_at_tree\t{sum(1 for row in before.values() if row['master'].endswith('_SL'))}\n")


def lanes(design, trees, args):
    if not args.def_file or not args.liberty or not args.setrc:
        fail("the lane account needs --def, --liberty and --setrc")
    wanted = {net for tree in trees.values() for net in tree["nets"]}
    wires = def_wire_lengths(args.def_file, wanted)
    unrouted = wanted - set(wires)
    if unrouted:
        fail(f"{len(unrouted)} lane nets have no routed wire in {args.def_file}")
    layers = collections.Counter()
    bands = collections.Counter()
    for net in wanted:
        for key, length in wires[net].items():
            (bands if " " in key else layers)[key] += length
    total = sum(layers.values())

    # Spacing along the path to the farthest tap of each lane bit.
    spans, spacings, chains, counts, masters = [], [], [], [], collections.Counter()
    for key, tree in trees.items():
        cells = [tree["launch"]] + tree["repeaters"]
        xs = [design.cells[name]["x"] for name in cells] + [design.cells[load]["x"] for load, _ in tree["taps"]]
        spans.append((max(xs) - min(xs)) / 1000)
        counts.append(len(tree["repeaters"]))
        masters.update(design.master(name) for name in tree["repeaters"])
        for direction in (min, max):
            load, net = direction(tree["taps"], key=lambda tap: design.cells[tap[0]]["x"])
            chain = chain_to(design, tree, net) + [load]
            length = sum(abs(design.cells[a]["x"] - design.cells[b]["x"]) + abs(design.cells[a]["y"] - design.cells[b]["y"])
                         for a, b in zip(chain, chain[1:]))
            chains.append((length, len(chain) - 2))
            spacings.append(length / (len(chain) - 1))
    spacings.sort()
    repeaters = sum(counts)

    # Per-layer optimum from setRC and the Liberty of the repeaters used.
    rc = {}
    with open(args.setrc) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not rc:
        fail(f"no layer RC in {args.setrc}")
    buffers = sorted({name for name in masters if masters[name] >= 500} | {"BUFx16f_ASAP7_75t_R"})
    cells = liberty_cells(args.liberty, buffers)
    slew = 40.0
    with open(f"{args.out}/lanes.txt", "w") as handle:
        handle.write(f"lane_bits {len(trees)}\n")
        handle.write(f"lane_nets {len(wanted)}\n")
        handle.write(f"lane_repeaters {repeaters}\n")
        handle.write(f"lane_hold_buffers {sum(len(tree['holds']) for tree in trees.values())}\n")
        handle.write(f"repeaters_per_bit_min_mean_max {min(counts)} {repeaters / len(trees):.2f} {max(counts)}\n")
        handle.write(f"wire_mm {total / 1000:.2f}\n")
        for layer in sorted(layers):
            handle.write(f"wire_{layer}_mm {layers[layer] / 1000:.2f} {100 * layers[layer] / total:.1f}%\n")
        for band in sorted(bands):
            handle.write(f"horizontal_{band.replace(' ', '_')}_mm {bands[band] / 1000:.2f}\n")
        handle.write(f"span_mm_mean {sum(spans) / len(spans):.3f}\n")
        handle.write(f"repeaters_per_mm_of_span {repeaters / sum(spans):.2f}\n")
        lengths = sorted(length for length, _ in chains)
        handle.write(f"end_chain_um_min_median_max {lengths[0]:.0f} {lengths[len(lengths) // 2]:.0f} {lengths[-1]:.0f}\n")
        handle.write(f"stage_spacing_um_p10_median_p90 {spacings[len(spacings) // 10]:.1f} "
                     f"{spacings[len(spacings) // 2]:.1f} {spacings[9 * len(spacings) // 10]:.1f}\n")
        for master, count in masters.most_common():
            handle.write(f"repeater {master} {count}\n")
        handle.write(f"# optimum at input slew {slew:.0f} ps: l = sqrt(2 Rd (Cp + Cin) / (r c)), "
                     "stage delay Rd (Cp + Cin + c l) + r l (c l / 2 + Cin)\n")
        spacing = spacings[len(spacings) // 2]
        handle.write(f"layer\tbuffer\tr_ohm_um\tc_ff_um\tRd_kohm\tCin_ff\tCp_ff\tl_opt_um\tps_per_mm_opt"
                     f"\tps_per_mm_at_{spacing:.0f}um\n")
        for layer in ("M2", "M4", "M6", "M7"):
            r, c = rc[layer]
            for buffer in buffers:
                resistance, intrinsic = driver_model(cells[buffer], slew)
                cin = cells[buffer]["cin"]
                parasitic = intrinsic / resistance
                length = math.sqrt(2 * resistance * (parasitic + cin) / (r * c))
                rows = []
                for stage in (length, spacing):
                    delay = resistance * (parasitic + cin + c * stage) + r * stage * (c * stage / 2 + cin)
                    rows.append(f"{1000 * delay / stage:.0f}")
                handle.write(f"{layer}\t{buffer}\t{r * 1000:.1f}\t{c:.4f}\t{resistance:.3f}\t{cin:.3f}\t"
                             f"{parasitic:.1f}\t{length:.0f}\t{rows[0]}\t{rows[1]}\n")


if __name__ == "__main__":
    main()
