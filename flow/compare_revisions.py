import argparse
import filecmp
import os
import re
import sys


def lef_macro(path):
    # Comment lines carry the writer's version and are left out.
    lines = [line.rstrip() for line in open(path) if not line.lstrip().startswith("#")]
    return "\n".join(lines)


def lef_pins(text):
    return {match.group(1): match.group(2) for match in re.finditer(r"PIN (\S+)\n(.*?)END \1", text, re.S)}


def liberty_pins(path):
    pins = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            name = match.group(2)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and name is not None:
            pins[name] = match.group(1)
            name = None
    return pins


def netlist_ports(path, module):
    ports = []
    inside = False
    for line in open(path):
        if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
            inside = True
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(3), match.group(1), (match.group(2) or "").strip()))
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return sorted(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("A0", "B0"))
    parser.add_argument("--lib", nargs=2, required=True, metavar=("A0", "B0"))
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("A0", "B0"))
    parser.add_argument("--rtl", nargs=2, required=True, metavar=("A0", "B0"), help="the two RTL folders")
    parser.add_argument("--register-file", action="append", default=[], help="an RTL file that sets ports or registers")
    parser.add_argument("--module", default="hqm_port")
    parser.add_argument("--names", nargs=2, default=("A0", "B0"), metavar=("OLD", "NEW"))
    parser.add_argument("--expect", action="append", default=[], metavar="FILE=CHANGE",
                        help="a register file that must differ, with the change at the ports or registers that it makes")
    args = parser.parse_args()
    failures = 0

    def report(item, same, detail=""):
        nonlocal failures
        failures += 0 if same else 1
        print(f"{item:<34} {'same' if same else 'DIFFERENT'}{'  ' + detail if detail else ''}")

    # ABSTRACT
    a0_lef, b0_lef = (lef_macro(path) for path in args.lef)
    a0_pins, b0_pins = lef_pins(a0_lef), lef_pins(b0_lef)
    changed = sorted(name for name in a0_pins.keys() | b0_pins.keys() if a0_pins.get(name) != b0_pins.get(name))
    report("abstract pins and shapes", not changed, f"{len(a0_pins)} pins" if not changed else ", ".join(changed[:10]))
    report("abstract outline and blockages", a0_lef == b0_lef)

    # TIMING MODEL PINS
    a0_lib, b0_lib = (liberty_pins(path) for path in args.lib)
    changed = sorted(name for name in a0_lib.keys() | b0_lib.keys() if a0_lib.get(name) != b0_lib.get(name))
    report("timing model pins and directions", not changed, f"{len(a0_lib)} pins and buses" if not changed else ", ".join(changed[:10]))

    # NETLIST PORTS
    a0_ports, b0_ports = (netlist_ports(path, args.module) for path in args.netlist)
    report("netlist port list", a0_ports == b0_ports and bool(a0_ports), f"{len(a0_ports)} ports")

    # REGISTER MAP
    # The ports and registers are set by these files alone, so they must not change.
    expected = dict(item.split("=", 1) for item in args.expect)
    for name in expected:
        if name not in args.register_file:
            sys.exit(f"{name} is expected to change but is not a register file")
    changes = []
    for name in args.register_file:
        a0_file, b0_file = (os.path.join(folder, name) for folder in args.rtl)
        same = filecmp.cmp(a0_file, b0_file, shallow=False)
        if name in expected:
            # An expected change must be there, and it is named.
            if same:
                report(f"RTL {name}", False, "the specified change is missing")
            else:
                print(f"{'RTL ' + name:<34} changed  {expected[name]}")
                changes.append(expected[name])
        else:
            report(f"RTL {name}", same)
    others = sorted(name for name in os.listdir(args.rtl[0])
                    if name.endswith(".sv") and not filecmp.cmp(os.path.join(args.rtl[0], name),
                                                               os.path.join(args.rtl[1], name), shallow=False))
    print(f"{'RTL files changed':<34} {', '.join(others) or 'none'}")

    old, new = args.names
    if failures:
        print(f"{old} against {new}: {failures} unexpected differences")
    elif changes:
        print(f"{old} against {new}: {len(changes)} differences at the ports and registers, as specified: {'; '.join(changes)}")
    else:
        print(f"{old} against {new}: no difference at the ports and registers")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
