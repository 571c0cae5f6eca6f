#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim                           # noqa: E402

# SPARE CELLS
ROLES = {
    "inv": "INVx", "buf": "BUFx", "nand2": "NAND2x", "nor2": "NOR2x", "aoi21": "AOI21x",
    "oai21": "OAI21x", "xor2": "XOR2x", "flop": "SDFHx1_", "tiehi": "TIEHIx", "tielo": "TIELOx",
}
GATES = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2")
TIES = ("tiehi", "tielo")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_c(\d{2,})_([a-z0-9]+)_(\d+)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
ROTATED = ("E", "W", "FE", "FW")
SHOWN = 6                                       # entries of a list printed on one line


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LIBRARY

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    name = words[1]
                    pin = None
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif key == "PIN":
                    pin = unescape(words[1])
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif key == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1:
                    if pin and unescape(words[1]) == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for master in masters.values():
        # A bus pin of a macro or block is listed bit by bit; the netlist names the whole bus.
        buses = {}
        for pin, entry in master["pins"].items():
            match = re.match(r"(.+)\[\d+\]$", pin)
            if match:
                buses.setdefault(match.group(1), entry)
        for bus, entry in buses.items():
            master["pins"].setdefault(bus, entry)
    return masters


def is_physical(master):
    return master.startswith(PHYSICAL)


# LAYOUT

def read_components(path):
    dbu = None
    design = None
    declared = None
    components = []
    physical = 0
    inside = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            words = statement
            statement = []
            if len(words) < 4 or words[0] != "-":
                raise ReadError(f"{path}:{number}: unread component: {line.strip()}")
            name = unescape(words[1])
            master = words[2]
            if is_physical(master):
                physical += 1
                continue
            place = None
            position = 3
            while position < len(words) - 1:
                if words[position] != "+" or position + 1 >= len(words):
                    raise ReadError(f"{path}:{number}: unread component: {line.strip()}")
                keyword = words[position + 1]
                position += 2
                if keyword in ("PLACED", "FIXED", "COVER"):
                    fields = words[position:position + 5]
                    if len(fields) < 5 or fields[0] != "(" or fields[3] != ")":
                        raise ReadError(f"{path}:{number}: unread placement: {line.strip()}")
                    try:
                        place = (int(fields[1]), int(fields[2]), fields[4])
                    except ValueError:
                        raise ReadError(f"{path}:{number}: unread placement: {line.strip()}") from None
                    position += 5
                else:
                    while position < len(words) - 1 and words[position] != "+":
                        position += 1
            components.append((name, master, place))
    if not inside:
        raise ReadError(f"{path}: no COMPONENTS section")
    if statement:
        raise ReadError(f"{path}: COMPONENTS ends inside a statement: {' '.join(statement)[:120]}")
    if dbu is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared != len(components) + physical:
        raise ReadError(f"{path}: COMPONENTS declares {declared} and holds {len(components) + physical}")
    return design, dbu, components, physical


def outline(place, size, dbu):
    x, y, orient = place
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    x0 = x / dbu
    y0 = y / dbu
    return x0, y0, x0 + width, y0 + height


# NETLIST CONNECTIVITY

class Nets:
    def __init__(self, module, masters):
        self.parent = {}
        for targets, sources in module.assigns:
            for target, source in zip(targets, sources):
                self.join(target, source)
        self.pins = defaultdict(list)           # net -> [(instance or None, pin, direction, master)]
        self.instances = {}
        for master, name, connections in module.instances:
            self.instances[name] = (master, connections)
            library = masters.get(master, {}).get("pins", {})
            for pin, bits in connections.items():
                entry = library.get(pin, {})
                if entry.get("use") in ("POWER", "GROUND"):
                    continue
                direction = entry.get("direction", "")
                for bit in bits:
                    self.pins[self.find(bit)].append((name, pin, direction, master))
        for port, (direction, bits) in module.ports.items():
            port_direction = {"input": "OUTPUT", "output": "INPUT", "inout": "INOUT"}[direction]
            for bit in bits:
                self.pins[self.find(bit)].append((None, bit, port_direction, "port"))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def on(self, net):
        return self.pins.get(self.find(net), [])

    def drivers(self, net):
        return [pin for pin in self.on(net) if pin[2] in ("OUTPUT", "INOUT")]


# NEAREST SPARE

class Grid:
    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for x, y in points:
            self.buckets[(math.floor(x / size), math.floor(y / size))].append((x, y))
        if self.buckets:
            columns = [key[0] for key in self.buckets]
            rows = [key[1] for key in self.buckets]
            self.extent = (min(columns), max(columns), min(rows), max(rows))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    def nearest(self, x, y):
        if not self.buckets:
            return None
        column = math.floor(x / self.size)
        row = math.floor(y / self.size)
        low_column, high_column, low_row, high_row = self.extent
        last = max(column - low_column, high_column - column, row - low_row, high_row - row, 0)
        best = math.inf
        for radius in range(last + 1):
            for key in self.ring(column, row, radius):
                for px, py in self.buckets.get(key, ()):
                    distance = abs(px - x) + abs(py - y)
                    if distance < best:
                        best = distance
            # Every bucket beyond this ring lies at least radius buckets away along one axis.
            if best <= radius * self.size:
                break
        return best


def worst_distance(cells, targets, size):
    grid = Grid(targets, size)
    worst = None
    for name, x, y in cells:
        distance = grid.nearest(x, y)
        if distance is None:
            return None
        if worst is None or distance > worst[0]:
            worst = (distance, name, x, y)
    return worst


# REPORT

class Report:
    def __init__(self):
        self.items = []
        self.lines = []

    def check(self, name, ok, detail):
        self.items.append((name, ok, detail))
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line)
        self.lines.append(line)

    def failed(self):
        return [name for name, ok, _ in self.items if not ok]

    def verdict(self):
        failed = self.failed()
        return "spares: PASS" if not failed else f"spares: FAIL ({', '.join(failed)})"


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def shown(entries):
    entries = list(entries)
    text = ", ".join(entries[:SHOWN])
    return text + (f" and {len(entries) - SHOWN} more" if len(entries) > SHOWN else "")


def write_report(path, header, clusters, report, details):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n\n")
        if clusters is not None:
            handle.write("CLUSTERS\n")
            roles = list(ROLES)
            handle.write(f"{'cluster':<8} {'centre x':>9} {'centre y':>9}  {'bounding box (um)':<40} "
                         + " ".join(f"{role:>5}" for role in roles) + f" {'total':>5}\n")
            for cluster in sorted(clusters):
                cells = clusters[cluster]
                centre_x = sum(cell["centre"][0] for cell in cells) / len(cells)
                centre_y = sum(cell["centre"][1] for cell in cells) / len(cells)
                box = (min(cell["box"][0] for cell in cells), min(cell["box"][1] for cell in cells),
                       max(cell["box"][2] for cell in cells), max(cell["box"][3] for cell in cells))
                counts = Counter(cell["role"] for cell in cells)
                box_text = f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"
                handle.write(f"c{cluster:<7} {centre_x:>9.3f} {centre_y:>9.3f}  {box_text:<40} "
                             + " ".join(f"{counts.get(role, 0):>5}" for role in roles) + f" {len(cells):>5}\n")
            handle.write("\n")
        handle.write("ITEMS\n" + "\n".join(report.lines) + "\n")
        for title, entries in details:
            if entries:
                handle.write(f"\n{title.upper()}\n" + "\n".join(entries) + "\n")
        handle.write("\n" + report.verdict() + "\n")


# CHECKS

def spare_cells(components, masters, dbu, faults):
    spares = {}
    cells = []
    for name, master, place in components:
        kind = masters.get(master)
        if kind is None:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        if not kind["class"].startswith("CORE"):
            continue
        if place is None:
            faults.append(f"{name}: not placed")
            continue
        if kind["size"] is None:
            faults.append(f"{name}: master {master} has no SIZE")
            continue
        box = outline(place, kind["size"], dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        cells.append((name, centre))
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES:
            faults.append(f"{name}: not a spare name (spare_cNN_ROLE_INDEX)")
            continue
        role = match.group(2)
        if not master.startswith(ROLES[role]):
            faults.append(f"{name}: master {master} does not fit role {role}")
        spares[name] = {"cluster": match.group(1), "role": role, "master": master, "box": box, "centre": centre}
    return spares, cells


def check_inputs(report, arguments, spares, nets, masters, details):
    faults = []
    for name in sorted(spares):
        spare = spares[name]
        if name not in nets.instances:
            continue
        _, connections = nets.instances[name]
        for pin, entry in sorted(masters[spare["master"]]["pins"].items()):
            if entry["direction"] != "INPUT" or entry["use"] in ("POWER", "GROUND"):
                continue
            bits = connections.get(pin)
            if not bits:
                faults.append(f"{name}/{pin}: not connected")
                continue
            drivers = nets.drivers(bits[0])
            if not drivers:
                faults.append(f"{name}/{pin}: net {bits[0]} has no driver")
                continue
            if len(drivers) > 1:
                faults.append(f"{name}/{pin}: net {bits[0]} has {len(drivers)} drivers")
                continue
            driver, driver_pin, _, driver_master = drivers[0]
            source = spares.get(driver)
            if spare["role"] == "flop" and pin == "CLK":
                if driver is None or driver_master.startswith(("TIEHI", "TIELO")):
                    faults.append(f"{name}/CLK: net {bits[0]} is driven by {driver_master} "
                                  f"{driver or driver_pin}, not by a clock cell")
            elif arguments.base and not (source and source["role"] in TIES and source["cluster"] == spare["cluster"]):
                faults.append(f"{name}/{pin}: net {bits[0]} is driven by {driver or driver_pin}, "
                              f"not by a tie cell of cluster c{spare['cluster']}")
    details.append(("inputs", faults))
    pins = sum(1 for name, spare in spares.items() if name in nets.instances
               for entry in masters[spare["master"]]["pins"].values()
               if entry["direction"] == "INPUT" and entry["use"] not in ("POWER", "GROUND"))
    rule = "driven and tied in their own cluster" if arguments.base else "driven"
    report.check("inputs", not faults, f"{counted(pins, 'spare input pin')} must be {rule}, "
                 f"{counted(len(faults), 'fault')}" + (f": {shown(faults)}" if faults else ""))


def check_outputs(report, arguments, spares, nets, masters, details):
    faults = []
    used = []
    for name in sorted(spares):
        spare = spares[name]
        if name not in nets.instances:
            continue
        _, connections = nets.instances[name]
        for pin, entry in sorted(masters[spare["master"]]["pins"].items()):
            if entry["direction"] != "OUTPUT" or entry["use"] in ("POWER", "GROUND"):
                continue
            bits = connections.get(pin)
            if not bits:
                continue
            others = [other for other in nets.on(bits[0]) if not (other[0] == name and other[1] == pin)]
            if spare["role"] in TIES:
                others = [other for other in others if other[0] not in spares]
            if not others:
                continue
            loads = shown(f"{other[0]}/{other[1]}" if other[0] else f"port {other[1]}" for other in others)
            line = f"{name}/{pin}: net {bits[0]} reaches {loads}"
            if arguments.base:
                faults.append(line)
            else:
                used.append(line)
    details.append(("outputs", faults))
    details.append(("used spares", used))
    if arguments.base:
        report.check("outputs", not faults, f"{counted(len(faults), 'spare output')} on a net with other pins"
                     + (f": {shown(faults)}" if faults else "") + " (base layout, every spare unused)")
    else:
        names = sorted({line.split("/")[0] for line in used})
        report.check("outputs", True, f"{counted(len(names), 'spare')} used by metal changes"
                     + (f": {shown(names)}" if names else ""))


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one routed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chains written by the clock tree stage")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and block LEFs")
    parser.add_argument("--distance", type=float, required=True, help="um, Manhattan, cell centre to spare centre")
    parser.add_argument("--share-min", type=float, default=1.0, help="percent of placed cells")
    parser.add_argument("--share-max", type=float, default=3.0, help="percent of placed cells")
    parser.add_argument("--base", action="store_true", help="the layout must have every spare unused")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    start = time.time()

    report = Report()
    header = [f"Spare cells in {arguments.def_file}",
              f"netlist {arguments.netlist}, chains {arguments.chains}",
              "base layout, every spare must be unused" if arguments.base else "after a metal change"]
    details = []

    # READ
    inputs = [arguments.def_file, arguments.netlist, arguments.chains] + arguments.lef
    if any(os.path.abspath(path) == os.path.abspath(arguments.report) for path in inputs):
        report.check("read", False, f"the report {arguments.report} would overwrite an input")
        print(report.verdict())
        sys.exit(1)
    try:
        missing = [path for path in inputs if not os.path.exists(path)]
        if missing or not arguments.lef:
            raise ReadError(f"missing {shown(missing) if missing else 'LEF files'}")
        masters = read_lef(arguments.lef)
        design, dbu, components, physical = read_components(arguments.def_file)
        module = scan_shift_sim.read_netlist(arguments.netlist)
        chains = scan_shift_sim.read_chain_file(arguments.chains)
    except (OSError, ValueError, IndexError, KeyError, ReadError) as error:
        report.check("read", False, str(error))
        write_report(arguments.report, header, None, report, details)
        print(report.verdict())
        sys.exit(1)
    header[0] = f"Spare cells of {design} in {arguments.def_file}"

    # CENSUS
    faults = []
    spares, cells = spare_cells(components, masters, dbu, faults)
    nets = Nets(module, masters)
    listed = {name for name in nets.instances if name.startswith(SPARE_PREFIX)}
    for name in sorted(listed - set(spares)):
        faults.append(f"{name}: in the netlist, not a placed spare in the layout")
    for name in sorted(set(spares) - listed):
        faults.append(f"{name}: in the layout, not in the netlist")
    for name in sorted(set(spares) & listed):
        if nets.instances[name][0] != spares[name]["master"]:
            faults.append(f"{name}: master {spares[name]['master']} in the layout, {nets.instances[name][0]} in the netlist")
    if not spares:
        faults.append("no spare cell found")
    details.append(("census", faults))
    clusters = defaultdict(list)
    for spare in spares.values():
        clusters[spare["cluster"]].append(spare)
    report.check("census", not faults, f"{len(spares)} spares in {len(clusters)} clusters, "
                 f"{len(cells)} placed standard cells, {physical} physical cells left out"
                 + (f", {counted(len(faults), 'fault')}: {shown(faults)}" if faults else ""))

    # SHARE
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    report.check("share", bool(spares) and arguments.share_min <= share <= arguments.share_max,
                 f"{len(spares)} spares of {len(cells)} placed standard cells, {share:.3f}%, "
                 f"limit {arguments.share_min:g}% to {arguments.share_max:g}%")

    # DISTANCE
    others = [(name, centre[0], centre[1]) for name, centre in cells if name not in spares]
    worst = {}
    for item, roles in (("gate distance", GATES), ("flop distance", ("flop",))):
        targets = [spare["centre"] for spare in spares.values() if spare["role"] in roles]
        worst[item] = worst_distance(others, targets, arguments.distance)
        if worst[item] is None:
            report.check(item, False, f"no spare of roles {', '.join(roles)} placed"
                         if not targets else "no standard cell placed")
            continue
        distance, name, x, y = worst[item]
        report.check(item, distance <= arguments.distance,
                     f"worst {distance:.3f} um from {name} at ({x:.3f}, {y:.3f}) to {len(targets)} spares, "
                     f"limit {arguments.distance:g} um")

    # SCAN
    chained = sorted({flop for chain in chains.values() for flop in chain["flops"]
                      if flop in spares or SPARE_NAME.match(flop) or flop.startswith(SPARE_PREFIX)})
    details.append(("scan", [f"{flop}: in a scan chain" for flop in chained]))
    report.check("scan", not chained, f"{counted(len(chained), 'spare')} in {counted(len(chains), 'chain')}"
                 + (f": {shown(chained)}" if chained else ""))

    # PINS
    check_inputs(report, arguments, spares, nets, masters, details)
    check_outputs(report, arguments, spares, nets, masters, details)

    # FIGURES
    figures = {
        "spare_cells": len(spares),
        "placed_cells": len(cells),
        "spare_share_pct": f"{share:.3f}",
        "worst_gate_distance_um": f"{worst['gate distance'][0]:.3f}" if worst["gate distance"] else "none",
        "worst_flop_distance_um": f"{worst['flop distance'][0]:.3f}" if worst["flop distance"] else "none",
        "clusters": len(clusters),
    }
    for name, value in figures.items():
        print(f"figure {name} {value}")
    report.lines.extend(f"figure {name} {value}" for name, value in figures.items())
    report.lines.append(f"run time {time.time() - start:.1f} s")
    write_report(arguments.report, header, clusters, report, details)
    print(report.verdict())
    sys.exit(1 if report.failed() else 0)


if __name__ == "__main__":
    main()
