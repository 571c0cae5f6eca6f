#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

# Utilization is cells, taps and macros over the core. The core is sized for
# the target after the scan swap, and placement adds the repair buffers and
# the scan enable tree on top.
UTILIZATION_TOLERANCE = 0.015
GRID = 0.005                                    # um, for comparing edges


def expand(patterns, names):
    ports = []
    for pattern in patterns:
        if pattern in names:
            ports.append(pattern)
            continue
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if match:
            bus, low, high = match.group(1), int(match.group(2)), int(match.group(3))
            bits = [f"{bus}[{bit}]" for bit in range(low, high + 1)]
        else:
            bits = sorted((name for name in names if re.fullmatch(re.escape(pattern) + r"\[\d+\]", name)),
                          key=lambda name: int(name.split("[")[1][:-1]))
        ports.extend(bits)
    return ports


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if abs(y1 - die[3]) < GRID:
        return "top"
    if abs(y0 - die[1]) < GRID:
        return "bottom"
    if abs(x0 - die[0]) < GRID:
        return "left"
    if abs(x1 - die[2]) < GRID:
        return "right"
    return "inside"


def nearest_edge(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"top": die[3] - y, "bottom": y - die[1], "left": x - die[0], "right": die[2] - x}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def dump(def_file, config, openroad):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        environment = dict(os.environ, CHECK_DEF=def_file, CHECK_CONFIG=config, CHECK_JSON=output,
                           QT_QPA_PLATFORM="offscreen")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "dump_floorplan.tcl")
        run = subprocess.run([openroad, "-exit", "-no_splash", script], env=environment,
                             capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            sys.exit(f"the layout dump failed with exit code {run.returncode}")
        with open(output) as handle:
            return json.load(handle)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_layers(checks, facts, limits):
    settings = facts["settings"]
    levels = facts["layers"]
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    for key in ("min_layer", "max_layer", "clock_min_layer", "pin_hor_layer", "pin_ver_layer"):
        layer = settings[key]
        checks.check(f"layers:{key}", levels.get(layer, 99) <= levels[top],
                     f"{layer}, highest allowed {top}")
    checks.check("layers:supply_pins", settings["supply_pin_layer"] == supply,
                 f"{settings['supply_pin_layer']}, the specification's {supply}")
    high = [layer for layer in facts["wire_layers"] if levels.get(layer, 99) > levels[top]]
    checks.check("layers:signal_wires", not high, f"signal wiring above {top}: {high or 'none'}")


def check_utilization(checks, facts):
    areas = facts["areas"]
    target = facts["settings"]["utilization"]
    used = (areas["cells"] + areas["taps"] + areas["macros"]) / areas["core"]
    checks.check("utilization", abs(used - target) <= UTILIZATION_TOLERANCE,
                 f"{100 * used:.2f}% against {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.1f} points "
                 f"(cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, macros {areas['macros']:.0f}, "
                 f"core {areas['core']:.0f} um2)")
    checks.check("placed", areas["unplaced"] == 0, f"{areas['unplaced']} instances unplaced")


def macro_roles(checks, facts):
    settings = facts["settings"]
    roles = {}
    for macro in facts["macros"]:
        name = macro["name"]
        if macro["master"] == settings["descriptor_master"]:
            roles.setdefault("descriptor", []).append(macro)
        elif macro["master"] == settings["header_master"]:
            bank = re.search(settings["bank_pattern"], name)
            low = re.search(settings["low_pattern"], name)
            high = re.search(settings["high_pattern"], name)
            if bank and bool(low) != bool(high):
                roles.setdefault(f"bank{bank.group(1)}/{'low' if low else 'high'}", []).append(macro)
            else:
                checks.check("macros:roles", False, f"no role in the name {name}")
    expected = ["bank0/low", "bank0/high", "descriptor", "bank1/low", "bank1/high"]
    found = {role: len(roles.get(role, [])) for role in expected}
    ok = all(count == 1 for count in found.values()) and len(facts["macros"]) == 5
    checks.check("macros:roles", ok, f"{found}, {len(facts['macros'])} macros in all")
    return {role: roles[role][0] for role in expected} if ok else None


def check_macros(checks, facts, roles):
    settings = facts["settings"]
    core = facts["core"]
    macros = facts["macros"]
    for macro in macros:
        box = macro["box"]
        inside = box[0] >= core[0] - GRID and box[1] >= core[1] - GRID and box[2] <= core[2] + GRID and box[3] <= core[3] + GRID
        clashes = [other["name"] for other in macros if other is not macro and overlaps(box, other["box"])]
        checks.check(f"macros:legal:{macro['name']}",
                     inside and not clashes and macro["status"] in ("FIRM", "FIXED", "LOCKED"),
                     f"{macro['status']} at {box}, inside the core {inside}, overlaps {clashes or 'none'}")

    orientations = {"bank0/low": "MY", "bank0/high": "R0", "descriptor": "R0", "bank1/low": "MY", "bank1/high": "R0"}
    for role, orient in orientations.items():
        checks.check(f"macros:orientation:{role}", roles[role]["orient"] == orient,
                     f"{roles[role]['name']} is {roles[role]['orient']}, planned {orient}")

    order = ["bank0/low", "bank0/high", "descriptor", "bank1/low", "bank1/high"]
    lefts = [roles[role]["box"][0] for role in order]
    checks.check("macros:order", lefts == sorted(lefts), "west to east: " + ", ".join(order))

    headers = [roles[role] for role in order if role != "descriptor"]
    bottoms = {round(macro["box"][1], 3) for macro in headers}
    checks.check("macros:band", len(bottoms) == 1, f"header macros start at y {sorted(bottoms)}")
    checks.check("macros:flush", abs(roles["bank0/low"]["box"][0] - core[0]) < GRID
                 and abs(roles["bank1/high"]["box"][2] - core[2]) < GRID,
                 "banks flush with the core's west and east edges")

    for bank in ("bank0", "bank1"):
        low = roles[f"{bank}/low"]["box"]
        high = roles[f"{bank}/high"]["box"]
        width = high[0] - low[2]
        checks.check(f"macros:channel:{bank}", abs(width - settings["channel_width"]) < GRID,
                     f"{width:.3f} um between the macros, planned {settings['channel_width']:.3f}")
        channel = [low[2], low[1], high[0], low[3]]
        covered = [blockage for blockage in facts["blockages"]
                   if (blockage["soft"] or blockage["max_density"] > 0)
                   and blockage["box"][0] <= channel[0] + GRID and blockage["box"][1] <= channel[1] + GRID
                   and blockage["box"][2] >= channel[2] - GRID and blockage["box"][3] >= channel[3] - GRID]
        checks.check(f"keepout:channel:{bank}", bool(covered), f"placement blockage over {channel}")

    for role, side in (("bank0/low", 2), ("bank0/high", 0), ("bank1/low", 2), ("bank1/high", 0)):
        macro = roles[role]
        pins = macro["pins"]
        facing = abs(pins[0] - macro["box"][side]) < 0.5 and abs(pins[2] - macro["box"][side]) < 0.5
        checks.check(f"macros:pins_face_channel:{role}", facing,
                     f"signal pins within x {pins[0]:.3f} to {pins[2]:.3f}, channel edge {macro['box'][side]:.3f}")

    level = (roles["bank0/low"]["address"][1] + roles["bank0/low"]["address"][3]) / 2
    descriptor = (roles["descriptor"]["address"][1] + roles["descriptor"]["address"][3]) / 2
    checks.check("macros:address_level", abs(level - descriptor) < 0.1,
                 f"descriptor address pins at y {descriptor:.3f}, header address pins at {level:.3f}")

    halo = settings["macro_halo"]
    intruders = 0
    for row in facts["rows"]:
        for macro in macros:
            x0, y0, x1, y1 = macro["box"]
            if overlaps(row, [x0 - halo + GRID, y0 - halo + GRID, x1 + halo - GRID, y1 + halo - GRID]):
                intruders += 1
    checks.check("keepout:halo", intruders == 0, f"{intruders} rows within {halo} um of a macro")


def check_pins(checks, facts):
    settings = facts["settings"]
    die = facts["die"]
    levels = facts["layers"]
    top_level = levels[settings["max_layer"]]
    pins = {pin["name"]: pin for pin in facts["pins"]}
    signals = [name for name, pin in pins.items() if pin["sig_type"] not in ("POWER", "GROUND")]

    sides = {}
    for name in expand(settings["north_pins"], signals):
        sides[name] = "top"
    for name in expand(settings["south_pins"], signals):
        sides[name] = "bottom"
    chains = {chain["scan_in"]: chain for chain in facts["chains"]}
    chains.update({chain["scan_out"]: chain for chain in facts["chains"] if chain["scan_out"]})
    for name in signals:
        if name in chains and "first" in chains[name]:
            chain = chains[name]
            end = chain["first"] if name == chain["scan_in"] else chain["last"]
            sides[name] = nearest_edge(end, die)

    unassigned = [name for name in signals if name not in sides and not name.startswith("scan_")]
    checks.check("pins:assigned", not unassigned, f"ports with no planned edge: {unassigned or 'none'}")
    wrong = []
    for name, side in sides.items():
        shapes = pins[name]["shapes"] if name in pins else []
        if not shapes or any(edge_of(shape["box"], die) != side or levels.get(shape["layer"], 99) > top_level
                             for shape in shapes):
            wrong.append(f"{name} (planned {side})")
    checks.check("pins:sides", not wrong, f"{len(sides) - len(wrong)} of {len(sides)} ports on their edge"
                 + (f", misplaced: {wrong[:8]}" if wrong else ""))

    for supply in ("VDD", "VSS"):
        layers = {shape["layer"] for shape in pins.get(supply, {"shapes": []})["shapes"]}
        checks.check(f"pins:{supply}", layers == {settings["supply_pin_layer"]},
                     f"pins on {sorted(layers) or 'nothing'}, planned {settings['supply_pin_layer']}")


def check_chains(checks, facts):
    limit = facts["settings"]["max_chain_length"]
    chains = [chain for chain in facts["chains"] if chain["length"] or chain["fault"]]
    faults = [f"{chain['scan_in']}: {chain['fault']}" for chain in chains if chain["fault"]]
    checks.check("scan:traced", chains and not faults, f"{len(chains)} chains, faults {faults or 'none'}")
    longest = max((chain["length"] for chain in chains), default=0)
    checks.check("scan:length", 0 < longest <= limit, f"longest chain {longest} flops, limit {limit}")
    mixed = [chain["scan_in"] for chain in chains if len(chain["clocks"]) != 1 or "" in chain["clocks"]]
    checks.check("scan:clocks", not mixed, f"chains mixing or lacking clocks: {mixed or 'none'}")
    total = sum(chain["length"] for chain in chains)
    checks.check("scan:coverage", total == facts["scan_flops"],
                 f"{total} of {facts['scan_flops']} scan flops on chains")
    checks.check("scan:enable", facts["scan_enable_open"] == 0,
                 f"{facts['scan_enable_open']} scan enables unconnected")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed partition")
    parser.add_argument("--def", dest="def_file", default="build/hqm_port/place.def")
    parser.add_argument("--config", default="flow/port/config.tcl")
    parser.add_argument("--limits", default="signoff/hqm_port.limits.toml")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.config, arguments.limits):
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    facts = dump(arguments.def_file, arguments.config, arguments.openroad)

    checks = Checks()
    check_layers(checks, facts, limits)
    check_utilization(checks, facts)
    roles = macro_roles(checks, facts)
    if roles:
        check_macros(checks, facts, roles)
    check_pins(checks, facts)
    check_chains(checks, facts)
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
