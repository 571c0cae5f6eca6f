#!/usr/bin/env python3
"""Runs the top-level testbench in Poppy, four-state, once for each run of designs/hqm.json."""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "tb" / "fourstate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/hqm.json")
    parser.add_argument("--seed", type=int, default=1, help="seed of the simulator's own start state")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, for example '+test=axi'; default: every run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=str(WORK), help="folder for the file list and the logs")
    args = parser.parse_args()
    work = Path(args.work) if Path(args.work).is_absolute() else ROOT / args.work

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.v"))
    files = design["files"] + models + bench["files"]
    period = design["clocks"][0]["period_ns"]
    runs = args.run or bench["plusargs"]

    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    failed = 0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / f"{name}.log"
        command = ["poppy", "sim", "-f", str(file_list), "--top", bench["top"],
                   "--seed", str(args.seed), "--build-threads", str(args.threads),
                   *plusargs.split(), f"+period_ns={period}"]
        start = time.monotonic()
        with log.open("w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
        passed = result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name} ({seconds:.1f} s, exit {result.returncode}, "
              f"log {log.relative_to(ROOT)})")
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
