#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan                          # noqa: E402
import scan_shift_sim                           # noqa: E402

SLVT_SHARE = 0.32
CHAIN_LENGTH = 400
ASPECT = 6.0
ASPECT_TOLERANCE = 0.01                         # of the ratio, for the row and track grids
CHANNEL_WIDTH = 12.0                            # um

# Skew is the spread of the clock's rising edge over the registers and macros at
# one corner, late derate against early, as report_clock_latency gives it, with a
# partition's own insertion delay added at its clock pin. Clock-gate pins are not
# in it, since a gate stands ahead of its registers by design. Skew may reach the
# spread that sign-off allows the port registers (5% of the period either side of
# their mean). Each level's own tree is held where 5% OCV on it costs no more than
# the 33 ps setup uncertainty (30% of the period), and the top's registers are
# clocked with the partitions' registers, so its insertion delay holds both trees.
PERIOD_PS = 1111
SKEW_PS = 0.10 * PERIOD_PS
TREE_PS = 0.30 * PERIOD_PS
LATENCY_PS = {"hqm_port": TREE_PS, "hqm": 2 * TREE_PS}

LEVELS = {
    "hqm_port": ["slvt", "utilization", "clock", "chains"],
    "hqm": ["slvt", "clock", "chains", "aspect", "channels"],
}
NOT_CELLS = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LAYOUT FILES

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    die = None
    dbu = None
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            statement = ""
            if not match:
                raise ValueError(f"{path}: unread component: {line.strip()}")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            components.append({
                "name": match.group(1), "master": match.group(2),
                "x": float(place.group(2)) if place else None, "y": float(place.group(3)) if place else None,
                "orient": place.group(4) if place else None})
    if dbu is None or die is None or not components:
        raise ValueError(f"{path}: no units, die area or components")
    return {"die": [value / dbu for value in die], "dbu": dbu, "components": components}


# TARGETS

def check_slvt(report, layout, masters):
    unknown = sorted({part["master"] for part in layout["components"] if part["master"] not in masters})
    if unknown:
        report.check("slvt", False, f"masters missing from the LEFs: {unknown[:6]}")
        return
    cells = [part for part in layout["components"]
             if masters[part["master"]]["class"].startswith("CORE")
             and masters[part["master"]]["class"] not in NOT_CELLS]
    slvt = sum(1 for part in cells if part["master"].endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.check("slvt", bool(cells) and share <= SLVT_SHARE,
                 f"{100 * share:.1f}% of cells ({slvt} of {len(cells)}), limit {100 * SLVT_SHARE:.0f}%")


def without_routing(path, folder):
    # The floorplan check's layout dump stops at the first routed signal wire,
    # so it reads a copy whose nets keep their pins and lose their wires.
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path).replace(".def", "_unrouted.def"))
    routed = False
    inside = False
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            words = line.lstrip()
            if inside and (words.startswith("+ ROUTED") or words.startswith("NEW ")):
                routed = True
                if line.rstrip().endswith(";"):
                    target.write("      ;\n")
                continue
            target.write(line)
    if not routed:
        os.remove(copy)
        return path
    return copy


def check_utilization(report, arguments, layout, masters):
    # The floorplan check counts every cell that is not a tap or a macro, so
    # fill and decap placed after routing are taken off its cell area here.
    layout_file = without_routing(arguments.def_file, arguments.work)
    facts = check_floorplan.dump(layout_file, arguments.config, arguments.openroad)
    spacers = 0.0
    for part in layout["components"]:
        master = masters.get(part["master"])
        if master and master["class"] == "CORE SPACER":
            spacers += master["size"][0] * master["size"][1]
    facts["areas"]["cells"] -= spacers
    check_floorplan.check_utilization(report, facts)


def clock_figures(path):
    skews = {}
    latencies = {}
    corner = None
    clock = None
    edge = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Corner\s+(\S+)\s*$", line)
            if match:
                corner = match.group(1)
                clock = None
                continue
            match = re.match(r"\s*Clock\s+(\S+)\s*$", line)
            if match:
                clock = match.group(1) if corner else None
                edge = None
                continue
            match = re.match(r"\s*(rise|fall)\s+->\s+(rise|fall)\s*$", line)
            if match:
                edge = match.group(1)
                continue
            # Every register and macro takes the rising edge, so the falling edge's spread is not skew.
            if not clock or edge != "rise":
                continue
            match = re.match(r"\s*(-?\d+\.\d+)\s+skew\s*$", line)
            if match:
                key = f"{clock} at {corner}"
                skews[key] = max(skews.get(key, 0.0), float(match.group(1)))
                continue
            match = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$", line)
            if match:
                key = f"{clock} at {corner}"
                latencies[key] = max(latencies.get(key, 0.0), float(match.group(2)))
    return skews, latencies


def check_clock(report, arguments):
    path = arguments.timing_report
    if not path or not os.path.exists(path):
        report.check("clock skew", False, f"no timing report from the flow at {path}")
        report.check("insertion delay", False, f"no timing report from the flow at {path}")
        return
    skews, latencies = clock_figures(path)
    if skews:
        worst = max(skews, key=skews.get)
        report.check("clock skew", skews[worst] <= SKEW_PS,
                     ", ".join(f"{clock} {skew:.1f} ps" for clock, skew in sorted(skews.items()))
                     + f" (registers and macros, one corner each), limit {SKEW_PS:.0f} ps")
    else:
        report.check("clock skew", False, f"{path} holds no clock latency report for a corner, so the "
                     "skew can't be read (the flow must print report_clock_latency -corner)")
    if latencies:
        worst = max(latencies, key=latencies.get)
        limit = LATENCY_PS[arguments.level]
        report.check("insertion delay", latencies[worst] <= limit,
                     ", ".join(f"{clock} {latency:.1f} ps" for clock, latency in sorted(latencies.items()))
                     + f" (latest register clock pin), limit {limit:.0f} ps")
    else:
        report.check("insertion delay", False, f"{path} holds no clock latency report for a corner, so the "
                     "insertion delay can't be read (the flow must print report_clock_latency -corner)")


def check_chains(report, arguments):
    design = scan_shift_sim.load_design(arguments.netlist, blocks=arguments.block)
    chains = scan_shift_sim.trace_all(design)
    unused = [chain.scan_in for chain in chains if chain.fault and chain.fault.endswith("reaches no scan flop, block or scan output")]
    broken = [f"{chain.scan_in}: {chain.fault}" for chain in chains if chain.fault and chain.scan_in not in unused]
    lengths = [len(chain.flops) for chain in chains if chain.flops and not chain.fault]
    extra = f", {len(unused)} scan inputs unused" if unused else ""
    if broken:
        report.check("chain length", False, f"chains that can't be traced: {broken[:4]}{extra}")
    elif not lengths:
        report.check("chain length", False, f"no chain of flops traced in {arguments.netlist}{extra}")
    else:
        report.check("chain length", max(lengths) <= CHAIN_LENGTH,
                     f"{len(lengths)} chains of flops, {min(lengths)} to {max(lengths)}, limit {CHAIN_LENGTH}{extra}")


def check_aspect(report, layout):
    x0, y0, x1, y1 = layout["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.check("die aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.3f}:1, limit {ASPECT:.0f}:1 "
                 f"within {100 * ASPECT_TOLERANCE:.0f}%")


def check_channels(report, layout, masters, block):
    if block not in masters or not masters[block]["size"]:
        report.check("channels", False, f"no LEF gives the size of {block}")
        return
    width, height = masters[block]["size"]
    parts = sorted((part for part in layout["components"] if part["master"] == block), key=lambda part: part["x"] or 0)
    if len(parts) < 2 or any(part["x"] is None for part in parts):
        report.check("channels", False, f"{len(parts)} placed instances of {block}")
        return
    dbu = layout["dbu"]
    spans = []
    for part in parts:
        across = height if part["orient"] in ("E", "W", "FE", "FW") else width
        spans.append((part["x"] / dbu, part["x"] / dbu + across, part["y"] / dbu))
    channels = [following[0] - current[1] for current, following in zip(spans, spans[1:])]
    rows = {round(span[2], 3) for span in spans}
    ok = len(rows) == 1 and all(0 <= channel <= CHANNEL_WIDTH for channel in channels)
    report.check("channels", ok, f"{len(channels)} between {len(parts)} {block} in "
                 f"{'one row' if len(rows) == 1 else f'{len(rows)} rows'}, {min(channels):.3f} to "
                 f"{max(channels):.3f} um, limit {CHANNEL_WIDTH:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Targets of one level that sign-off does not judge")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and block LEFs")
    parser.add_argument("--timing-report", help="the flow's report of the level's clock tree")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--block-master", default="hqm_port")
    parser.add_argument("--config", default="flow/port/config.tcl", help="the partition's flow settings")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", default="build/checks")
    arguments = parser.parse_args()

    report = Report()
    needed = [arguments.def_file, arguments.netlist] + arguments.lef + arguments.block
    if "utilization" in LEVELS[arguments.level]:
        needed.append(arguments.config)
    missing = [path for path in needed if not os.path.exists(path)]
    if missing or not arguments.lef:
        report.check("inputs", False, f"missing {missing or 'LEF files'}")
        sys.exit(1)

    masters = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    for target in LEVELS[arguments.level]:
        try:
            if target == "slvt":
                check_slvt(report, layout, masters)
            elif target == "utilization":
                check_utilization(report, arguments, layout, masters)
            elif target == "clock":
                check_clock(report, arguments)
            elif target == "chains":
                check_chains(report, arguments)
            elif target == "aspect":
                check_aspect(report, layout)
            elif target == "channels":
                check_channels(report, layout, masters, arguments.block_master)
        except (OSError, ValueError, KeyError, SystemExit) as error:
            report.check(target, False, f"could not be measured: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
