#!/usr/bin/env python3
import argparse
import json
import re
import sys

# TARGETS
# Release 1.3 must hold release 1.2's figures (release-1.2), given beside each. The overflow may be no
# worse than release 1.2's; its own target of zero stays open in signoff/pending.
TARGETS = [
    ("top_cells", "top's own placed cells, spares aside", 45000, 44669, 0),
    ("lane_repeaters", "lane repeaters", 9500, 9053, 0),
    ("top_power_mw", "top's own power with its spares, workload run, TT (mW)", 28.0, 26.04, 2),
    ("block_power_mw", "block power at sign-off (mW)", 286.5, 284.32, 2),
    ("top_slvt_pct", "top SLVT share, spares aside (%)", 6.0, 1.3, 1),
    ("port_input_hold", "input-port hold buffers per partition", 450, 382, 0),
    ("overflow_first", "top global-route overflow, first route (tracks)", 55, 55, 0),
    ("overflow_repaired", "top global-route overflow, after the repair (tracks)", 53, 53, 0),
]


class Missing(Exception):
    pass


def read_classes(path):
    rows = {}
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["class", "cells"] or "total_mw" not in header or "slvt" not in header:
        raise Missing(f"{path}: no class table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Missing(f"{path}: unreadable row {line!r}")
        rows[fields[0]] = dict(zip(header, fields))
    if "total" not in rows:
        raise Missing(f"{path}: no total row")
    return rows


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Missing(f"{where}: {text!r} is not a number")


def read_lane_repeaters(path):
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "lane_repeaters":
                    return number(words[1], path)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    raise Missing(f"{path}: no lane_repeaters line")


def read_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return number(report["figures"]["power_mw"], path)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Missing(f"cannot read power_mw from {path}: {error}")


# The first route's table ends with the total row "Total ... / overflow".
def read_first_overflow(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    match = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", text, re.M)
    if not match:
        raise Missing(f"{path}: no total row in the congestion table")
    return float(match.group(1))


# The repair's incremental route lists each edge over capacity with its excess.
def read_repaired_overflow(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    entries = text.count("violation type:")
    excess = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
    if len(excess) != entries:
        raise Missing(f"{path}: {entries} entries but {len(excess)} figures of congestion")
    return float(sum(excess))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-classes", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--port-classes", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--overflow", required=True)
    args = parser.parse_args()

    figures = {}
    problems = []
    readers = {
        "top": lambda: read_classes(args.top_classes),
        "port": lambda: read_classes(args.port_classes),
    }
    tables = {}
    for name, reader in readers.items():
        try:
            tables[name] = reader()
        except Missing as error:
            problems.append(str(error))
    try:
        if "top" in tables:
            top = tables["top"]
            partitions = top.get("partitions", {"cells": "0", "slvt": "0", "total_mw": "0"})
            # The spares of the base are not counted in the top's own cells.
            spares = top.get("spare cells", {"cells": "0", "slvt": "0", "total_mw": "0"})
            cells = (number(top["total"]["cells"], args.top_classes) - number(partitions["cells"], args.top_classes)
                     - number(spares["cells"], args.top_classes))
            figures["top_spare_cells"] = number(spares["cells"], args.top_classes)
            figures["top_cells"] = cells
            figures["top_power_mw"] = number(top["total"]["total_mw"], args.top_classes) - number(
                partitions["total_mw"], args.top_classes)
            figures["top_slvt_pct"] = 100.0 * (number(top["total"]["slvt"], args.top_classes)
                                               - number(spares["slvt"], args.top_classes)) / cells
    except Missing as error:
        problems.append(str(error))
    try:
        if "port" in tables:
            row = tables["port"].get("hold: from an input port")
            if row is None:
                raise Missing(f"{args.port_classes}: no row 'hold: from an input port'")
            figures["port_input_hold"] = number(row["cells"], args.port_classes)
    except Missing as error:
        problems.append(str(error))
    for key, reader in [("lane_repeaters", lambda: read_lane_repeaters(args.lanes)),
                        ("block_power_mw", lambda: read_power(args.signoff_report)),
                        ("overflow_first", lambda: read_first_overflow(args.congestion)),
                        ("overflow_repaired", lambda: read_repaired_overflow(args.overflow))]:
        try:
            figures[key] = reader()
        except Missing as error:
            problems.append(str(error))

    failed = 0
    for key, label, limit, before, digits in TARGETS:
        if key not in figures:
            print(f"FAIL {key}: no figure")
            failed += 1
            continue
        value = figures[key]
        ok = value <= limit
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {key}: {value:,.{digits}f} against at most {limit:,} ({label}; release 1.2 {before:,})")
    if "top_spare_cells" in figures:
        print(f"top spare cells, not counted above: {figures['top_spare_cells']:,.0f}")
    for problem in problems:
        print(f"FAIL input: {problem}")
    print(f"{len(TARGETS) - failed} passed, {failed} failed")
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
