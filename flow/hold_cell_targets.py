# Where the delay cells of one repair end: for each cell whose name begins
# with PREFIX, the first SRAM pins or register pins that its output reaches
# through combinational cells (six levels at most), counted by SRAM macro and
# pin, or by register pin. A read of a database, for the run records.
#
#   openroad -python -exit -no_splash flow/hold_cell_targets.py DB PREFIX
#
# PREFIX is grt_hold for the global route's repair (flow/grt_post.tcl) and
# hold_fix for the tree's (flow/cts_post.tcl).
import collections
import re
import sys

from openroad import Design, Tech

SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")


def reach(inst, depth):
    found = []
    frontier = [inst]
    for _ in range(depth):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    if load.isOutputSignal():
                        continue
                    master = load.getInst().getMaster().getName()
                    pin = re.sub(r"\[\d+\]", "", load.getMTerm().getName())
                    if master.startswith("fakeram"):
                        found.append(("sram", load.getInst().getName(), pin))
                    elif master.startswith(SEQUENTIAL):
                        found.append(("register", master, pin))
                    else:
                        following.append(load.getInst())
        frontier = following
        if found:
            break
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_cell_targets.py DB PREFIX")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    kinds = collections.Counter()
    macros = collections.Counter()
    pins = collections.Counter()
    cells = 0
    for inst in block.getInsts():
        if not inst.getName().startswith(sys.argv[2]):
            continue
        cells += 1
        found = reach(inst, 6)
        srams = [entry for entry in found if entry[0] == "sram"]
        if srams:
            kinds["sram"] += 1
            for name in {entry[1] for entry in srams}:
                macros[name.replace("\\", "").split(".u_sram")[0]] += 1
            for pin in {entry[2] for entry in srams}:
                pins[pin] += 1
        elif found:
            kinds["register " + found[0][2]] += 1
        else:
            kinds["no register or SRAM within six levels"] += 1
    if cells == 0:
        sys.exit(f"hold_cell_targets: FAIL: no cell named {sys.argv[2]}* in {sys.argv[1]}")
    print(f"cells {cells}")
    for kind, count in kinds.most_common():
        print(f"kind {kind}: {count}")
    for name, count in sorted(macros.items()):
        print(f"macro {name}: {count}")
    for pin, count in pins.most_common():
        print(f"sram pin {pin}: {count}")


main()
