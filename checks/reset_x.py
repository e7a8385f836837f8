"""Usage: checks/reset_x.py --work DIR [--rtl-root DIR | --netlist NETLIST.v]"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import cell_models

BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
OUTPUTS = 24


class CheckError(Exception):
    pass


def run(command, log, what):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    print(f"reset_x: {what} took {time.time() - start:.0f} s (log {log})")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl-root", default=str(cell_models.PROJECT))
    source.add_argument("--netlist")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # design sources
    if options.netlist:
        netlist = Path(options.netlist).resolve()
        if not netlist.is_file():
            raise CheckError(f"no netlist {netlist}")
        design = [str(netlist)]
        print(f"reset_x: netlist {netlist}")
    else:
        root = Path(options.rtl_root).resolve()
        files = json.load(open(cell_models.PROJECT / "design.json"))["files"]
        design = [str(root / name) for name in files]
        absent = [name for name in design if not Path(name).is_file()]
        if absent:
            raise CheckError(f"missing RTL {absent[0]}")
        print(f"reset_x: RTL from {root}")

    # Icarus drops the two concurrent assertions of the RTL (latency checks)
    # with -gsupported-assertions, which changes nothing that the bench sees
    models = cell_models.model_files(work)
    if options.netlist:
        unmodelled = cell_models.netlist_cells(netlist.read_text()) - cell_models.modelled_cells(models)
        if unmodelled:
            raise CheckError(f"no simulation model for {' '.join(sorted(unmodelled))}")
    build = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(work / "reset_x.vvp"), "-s", "reset_x_tb",
             str(BENCH)] + design + models
    if run(build, work / "build.log", "icarus build") != 0:
        raise CheckError(f"the icarus build failed, see {work / 'build.log'}")

    status = run(["vvp", "-n", str(work / "reset_x.vvp")], work / "sim.log", "simulation")
    lines = (work / "sim.log").read_text().splitlines()
    results = [line for line in lines if re.search(r" (core|axi): \d+ cycles checked, .*(PASS|FAIL)$", line)]
    for line in results + [line for line in lines if "reset_x:" in line]:
        print(line)
    passed = [line for line in results if line.endswith("PASS")]
    if status != 0 or len(passed) != OUTPUTS or not any(line.startswith("reset_x: PASS") for line in lines):
        raise CheckError(f"{OUTPUTS - len(passed)} of {OUTPUTS} control outputs failed or were not reported (exit {status})")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, cell_models.ModelError) as error:
        print(f"reset_x: FAIL: {error}")
        sys.exit(1)
