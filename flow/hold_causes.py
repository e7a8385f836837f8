#!/usr/bin/env python3
"""Figures on the causes of hold repair, by class, from flow/hold_causes.tcl.

Usage:
  hold_causes.py classes FF_FILE SS_FILE [--chains CHAINS]
      scan, SRAM and register figures of one database: hold at FF, setup and
      clock arrivals at SS
  hold_causes.py margin EARLY_FF LATE_FF
      the hold slack of each endpoint in LATE against EARLY (say global route
      against the extracted final database)
  hold_causes.py counts FILE...
      endpoints under 0, 5 and 10 ps of hold slack by class, for each file

A file that lacks its header line, or a line that does not parse, stops the
script with an error: no figure is printed from a partial file.
"""
import argparse
import collections
import statistics
import sys

FIELDS = ("pin cls hold margin launch capture arrival setup start start_leaf "
          "end_leaf start_gate end_gate start_depth end_depth distance").split()


def number(text):
    return None if text in ("-", "inf") else float(text)


def read(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# hold_causes "):
            sys.exit(f"hold_causes: {path}: no header line")
        for count, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if words[0] != "end" or len(words) != len(FIELDS) + 1:
                sys.exit(f"hold_causes: {path}:{count}: unparsed line")
            row = dict(zip(FIELDS, words[1:]))
            for key in ("hold", "margin", "launch", "capture", "arrival", "setup", "distance"):
                row[key] = number(row[key])
            # an endpoint of several clocks has a check for each: keep the worst
            if row["pin"] not in rows or row["hold"] < rows[row["pin"]]["hold"]:
                rows[row["pin"]] = row
    if not rows:
        sys.exit(f"hold_causes: {path}: no endpoints")
    return header.strip()[2:], rows


def quantiles(values, points=(0, 10, 50, 90, 100)):
    values = sorted(values)
    if not values:
        return "none"
    out = []
    for p in points:
        index = min(len(values) - 1, int(round(p / 100 * (len(values) - 1))))
        out.append(f"p{p} {values[index]:.1f}")
    return ", ".join(out)


def histogram(values, edges):
    counts = collections.Counter()
    for v in values:
        for low, high in zip(edges, edges[1:]):
            if low <= v < high:
                counts[(low, high)] += 1
                break
    parts = []
    for low, high in zip(edges, edges[1:]):
        lo = "" if low == -1e9 else f"{low:g}"
        hi = "" if high == 1e9 else f"{high:g}"
        parts.append(f"[{lo},{hi}) {counts[(low, high)]}")
    return "; ".join(parts)


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def classes(args):
    ff_head, ff = read(args.ff)
    ss_head, ss = read(args.ss)
    print(f"FF: {ff_head}")
    print(f"SS: {ss_head}")
    chain_next = {}
    if args.chains:
        members = collections.defaultdict(list)
        for line in open(args.chains):
            if line.startswith("#") or line.startswith("chain"):
                continue
            index, position, name = line.split()
            members[index].append((int(position), name.replace("\\", "")))
        for index, flops in members.items():
            flops.sort()
            for (_, a), (_, b) in zip(flops, flops[1:]):
                chain_next[b] = a

    # scan inputs: the Q to SI link between chain neighbours
    scan = [r for r in ff.values() if r["cls"] == "scan_in"]
    linked = [r for r in scan if r["launch"] is not None and r["capture"] is not None
              and r["start"].endswith("/QN")]
    print(f"\nscan inputs: {len(scan)} SI pins with a hold check at FF, "
          f"{len(linked)} launched by a scan flop's QN")
    skew = [r["capture"] - r["launch"] for r in linked]
    print(f"  clock arrival at FF, capture minus launch (ps): {quantiles(skew)}")
    print("  histogram: " + histogram(skew, [-1e9, -20, -10, -5, 0, 5, 10, 15, 20, 30, 50, 1e9]))
    shared = [r for r in linked if r["start_leaf"] == r["end_leaf"]]
    same_gate = [r for r in linked if r["start_leaf"] != r["end_leaf"] and r["start_gate"] == r["end_gate"]]
    other_gate = [r for r in linked if r["start_gate"] != r["end_gate"]]
    for name, group in (("share a leaf net", shared),
                        ("different leaves, same gate or root", same_gate),
                        ("different clock gates or roots", other_gate)):
        under = sum(1 for r in group if r["hold"] < 10)
        failing = sum(1 for r in group if r["hold"] < 0)
        s = [r["capture"] - r["launch"] for r in group]
        print(f"  {name}: {len(group)} pairs, {under} under 10 ps, {failing} under 0; "
              f"skew {quantiles(s, (10, 50, 90))}")
    print(f"  SI hold time at FF (ps): {quantiles([r['margin'] for r in linked])}")
    # the scan clocks' edges stand 1,250 ps apart in the flow's SDC, and the
    # arrival counts from the edge of the check's own clock
    data = [(r["arrival"] - r["launch"]) % 1250 for r in linked]
    print(f"  QN to SI, clock pin to SI (ps): {quantiles(data)}")
    print(f"  QN to SI distance (um): {quantiles([r['distance'] for r in linked if r['distance'] is not None])}")
    print(f"  hold slack at FF (ps): {quantiles([r['hold'] for r in linked])}")
    under = [r for r in linked if r["hold"] < 10]
    if under:
        print(f"  under 10 ps: {len(under)}; their skew {quantiles([r['capture'] - r['launch'] for r in under], (10, 50, 90))}, "
              f"their QN to SI {quantiles([(r['arrival'] - r['launch']) % 1250 for r in under], (10, 50, 90))}")
        # what the link would have with no skew
        noskew = [r["hold"] + (r["capture"] - r["launch"]) for r in under]
        print(f"  the same links' slack with the skew taken out (ps): {quantiles(noskew, (10, 50, 90))}")
    if chain_next:
        known = sum(1 for r in linked if cell_of(r["pin"]) in chain_next)
        print(f"  {known} of the links are chain neighbours in the description")

    # SRAM inputs, per macro
    print("\nSRAM inputs, per macro (hold at FF, setup at SS):")
    macros = collections.defaultdict(list)
    for r in ff.values():
        if r["cls"] == "sram":
            macros[cell_of(r["pin"])].append(r)
    for macro in sorted(macros):
        rows = macros[macro]
        clock_ff = rows[0]["capture"]
        launches_ff = [r["launch"] for r in rows if r["launch"] is not None]
        ss_rows = [ss[r["pin"]] for r in rows if r["pin"] in ss]
        clock_ss = ss_rows[0]["capture"] if ss_rows else None
        launches_ss = [r["launch"] for r in ss_rows if r["launch"] is not None]
        setups = [r["setup"] for r in ss_rows if r["setup"] is not None]
        by_pin = collections.defaultdict(list)
        for r in ss_rows:
            if r["setup"] is not None:
                by_pin[r["pin"].rsplit("/", 1)[1].split("[")[0]].append(r["setup"])
        pin_setup = ", ".join(f"{k} {min(v):.1f}" for k, v in sorted(by_pin.items()))
        under = sum(1 for r in rows if r["hold"] < 10)
        mean_ff = statistics.mean(launches_ff) if launches_ff else float("nan")
        mean_ss = statistics.mean(launches_ss) if launches_ss else float("nan")
        print(f"  {macro}: {len(rows)} inputs, hold time {quantiles([r['margin'] for r in rows], (0, 100))}, "
              f"hold slack {quantiles([r['hold'] for r in rows], (0, 50))}, {under} under 10 ps")
        print(f"    clock at FF {clock_ff:.1f} against launching registers' mean {mean_ff:.1f} "
              f"({clock_ff - mean_ff:+.1f}); at SS {clock_ss if clock_ss is None else round(clock_ss, 1)} "
              f"against {mean_ss:.1f} ({(clock_ss or 0) - mean_ss:+.1f})")
        print(f"    setup at SS, worst by pin (ps): {pin_setup}")

    # register inputs
    regs = [r for r in ff.values() if r["cls"] == "register" and r["launch"] is not None
            and r["capture"] is not None]
    print(f"\nregister inputs: {len(regs)} with a register launching")
    under = [r for r in regs if r["hold"] < 10]
    print(f"  under 10 ps: {len(under)}; skew {quantiles([r['capture'] - r['launch'] for r in under], (10, 50, 90))}; "
          f"launch to D {quantiles([r['arrival'] - r['launch'] for r in under], (10, 50, 90))}")
    pairs = collections.Counter((r["start_gate"], r["end_gate"]) for r in under)
    cross = sum(n for (a, b), n in pairs.items() if a != b)
    print(f"  {cross} of them cross from one clock gate or root to another")
    for (a, b), n in pairs.most_common(8):
        group = [r for r in under if (r["start_gate"], r["end_gate"]) == (a, b)]
        print(f"    {n:5d} {a} -> {b}: skew {quantiles([r['capture'] - r['launch'] for r in group], (50,))}")
    print("  worst 10:")
    for r in sorted(regs, key=lambda r: r["hold"])[:10]:
        print(f"    {r['hold']:7.2f} {r['pin']} from {r['start']}: launch {r['launch']:.1f} "
              f"({r['start_gate']}, depth {r['start_depth']}), capture {r['capture']:.1f} "
              f"({r['end_gate']}, depth {r['end_depth']}), data {r['arrival'] - r['launch']:.1f}")


def margin(args):
    early_head, early = read(args.early)
    late_head, late = read(args.late)
    print(f"early: {early_head}")
    print(f"late: {late_head}")
    common = [p for p in early if p in late]
    print(f"{len(common)} endpoints in both, {len(early) - len(common)} only early, "
          f"{len(late) - len(common)} only late")
    for cls in ("all", "scan_in", "sram", "register"):
        pins = [p for p in common if cls == "all" or early[p]["cls"] == cls]
        near = [p for p in pins if early[p]["hold"] < 30]
        diff = [late[p]["hold"] - early[p]["hold"] for p in near]
        if not diff:
            continue
        print(f"  {cls}: {len(near)} endpoints under 30 ps early; late minus early (ps): "
              f"{quantiles(diff, (0, 1, 5, 10, 50, 90, 100))}")
        print("    histogram: " + histogram(diff, [-1e9, -10, -6, -4, -2, -1, 0, 1, 2, 4, 6, 10, 1e9]))


def counts(args):
    for path in args.files:
        head, rows = read(path)
        tally = collections.Counter()
        for r in rows.values():
            for bound in (0, 5, 10):
                if r["hold"] < bound:
                    tally[(r["cls"], bound)] += 1
        kinds = sorted({r["cls"] for r in rows.values()})
        print(head)
        for bound in (0, 5, 10):
            words = ", ".join(f"{k} {tally[(k, bound)]}" for k in kinds)
            print(f"  under {bound} ps: {sum(tally[(k, bound)] for k in kinds)} ({words})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    c = sub.add_parser("classes")
    c.add_argument("ff")
    c.add_argument("ss")
    c.add_argument("--chains")
    m = sub.add_parser("margin")
    m.add_argument("early")
    m.add_argument("late")
    n = sub.add_parser("counts")
    n.add_argument("files", nargs="+")
    args = parser.parse_args()
    {"classes": classes, "margin": margin, "counts": counts}[args.command](args)


if __name__ == "__main__":
    main()
