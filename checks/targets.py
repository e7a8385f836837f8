"""Usage: openroad -python -exit checks/targets.py ROUTED.odb"""

import os
import re
import sys

import odb

# targets: routed utilization within the band, so that one step of the
# outline (two rows) cannot jump over it
UTILIZATION_BAND = (55.5, 56.0)
SLVT_SHARE = 35.0
ASPECT = (3, 2)
RELEASE_1_1_DIE = 33319.4

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")

results = []


def check(name, passed, figure):
    results.append((name, bool(passed), figure))


def report(name, figure):
    results.append((name, None, figure))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def outline(block, required):
    """The die exactly 3:2 in database units, its core inset equally on every side by
    whole rows and sites, the rows on that grid, and the legal outlines near the band."""
    die, core = block.getDieArea(), block.getCoreArea()
    rows = list(block.getRows())
    if not rows:
        check("3:2 die on the site and row grids", False, "the database has no rows")
        return
    site = rows[0].getSite()
    row_height, site_width = site.getHeight(), site.getWidth()
    margins = (core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax())
    problems = []
    if die.dx() * ASPECT[1] != die.dy() * ASPECT[0]:
        problems.append(f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um is not 3:2")
    if len(set(margins)) != 1:
        problems.append("core margins differ: " + " ".join(f"{microns(block, value):.3f}" for value in margins))
    if core.dy() % row_height:
        problems.append(f"core height {microns(block, core.dy()):.3f} um is not whole rows of {microns(block, row_height):.3f}")
    if core.dx() % site_width:
        problems.append(f"core width {microns(block, core.dx()):.3f} um is not whole sites of {microns(block, site_width):.3f}")
    off_grid = [row.getName() for row in rows
                if (row.getOrigin()[1] - core.yMin()) % row_height or (row.getOrigin()[0] - core.xMin()) % site_width
                or row.getOrigin()[1] < core.yMin() or row.getOrigin()[1] + row_height > core.yMax()]
    if off_grid:
        problems.append(f"{len(off_grid)} rows off the core's grid ({off_grid[0]})")
    die_area = microns(block, die.dx()) * microns(block, die.dy())
    check("3:2 die on the site and row grids", not problems,
          "; ".join(problems) if problems else
          f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um ({die_area:.1f} um2, "
          f"{100 * (die_area / RELEASE_1_1_DIE - 1):+.1f}% against release 1.1's {RELEASE_1_1_DIE:,} um2), "
          f"core {core.dy() // row_height} rows of {core.dx() // site_width} sites")
    if problems:
        return

    # legal outlines step by two rows (the width then takes whole sites);
    # of two in the band the smaller is taken
    margin = margins[0]
    low, high = UTILIZATION_BAND

    def utilization_at(count):
        core_height = count * row_height
        core_width = (core_height + 2 * margin) * ASPECT[0] // ASPECT[1] - 2 * margin
        return 100 * required / (microns(block, core_width) * microns(block, core_height)), core_width

    count = core.dy() // row_height
    smaller = count - 2
    percent, width = utilization_at(smaller)
    if width % site_width:
        smaller -= 2
        percent, width = utilization_at(smaller)
    check("no smaller legal outline in the band", not low <= percent <= high,
          f"{smaller} rows would give {percent:.2f}% "
          f"(die {microns(block, width + 2 * margin):.2f} x {microns(block, smaller * row_height + 2 * margin):.2f} um)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: targets.py ROUTED.odb")
    db = odb.dbDatabase.create()
    if not os.path.isfile(sys.argv[1]) or odb.read_db(db, sys.argv[1]) is None:
        print(f"targets: FAIL cannot read {sys.argv[1]}")
        sys.exit(1)
    block = db.getChip().getBlock()

    # cell areas
    cells = taps = macros = 0.0
    counts = {"all": 0, "SLVT": 0}
    flavours = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area(block, master)
            continue
        if master.isFiller() or PHYSICAL.match(master.getName()):
            continue
        cells += area(block, master)
        if master.getType() == "CORE_WELLTAP":
            taps += area(block, master)
            continue
        counts["all"] += 1
        counts["SLVT"] += bool(SLVT.search(master.getName()))
        flavour = master.getName().rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1

    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if counts["all"] == 0 or macros == 0 or core_area == 0:
        print(f"targets: FAIL {sys.argv[1]} has {counts['all']} standard cells, {macros:.0f} um2 of macros")
        sys.exit(1)

    # utilization of the outline
    utilization = 100 * (cells + macros) / core_area
    low, high = UTILIZATION_BAND
    check(f"routed utilization, {low:g}% to {high:g}%", low <= utilization <= high,
          f"{utilization:.2f}% (cells {cells:.0f} with taps {taps:.0f}, macros {macros:.0f}, core {core_area:.0f} um2)")
    report("routed standard-cell area", f"{cells:.1f} um2 with taps, {cells - taps:.1f} um2 without")

    # Vt mix
    share = 100 * counts["SLVT"] / counts["all"]
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    check(f"SLVT share, at most {SLVT_SHARE:g}%", share <= SLVT_SHARE,
          f"{share:.2f}% ({counts['SLVT']} of {counts['all']} cells; {mix})")

    outline(block, cells + macros)

    for name, passed, figure in results:
        label = "    " if passed is None else ("pass" if passed else "FAIL")
        print(f"{label}  {name:42s} {figure}")
    judged = [passed for _, passed, _ in results if passed is not None]
    failed = sum(not passed for passed in judged)
    print(f"targets: {len(judged) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
