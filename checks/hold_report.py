"""Usage: python3 checks/hold_report.py RUNS_DIR OUT.txt [--near PS]

Reads hold_MODE_CORNER.txt of every mode and corner (checks/hold.tcl) and
writes the hold report by class. A missing run, class or line, a line that
does not parse, or an endpoint left untimed without a reason fails.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "tt", "ff")
GROUPS = [f"scan_clk_g{group}" for group in range(4)]
CLASSES = {
    "sram": "SRAM inputs",
    "scan_in": "scan inputs (SI)",
    "clock_gate": "clock-gate enables",
    "register": "other register inputs",
    "port": "output ports",
    "other": "other endpoints",
}
REASONS = {
    "constant": "held at 0 or 1 by the mode's case analysis or a tie cell",
    "asynchronous": "first synchronizer stage, reached only from the other functional clock or a raw reset, "
                    "whose hold the SDC cuts",
}

# scan groups whose rising edges are 1.25 ns apart, the last beside the first of the next period
ADJACENT = {frozenset((GROUPS[index], GROUPS[(index + 1) % 4])) for index in range(4)}

NUMBER = r"(-?\d+\.\d+|INF)"
PATH = r"path (-?\d+\.\d+) ps from (\S+) \((\S+)\) to (\S+) \((\S+)\)"
LINES = {
    "header": re.compile(r"hold mode (\w+) corner (\w+)"),
    "libraries": re.compile(r"libraries (\d+) cell views ([A-Z ]+)"),
    "database": re.compile(r"database (\S+)"),
    "parasitics": re.compile(r"parasitics (.+)"),
    "sdc": re.compile(r"sdc (\S+)"),
    "worst": re.compile(r"worst " + PATH),
    "endpoints": re.compile(r"endpoints (\d+) timed (\d+) failing (\d+) near (\d+) untimed (\d+) missed (\d+)"),
    "class": re.compile(r"class (\w+) pins (\d+) timed (\d+) failing (\d+) near (\d+) untimed (\d+) worst "
                        + NUMBER + r" paths (\d+)"),
    "untimed": re.compile(r"untimed (\w+) (\d+)"),
    "miss": re.compile(r"miss (\S+) capture (\S+) launch (\S+)"),
    "miss_more": re.compile(r"miss more (\d+)"),
    "clocks": re.compile(r"clocks (groups|crossing) (\S+) (\S+) failing (\d+) near (\d+) paths (\d+)"),
    "path": re.compile(PATH),
}


class ReportError(Exception):
    pass


def expected_pairs(mode):
    if mode == "func":
        return [("crossing", "core_clk", "axi_clk"), ("crossing", "axi_clk", "core_clk")]
    return [("groups", a, b) for a in GROUPS for b in GROUPS if a != b]


def parse_path(match):
    slack, start, start_clock, end, end_clock = match.groups()
    return {"slack": float(slack), "start": start, "start_clock": start_clock, "end": end, "end_clock": end_clock}


def read_run(path, mode, corner):
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: no 'end' line, the run did not finish")

    run = {"classes": {}, "pairs": {}}
    current = None
    for number, line in enumerate(lines[:-1], 1):
        where = f"{path}:{number}"
        for kind, pattern in LINES.items():
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise ReportError(f"{where}: unparsed line: {line!r}")

        if kind == "header":
            if number != 1 or match.groups() != (mode, corner):
                raise ReportError(f"{where}: '{line}' where 'hold mode {mode} corner {corner}' was expected first")
            run["header"] = True
        elif kind == "libraries":
            views = match.group(2).split()
            if views != [corner.upper()]:
                raise ReportError(f"{where}: cell views {' '.join(views)} at corner {corner.upper()}")
            run["libraries"] = int(match.group(1))
        elif kind in ("database", "parasitics", "sdc"):
            run[kind] = match.group(1)
        elif kind == "worst":
            run["worst"] = parse_path(match)
        elif kind == "endpoints":
            names = ("endpoints", "timed", "failing", "near", "untimed", "missed")
            run["totals"] = dict(zip(names, map(int, match.groups())))
        elif kind == "class":
            name = match.group(1)
            if name not in CLASSES or name in run["classes"]:
                raise ReportError(f"{where}: class {name} is unknown or appears twice")
            pins, timed, failing, near, untimed = map(int, match.groups()[1:6])
            current = {"pins": pins, "timed": timed, "failing": failing, "near": near, "untimed": untimed,
                       "worst": None if match.group(7) == "INF" else float(match.group(7)),
                       "count": int(match.group(8)), "paths": [], "reasons": {}, "misses": [], "more": 0}
            run["classes"][name] = current
        elif kind == "clocks":
            pair = match.groups()[:3]
            if pair in run["pairs"]:
                raise ReportError(f"{where}: clocks {' '.join(pair)} appear twice")
            current = {"failing": int(match.group(4)), "near": int(match.group(5)),
                       "count": int(match.group(6)), "paths": []}
            run["pairs"][pair] = current
        elif current is None:
            raise ReportError(f"{where}: '{line}' before any class line")
        elif kind == "path":
            current["paths"].append(parse_path(match))
        elif kind == "untimed" and "reasons" in current:
            reason = match.group(1)
            if reason not in REASONS:
                raise ReportError(f"{where}: unknown reason {reason}")
            current["reasons"][reason] = int(match.group(2))
        elif kind == "miss" and "misses" in current:
            current["misses"].append(match.groups())
        elif kind == "miss_more" and "misses" in current:
            current["more"] = int(match.group(1))
        else:
            raise ReportError(f"{where}: '{line}' under a clock pair")

    for key in ("header", "libraries", "database", "parasitics", "sdc", "worst", "totals"):
        if key not in run:
            raise ReportError(f"{path}: no {key} line")
    missing = [name for name in CLASSES if name not in run["classes"]]
    if missing:
        raise ReportError(f"{path}: no class line for {', '.join(missing)}")
    wanted = expected_pairs(mode)
    if sorted(run["pairs"]) != sorted(wanted):
        raise ReportError(f"{path}: clock pairs {sorted(run['pairs'])} where {wanted} were expected in {mode}")

    # every count must add up
    for name, entry in list(run["classes"].items()) + [(" ".join(pair), entry) for pair, entry in run["pairs"].items()]:
        if len(entry["paths"]) != entry["count"]:
            raise ReportError(f"{path}: {name} announces {entry['count']} paths and lists {len(entry['paths'])}")
    for name, entry in run["classes"].items():
        explained = sum(entry["reasons"].values())
        missed = len(entry["misses"]) + entry["more"]
        if entry["timed"] + entry["untimed"] != entry["pins"] or explained + missed != entry["untimed"]:
            raise ReportError(f"{path}: class {name}: {entry['pins']} pins are not {entry['timed']} timed and "
                              f"{entry['untimed']} untimed ({explained} with a reason, {missed} without)")
        entry["missed"] = missed
    totals = run["totals"]
    sums = {"endpoints": "pins", "timed": "timed", "failing": "failing", "near": "near", "untimed": "untimed",
            "missed": "missed"}
    for total, key in sums.items():
        if totals[total] != sum(entry[key] for entry in run["classes"].values()):
            raise ReportError(f"{path}: the classes do not add up to the {totals[total]} endpoints {total}")
    return run


def path_text(path):
    return (f"{path['slack']:8.2f} ps  {path['start']} ({path['start_clock']}) -> "
            f"{path['end']} ({path['end_clock']})")


def pair_summary(run, adjacent):
    entries = [entry for (kind, a, b), entry in run["pairs"].items()
               if kind == "crossing" or (frozenset((a, b)) in ADJACENT) == adjacent]
    paths = [path for entry in entries for path in entry["paths"]]
    worst = min((path["slack"] for path in paths), default=None)
    return worst, sum(entry["failing"] for entry in entries), sum(entry["near"] for entry in entries)


def cell(worst, failing, near):
    return "no path" if worst is None else f"{worst:.1f} {failing}/{near}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs")
    parser.add_argument("out")
    parser.add_argument("--near", type=float, default=5.0)
    options = parser.parse_args()

    runs_dir = Path(options.runs)
    try:
        files = {(mode, corner): runs_dir / f"hold_{mode}_{corner}.txt" for mode in MODES for corner in CORNERS}
        absent = [f"{mode} at {corner.upper()}" for (mode, corner), path in files.items() if not path.is_file()]
        if absent:
            raise ReportError(f"no hold report for {', '.join(absent)} in {runs_dir}")
        runs = {key: read_run(path, *key) for key, path in files.items()}
        for key in ("database", "parasitics"):
            values = {run[key] for run in runs.values()}
            if len(values) != 1:
                raise ReportError(f"the runs read different {key}: {', '.join(sorted(values))}")
    except ReportError as error:
        print(f"hold_report: FAIL: {error}")
        sys.exit(1)

    first = runs[("func", "ss")]
    estimate = first["parasitics"] == "placement estimate"
    lines = [f"Hold slack of every mode at SS, TT and FF on {first['database']} with "
             + ("the placement estimate of its parasitics (no extraction, so every figure is an estimate)"
                if estimate else f"its extracted parasitics ({first['parasitics']})")
             + ", each mode and corner timed in an OpenROAD session of its own.",
             "Each mode's SDC is read as written: "
             + ", ".join(f"{mode} {runs[(mode, 'ss')]['sdc']}" for mode in MODES) + ".",
             f"Near-failing endpoints have a slack from 0 to {options.near:g} ps. The SRAM figures rest on the "
             "macros' typical-only models and are estimates.", "",
             f"{'mode':8} {'corner':6} {'worst (ps)':>10} {'failing':>8} {'near':>6} {'timed':>7} "
             f"{'untimed':>8} {'no reason':>9}  worst endpoint"]
    for (mode, corner), run in runs.items():
        worst, totals = run["worst"], run["totals"]
        lines.append(f"{mode:8} {corner.upper():6} {worst['slack']:10.2f} {totals['failing']:8d} {totals['near']:6d} "
                     f"{totals['timed']:7d} {totals['untimed']:8d} {totals['missed']:9d}  "
                     f"{worst['end']} ({worst['end_clock']})")

    titles = {name: name for name in CLASSES}
    titles.update(adjacent="adjacent groups", crossing="groups 2 apart / crossings")
    lines += ["", "Worst slack (ps) and failing/near endpoints by class; crossings in func are the "
              "core_clk and axi_clk pairs, in shift and capture the scan groups 2.5 ns apart"]
    lines.append(f"{'mode':8} {'corner':6}" + "".join(f" {titles[name]:>16}" for name in CLASSES)
                 + f" {titles['adjacent']:>16} {titles['crossing']:>26}")
    for (mode, corner), run in runs.items():
        row = f"{mode:8} {corner.upper():6}"
        for name in CLASSES:
            entry = run["classes"][name]
            row += f" {cell(entry['worst'], entry['failing'], entry['near']) if entry['timed'] else '-':>16}"
        row += f" {cell(*pair_summary(run, True)) if mode != 'func' else '-':>16}"
        row += f" {cell(*pair_summary(run, False)):>26}"
        lines.append(row)

    lines += ["", "Endpoints without a hold check, by mode, class and reason (the same at every corner unless "
              "a corner is named)"]
    for mode in MODES:
        counts = {corner: {(name, reason): number for name, entry in runs[(mode, corner)]["classes"].items()
                           for reason, number in entry["reasons"].items()} for corner in CORNERS}
        labels = [""] if all(counts[corner] == counts["ss"] for corner in CORNERS) else [c.upper() for c in CORNERS]
        for corner, label in zip(CORNERS if labels != [""] else ["ss"], labels):
            for (name, reason), number in counts[corner].items():
                lines.append(f"  {mode:8} {label:3} {CLASSES[name]:22} {number:6d}  {REASONS[reason]}")

    misses = []
    for (mode, corner), run in runs.items():
        for name, entry in run["classes"].items():
            for pin, capture, launch in entry["misses"]:
                misses.append(f"  {mode} {corner.upper()} {CLASSES[name]}: {pin} (clock {capture}, launched by {launch})")
            if entry["more"]:
                misses.append(f"  {mode} {corner.upper()} {CLASSES[name]}: {entry['more']} more")
    if misses:
        lines += ["", "Misses: endpoints without a hold check and without a reason"] + misses

    for (mode, corner), run in runs.items():
        lines += ["", f"{mode} at {corner.upper()}: worst {path_text(run['worst'])}"]
        for name, entry in run["classes"].items():
            if not entry["pins"]:
                continue
            lines.append(f"  {CLASSES[name]}: {entry['pins']} pins, {entry['timed']} timed, {entry['failing']} failing, "
                         f"{entry['near']} near")
            lines += [f"    {path_text(path)}" for path in entry["paths"]]
        for (kind, a, b), entry in run["pairs"].items():
            if kind == "crossing":
                title = f"{a} to {b}"
            else:
                title = f"{a} to {b}" + (" (adjacent)" if frozenset((a, b)) in ADJACENT else "")
            note = ""
            if not entry["paths"]:
                note = ", no hold path (the SDC cuts hold between asynchronous clocks)" if kind == "crossing" else ", no path"
            lines.append(f"  {title}: {entry['failing']} failing, {entry['near']} near{note}")
            lines += [f"    {path_text(path)}" for path in entry["paths"]]

    failing = sum(run["totals"]["failing"] for run in runs.values())
    missed = sum(run["totals"]["missed"] for run in runs.values())
    verdict = "FAIL: " if missed else ""
    lines += ["", f"hold_report: {verdict}{len(runs)} runs, {failing} failing endpoints, "
              f"{missed} endpoints without a hold check or a reason"]
    report = "\n".join(lines) + "\n"
    Path(options.out).write_text(report)
    print(report, end="")
    if missed:
        sys.exit(1)


main()
