"""Usage: checks/scan_shift.py --netlist NETLIST.v --chains 6_final_scan.txt --work DIR [--seed N]"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import cell_models

CHAINS = 16
CHAINS_PER_GROUP = 4
MARGIN = 128
TABLE_END = 0x5CA9E4D0
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"

BENCH_CLOCKS = {group: (5.0, 1.25 * group, 1.25 * group + 2.5) for group in range(4)}

FORMAT_LINE = "format vrs_scan 1"
HEADER_LINES = {
    "design": re.compile(r"design (\S+)"),
    "database": re.compile(r"database (\S+)"),
}
CONTROL_LINE = re.compile(r"control (scan_en|test_mode) active (high|low)")
MODE_LINE = re.compile(r"mode (shift|capture) scan_en ([01]) test_mode ([01])")
CLOCK_LINE = re.compile(r"clock scan_clk_g(\d) group (\d) period_ns (\S+) rise_ns (\S+) fall_ns (\S+)")
CHAIN_LINE = re.compile(
    r"chain (\d+) group (\d+) clock scan_clk_g(\d) scan_in scan_in\[(\d+)\] scan_out scan_out\[(\d+)\] "
    r"length (\d+) inversions (\d+) parity (\d+)"
)
FLOP_LINE = re.compile(r"flop (\d+) (\d+) (\S+) (SDF[HL]\w+) (rise|fall) ([01])")
NETLIST_FLOP = re.compile(r"^\s*((?:SDF|DFF)\w*)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


class CheckError(Exception):
    pass


def read_description(path):
    """Chains, flop owners and flop masters, and the shift values of the controls."""
    chains = {}
    members = {}
    owner = {}
    masters = {}
    controls = {}
    modes = {}
    clocks = {}
    seen = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain description: {error}")

    body = [(number, line.strip()) for number, line in enumerate(lines, 1)
            if line.strip() and not line.startswith("#")]
    if not body or body[0][1] != FORMAT_LINE:
        raise CheckError(f"{path}: the first line is not '{FORMAT_LINE}'")
    if body[-1][1] != "end":
        raise CheckError(f"{path}: no 'end' line, the description is cut short")

    for number, line in body[1:-1]:
        where = f"{path}:{number}"

        match = FLOP_LINE.fullmatch(line)
        if match:
            index, position = int(match.group(1)), int(match.group(2))
            name, master = match.group(3), match.group(4)
            if index not in chains:
                raise CheckError(f"{where}: flop line for chain {index} before its chain line")
            if position != len(members[index]):
                raise CheckError(f"{where}: chain {index} position {position}, expected {len(members[index])}")
            if name in owner:
                raise CheckError(f"{where}: flop {name} is already in chain {owner[name]}")
            owner[name] = index
            masters[name] = master
            members[index].append(name)
            continue

        match = CHAIN_LINE.fullmatch(line)
        if match:
            index, group, clock, scan_in, scan_out, length, inversions, parity = map(int, match.groups())
            if index >= CHAINS or index in chains:
                raise CheckError(f"{where}: chain {index} is out of range or described twice")
            if group != index // CHAINS_PER_GROUP or clock != group:
                raise CheckError(f"{where}: chain {index} is in group {group} on scan_clk_g{clock}, "
                                 f"not group {index // CHAINS_PER_GROUP}")
            if scan_in // CHAINS_PER_GROUP != group or scan_out // CHAINS_PER_GROUP != group:
                raise CheckError(f"{where}: chain {index} uses ports of another group")
            if length < 1 or parity != inversions % 2:
                raise CheckError(f"{where}: chain {index} has length {length}, inversions {inversions}, parity {parity}")
            chains[index] = {"group": group, "length": length, "parity": parity, "in": scan_in, "out": scan_out}
            members[index] = []
            continue

        match = CLOCK_LINE.fullmatch(line)
        if match:
            group = int(match.group(1))
            try:
                figures = tuple(float(value) for value in match.groups()[2:])
            except ValueError:
                raise CheckError(f"{where}: unparsable line: {line!r}")
            if int(match.group(2)) != group or group in clocks:
                raise CheckError(f"{where}: clock of group {group} misnamed or described twice")
            clocks[group] = figures
            continue

        match = CONTROL_LINE.fullmatch(line)
        if match:
            controls[match.group(1)] = match.group(2)
            continue

        match = MODE_LINE.fullmatch(line)
        if match:
            modes[match.group(1)] = {"scan_en": int(match.group(2)), "test_mode": int(match.group(3))}
            continue

        for key, pattern in HEADER_LINES.items():
            if pattern.fullmatch(line) and key not in seen:
                seen.add(key)
                break
        else:
            raise CheckError(f"{where}: unparsable line: {line!r}")

    for key in HEADER_LINES:
        if key not in seen:
            raise CheckError(f"{path}: no {key} line")
    for key, table in (("control", controls), ("mode", modes)):
        wanted = {"scan_en", "test_mode"} if key == "control" else {"shift", "capture"}
        if set(table) != wanted:
            raise CheckError(f"{path}: {key} lines for {' '.join(sorted(table)) or 'nothing'}, "
                             f"expected {' '.join(sorted(wanted))}")
    for port, polarity in controls.items():
        for mode in ("shift", "capture"):
            asserted = modes[mode][port] == (1 if polarity == "high" else 0)
            if asserted != (port == "test_mode" or mode == "shift"):
                raise CheckError(f"{path}: {port} (active {polarity}) is {modes[mode][port]} in {mode}")

    # the bench drives the group clocks at their shift timing only
    for group, expected in BENCH_CLOCKS.items():
        if group not in clocks:
            raise CheckError(f"{path}: no clock line for group {group}")
        if any(abs(a - b) > 1e-6 for a, b in zip(clocks[group], expected)):
            raise CheckError(f"{path}: scan_clk_g{group} is {clocks[group]}, the bench drives {expected} "
                             f"(period, rise, fall in ns)")

    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        raise CheckError(f"{path}: no description of chains {' '.join(map(str, missing))}")
    for index, chain in chains.items():
        if len(members[index]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} has length {chain['length']} but {len(members[index])} flop lines")
    for port in ("in", "out"):
        bits = sorted(chain[port] for chain in chains.values())
        if bits != list(range(CHAINS)):
            raise CheckError(f"{path}: scan_{port} bits are not used once each")
    return chains, owner, masters, modes["shift"]


def check_flops(netlist_text, owner, masters):
    flops = {}
    for match in NETLIST_FLOP.finditer(netlist_text):
        name = match.group(2)
        flops[name[1:] if name.startswith("\\") else name] = match.group(1)
    unchained = sorted(set(flops) - set(owner))
    absent = sorted(set(owner) - set(flops))
    if unchained:
        raise CheckError(f"{len(unchained)} flops of the netlist are in no chain, for example {unchained[0]}")
    if absent:
        raise CheckError(f"{len(absent)} flops of the description are not in the netlist, for example {absent[0]}")
    differ = sorted(name for name in flops if flops[name] != masters[name])
    if differ:
        raise CheckError(f"{len(differ)} flops are other cells in the netlist than in the description, "
                         f"for example {differ[0]} ({flops[differ[0]]}, described as {masters[differ[0]]})")
    return len(flops)


def run(command, log, what):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    seconds = time.time() - start
    print(f"scan_shift: {what} took {seconds:.0f} s (log {log})")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-en-late", type=float, default=None,
                        help="set scan_en this many ns before the first clock edge (a test input)")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(options.netlist).resolve()

    # description against netlist
    chains, owner, masters, shift = read_description(options.chains)
    try:
        netlist_text = netlist.read_text()
    except OSError as error:
        raise CheckError(f"cannot read the netlist: {error}")
    flops = check_flops(netlist_text, owner, masters)
    print(f"scan_shift: {options.chains}: 16 chains, {flops} flops, every flop in one chain")

    # chain table for the bench
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    words = []
    for index in range(CHAINS):
        chain = chains[index]
        words += [chain["in"], chain["out"], chain["length"], chain["parity"]]
    words += [shift["scan_en"], shift["test_mode"]]
    table = work / "chains.mem"
    table.write_text("\n".join(f"{word:08x}" for word in words + [TABLE_END]) + "\n")

    # models
    models = cell_models.model_files(work)
    unmodelled = cell_models.netlist_cells(netlist_text) - cell_models.modelled_cells(models)
    if unmodelled:
        raise CheckError(f"no simulation model for {' '.join(sorted(unmodelled))}")

    # build
    build = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", str(BENCH), str(netlist)]
    if run(build + models, work / "build.log", "icarus build") != 0:
        raise CheckError(f"the icarus build failed, see {work / 'build.log'}")

    # shift
    simulate = ["vvp", "-n", str(work / "scan_shift.vvp"), f"+chains={table}", f"+cycles={cycles}", f"+seed={options.seed}"]
    if options.scan_en_late is not None:
        simulate.append(f"+scan_en_late={options.scan_en_late}")
    status = run(simulate, work / "sim.log", f"shift of {cycles} cycles")
    lines = (work / "sim.log").read_text().splitlines()
    passed = [line for line in lines if re.match(r"chain +\d+ .*, PASS$", line)]
    for line in lines:
        if line.startswith("chain ") or "scan_shift:" in line:
            print(line)
    if status != 0 or len(passed) != CHAINS or f"scan_shift: PASS, {CHAINS} chains, {cycles} shift cycles" not in lines:
        raise CheckError(f"{CHAINS - len(passed)} of {CHAINS} chains failed or were not reported (exit {status})")
    print(f"scan_shift: PASS {netlist}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, cell_models.ModelError) as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
