#!/usr/bin/env python3
"""Compare the arcs of a Liberty timing model of vrs_slice with the block's
own timing from its pins (views_model_check.tcl), and fail on a difference
beyond the tolerance, on a port or arc that either side lacks, and on
anything that cannot be read.

usage: views_model_check.py LIBERTY FIGURES TOLERANCE_PS PORT...
"""
import math
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


class Unreadable(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: unexpected character {text[position]!r}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            found.append((token, text.count("\n", 0, position) + 1))
        position = match.end()
    return found


def parse(text):
    stream = tokens(text)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unreadable("unexpected end of file")
        token, line = stream[index]
        if expected is not None and token != expected:
            raise Unreadable(f"line {line}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while True:
            if index >= len(stream):
                raise Unreadable(f"group {group.kind} is not closed")
            if stream[index][0] == "}":
                take("}")
                return
            name = take()
            if stream[index][0] == ":":
                take(":")
                group.attributes[name] = value(take())
                # the writer ends the area attribute with the line alone
                if index < len(stream) and stream[index][0] == ";":
                    take(";")
            elif stream[index][0] == "(":
                take("(")
                args = []
                while stream[index][0] != ")":
                    token = take()
                    if token != ",":
                        args.append(value(token))
                take(")")
                if stream[index][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes[name] = args
            else:
                raise Unreadable(f"line {stream[index][1]}: unexpected {stream[index][0]!r} after {name!r}")

    root = Group("file", [])
    kind = take()
    take("(")
    args = [value(take())]
    take(")")
    take("{")
    library = Group(kind, args)
    body(library)
    root.groups.append(library)
    if index != len(stream):
        raise Unreadable(f"line {stream[index][1]}: text after the library")
    return library


def number(word):
    value = float(word)
    if not math.isfinite(value):
        raise ValueError(word)
    return value


def numbers(text):
    try:
        return [number(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"not a list of numbers: {text!r}")


def table(group):
    values = numbers(" ".join(group.attributes.get("values", [])))
    if group.args == ["scalar"]:
        if len(values) != 1:
            raise Unreadable(f"{group.kind} scalar with {len(values)} values")
        return values[0], None
    index = numbers(" ".join(group.attributes.get("index_1", [])))
    if not index or len(index) != len(values) or "index_2" in group.attributes:
        raise Unreadable(f"{group.kind}({group.args[0]}) is not a table over one index")
    return values, index


def interpolate(values, index, point):
    # linear between the nearest two entries, and beyond the ends, as the
    # timer does
    for lower in range(len(index) - 1):
        if point <= index[lower + 1] or lower == len(index) - 2:
            break
    x0, x1 = index[lower], index[lower + 1]
    y0, y1 = values[lower], values[lower + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def model_arcs(library):
    cells = [group for group in library.groups if group.kind == "cell" and group.args == ["vrs_slice"]]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells vrs_slice in the library")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    pins[member.args[0]] = member
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", "")
            tables = {group.kind: table(group) for group in timing.groups}
            key = (name, related, kind, timing.attributes.get("timing_sense", ""))
            if key in arcs:
                raise Unreadable(f"pin {name}: two {kind} arcs from {related or 'itself'}")
            arcs[key] = tables
    return pins, arcs


def read_figures(path):
    figures = {}
    missing = []
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "missing":
            missing.append(" ".join(words[1:]))
            continue
        try:
            if words[0] in ("block", "driven") and words[1] in ("setup", "hold", "clock_to_out"):
                phase, check, port, clock, edge, value = words
                figures[phase, check, port, edge] = (clock, number(value))
            elif words[0] in ("block", "driven") and words[1] == "tree":
                phase, _, clock, side, edge, value = words
                figures[phase, "tree", clock, side, edge] = number(value)
            elif words[0] == "transition":
                figures["transition", words[1], words[2]] = number(words[3])
            elif words[0] == "load":
                figures["load", words[1]] = number(words[2])
            elif words[0] == "driver":
                figures["driver", words[1], words[2]] = number(words[3])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{line_number}: {line.strip()}")
    return figures, missing


def main(liberty, figures_path, tolerance, ports):
    failures = []
    try:
        library = parse(open(liberty).read())
        pins, arcs = model_arcs(library)
        figures, missing = read_figures(figures_path)
    except (OSError, Unreadable) as error:
        sys.exit(f"views: FAIL model check: {error}")
    failures += [f"no block figure: {item}" for item in missing]

    rows = []

    def compare(label, model, block, driven):
        difference = model - block
        rows.append((label, model, block, difference, driven - block))
        if abs(difference) > tolerance:
            failures.append(f"{label}: model {model:.1f} ps, block {block:.1f} ps, "
                            f"difference {difference:+.1f} ps")

    def arc(port, clock, kind, sense=""):
        found = arcs.get((port, clock, kind, sense))
        if found is None:
            failures.append(f"{port}: no {kind} arc{' from ' + clock if clock else ''} in the model")
        return found

    for port in ports:
        if port not in pins:
            failures.append(f"{port}: no pin in the model")
            continue
        direction = pins[port].attributes.get("direction")
        if direction == "input":
            checks = (("setup", "setup_rising", "constraint"), ("hold", "hold_rising", "constraint"))
        elif direction == "output":
            checks = (("clock_to_out", "rising_edge", "cell"),)
        else:
            failures.append(f"{port}: direction {direction} in the model")
            continue
        for check, kind, prefix in checks:
            block_rise = figures.get(("block", check, port, "rise"))
            if block_rise is None:
                if not any(port in item for item in missing):
                    failures.append(f"{port}: no block {check} figure")
                continue
            clock = block_rise[0]
            tables = arc(port, clock, kind)
            if tables is None:
                continue
            for edge in ("rise", "fall"):
                name = f"{edge}_{prefix}" if prefix == "constraint" else f"cell_{edge}"
                block = figures.get(("block", check, port, edge))
                driven = figures.get(("driven", check, port, edge))
                if name not in tables or block is None or driven is None:
                    failures.append(f"{port} {check} {edge}: {'no ' + name + ' table' if name not in tables else 'no block figure'}")
                    continue
                values, index = tables[name]
                if index is None:
                    model = values
                else:
                    # the timer adds the model pin's own capacitance, which
                    # is the block's wire and pins behind it, to the load
                    load = figures.get(("load", port))
                    capacitance = pins[port].attributes.get("capacitance")
                    if load is None or capacitance is None:
                        failures.append(f"{port}: no {'load' if load is None else 'pin capacitance'}")
                        continue
                    model = interpolate(values, index, load + numbers(capacitance)[0])
                compare(f"{port} {check} {edge}", model, block[1], driven[1])

    for clock in ("core_clk", "axi_clk"):
        for side in ("min", "max"):
            tables = arc(clock, "", f"{side}_clock_tree_path", "positive_unate")
            if tables is None:
                continue
            for edge in ("rise", "fall"):
                block = figures.get(("block", "tree", clock, side, edge))
                driven = figures.get(("driven", "tree", clock, side, edge))
                if f"cell_{edge}" not in tables or block is None or driven is None:
                    failures.append(f"{clock} {side} tree {edge}: no figure")
                    continue
                compare(f"{clock} {side} insertion {edge}", tables[f"cell_{edge}"][0], block, driven)

    print(f"views: model check of {liberty}")
    print(f"{'arc':<34} {'model':>9} {'block':>9} {'diff':>8} {'driver':>8}")
    for label, model, block, difference, driver in rows:
        print(f"{label:<34} {model:9.1f} {block:9.1f} {difference:+8.1f} {driver:+8.1f}")
    drivers = sorted({key[1] for key in figures if key[0] == "driver"})
    for port in drivers:
        data = figures.get(("driver", port, "data"))
        clock = figures.get(("driver", port, "clock"))
        rise = figures.get(("transition", port, "rise"))
        print(f"views: BUFx4 at {port}: {data} ps into the port, {clock} ps into its clock port, "
              f"transition {rise} ps")
    worst = max(rows, key=lambda row: abs(row[3]), default=None)
    if worst:
        print(f"views: {len(rows)} arcs compared, largest difference {worst[3]:+.1f} ps ({worst[0]}), "
              f"tolerance {tolerance} ps")
    for failure in failures:
        print(f"views: FAIL model check: {failure}")
    if failures or not rows:
        sys.exit(f"views: model check: {len(failures)} failures")
    print("views: model check: every arc within the tolerance")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:])
