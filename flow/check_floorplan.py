"""Usage: openroad -python -exit flow/check_floorplan.py PLACED.odb flow/config.mk"""

import re
import sys

import odb

# targets
ASPECT = 1.5
UTILIZATION_BAND = (50.0, 56.0)
BANK_CHANNEL_MIN = 12.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
TOLERANCE = 0.1
MACRO_HALO = 2.0

SIDES = {
    "cmd_": "west",
    "stamp_": "west",
    "quad_": "north",
    "ret_": "north",
    "store_": "east",
    "axi_": "south",
    "scan_": "south",
    "core_": "south",
    "test_mode": "south",
}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SCAN = re.compile(r"^(SDF[HL]x\d|ICGx)")

results = []


def check(name, passed, figure):
    results.append((name, bool(passed), figure))


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def near(value, target):
    return abs(value - target) <= TOLERANCE


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def edge_of(block, bterm, die):
    box = box_of(block, bterm.getBBox())
    left, bottom, right, top = die
    distances = {"west": box[0] - left, "east": right - box[2], "south": box[1] - bottom, "north": top - box[3]}
    return min(distances, key=distances.get), box


def outline(block, core, die):
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline 3:2", abs(width / height - ASPECT) <= 0.005 * ASPECT, f"{width:.2f} x {height:.2f} um")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check("core margin under 1 um", all(0 <= margin <= 1 for margin in margins),
          " ".join(f"{margin:.2f}" for margin in margins) + " um")


def utilization(block, core):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * (cells + macros) / core_area
    low, high = UTILIZATION_BAND
    check("placed utilization", low <= percent <= high,
          f"{percent:.1f}% (band {low:g} to {high:g}%; cells {cells:.0f}, macros {macros:.0f}, core {core_area:.0f} um2)")


def macros(block, core, config):
    left, bottom, right, top = core
    by_master = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    banks = by_master.get("fakeram_256x64", [])
    stores = by_master.get("fakeram7_64x256", [])
    density = by_master.get("fakeram7_256x32", [])
    check("macro count", (len(banks), len(stores), len(density)) == (8, 2, 1),
          f"{len(banks)} banks, {len(stores)} result store, {len(density)} density buffer")
    if (len(banks), len(stores), len(density)) != (8, 2, 1):
        return

    bank_left = right
    channels = []
    for row, (name, flush) in enumerate((("north", top), ("south", bottom))):
        boxes = [box_of(block, inst.getBBox()) for inst in banks]
        row_insts = sorted((inst for inst, box in zip(banks, boxes) if near(box[3] if row == 0 else box[1], flush)),
                           key=lambda inst: inst.getBBox().xMin())
        if len(row_insts) != 4:
            check(f"{name} bank row flush", False, f"{len(row_insts)} of 4 banks on the {name} edge")
            continue
        row_boxes = [box_of(block, inst.getBBox()) for inst in row_insts]
        orientations = [inst.getOrient() for inst in row_insts]
        check(f"{name} bank row flush with the {name}-east corner", near(row_boxes[-1][2], right),
              f"east edge at {row_boxes[-1][2]:.2f} um")
        check(f"{name} bank orientations", orientations == ["MY", "R0", "MY", "R0"], " ".join(orientations))
        for pair in (0, 1):
            gap = row_boxes[2 * pair + 1][0] - row_boxes[2 * pair][2]
            check(f"{name} bank channel {pair}", gap >= BANK_CHANNEL_MIN - TOLERANCE, f"{gap:.2f} um")
            channels.append((row_boxes[2 * pair][2], row_boxes[2 * pair][1], row_boxes[2 * pair + 1][0], row_boxes[2 * pair][3]))
        back = row_boxes[2][0] - row_boxes[1][2]
        check(f"{name} bank pairs back to back", near(back, 0), f"{back:.2f} um apart")
        bank_left = min(bank_left, row_boxes[0][0])

    stores = sorted(stores, key=lambda inst: inst.getBBox().xMin())
    store_boxes = [box_of(block, inst.getBBox()) for inst in stores]
    check("result store flush with the north edge", all(near(box[3], top) for box in store_boxes),
          ", ".join(f"{box[3]:.2f}" for box in store_boxes))
    check("result store west of the north bank row", store_boxes[1][2] <= bank_left + TOLERANCE,
          f"east edge {store_boxes[1][2]:.2f}, banks from {bank_left:.2f} um")
    orientations = [inst.getOrient() for inst in stores]
    check("result store orientations", orientations == ["MY", "R0"], " ".join(orientations))
    gap = store_boxes[1][0] - store_boxes[0][2]
    channel = float(config.get("RESULT_CHANNEL", "nan"))
    check("result-store channel as set", near(gap, channel), f"{gap:.2f} um against {channel:g}")

    box = box_of(block, density[0].getBBox())
    check("density buffer flush with the south edge, west of centre",
          near(box[1], bottom) and (box[0] + box[2]) / 2 < (left + right) / 2, f"at ({box[0]:.2f}, {box[1]:.2f})")
    # pins face the cells: east from the south-west corner, west elsewhere
    facing = "MY" if near(box[0], left) else "R0"
    check("density buffer pins face the cells", density[0].getOrient() == facing, f"{density[0].getOrient()}, {facing} wanted")

    hard = [box_of(block, blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    for number, channel in enumerate(channels):
        covered = any(area[0] <= channel[0] + TOLERANCE and area[2] >= channel[2] - TOLERANCE
                      and area[1] <= channel[1] + TOLERANCE and area[3] >= channel[3] - TOLERANCE for area in hard)
        check(f"bank channel {number} blocked", covered, "hard blockage" if covered else "open")
    mouth = (store_boxes[0][2], min(box[1] for box in store_boxes), store_boxes[1][0], top)
    open_channel = not any(area[0] < mouth[2] and area[2] > mouth[0] and area[1] < mouth[3] and area[3] > mouth[1]
                           for area in hard)
    check("result-store channel open to cells", open_channel, "no hard blockage" if open_channel else "blocked")


def pin_tracks(block):
    """Every signal pin of a macro centred on a track of its layer, across the
    layer's direction: a pin between tracks has no way in for the router."""
    off = []
    pins = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
        orient = inst.getOrient()
        if orient not in ("R0", "MY", "MX", "R180"):
            check("macro pins on tracks", False, f"{inst.getName()} turned {orient}, not handled")
            return
        flip_x, flip_y = orient in ("MY", "R180"), orient in ("MX", "R180")
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() != "SIGNAL":
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None:
                        continue
                    grid = block.findTrackGrid(layer)
                    x = (geometry.xMin() + geometry.xMax()) // 2
                    y = (geometry.yMin() + geometry.yMax()) // 2
                    x = box.xMin() + (width - x if flip_x else x)
                    y = box.yMin() + (height - y if flip_y else y)
                    if layer.getDirection() == "HORIZONTAL":
                        centre, tracks = y, grid.getGridY() if grid else []
                    else:
                        centre, tracks = x, grid.getGridX() if grid else []
                    pins += 1
                    if centre not in set(tracks):
                        off.append(f"{inst.getName()}/{mterm.getName()}")
    check("macro pins on tracks", pins > 0 and not off, f"{pins - len(off)} of {pins} pins, off {off[:3]}")


def keepouts(block):
    """No standard cell inside the halo that the rows keep around each macro."""
    halos = [box_of(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    halos = [(b[0] - MACRO_HALO + TOLERANCE, b[1] - MACRO_HALO + TOLERANCE,
              b[2] + MACRO_HALO - TOLERANCE, b[3] + MACRO_HALO - TOLERANCE) for b in halos]
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        b = box_of(block, inst.getBBox())
        if any(b[0] < h[2] and h[0] < b[2] and b[1] < h[3] and h[1] < b[3] for h in halos):
            inside.append(inst.getName())
    check(f"macro keep-out of {MACRO_HALO:g} um", not inside, f"{len(inside)} cells inside {inside[:3]}")


def pins(block, die):
    stores = [box_of(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"]
    banks = [box_of(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    wrong, unplaced, high = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if layer_number(shape.getTechLayer().getName()) > layer_number(TOP_SIGNAL_LAYER):
                    high.append(name)
        side, box = edge_of(block, bterm, die)
        wanted = next((edge for prefix, edge in SIDES.items() if name.startswith(prefix)), "south")
        if side != wanted:
            wrong.append(f"{name} on {side}")
        elif name.startswith("ret_") and stores and not (min(b[0] for b in stores) <= box[0] and box[2] <= max(b[2] for b in stores)):
            wrong.append(f"{name} not over the result store")
        elif name.startswith("store_") and banks and not (min(b[3] for b in banks) <= box[1] and box[3] <= max(b[1] for b in banks)):
            wrong.append(f"{name} not between the bank rows")
    check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    check("pin sides per interface", not wrong, f"{len(wrong)} misplaced {wrong[:3]}")
    check(f"pins on {TOP_SIGNAL_LAYER} or below", not high, f"{len(high)} above {high[:3]}")


def layers(block, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    check("signal layers M1 to M7", high == TOP_SIGNAL_LAYER and layer_number(low or "M0") >= 1,
          f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}")
    placers = (config.get("IO_PLACER_H", "") + " " + config.get("IO_PLACER_V", "")).split()
    check("pin layers M1 to M7", placers and all(layer_number(name) <= layer_number(TOP_SIGNAL_LAYER) for name in placers),
          " ".join(placers))
    supply = {layer: set() for layer in SUPPLY_LAYERS}
    intruders = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer().getName() if not shape.isVia() else ""
                if layer in supply:
                    if net.getSigType() in ("POWER", "GROUND"):
                        supply[layer].add(net.getName())
                    else:
                        intruders.add(net.getName())
    check("M8 and M9 carry VDD and VSS", all(nets == {"VDD", "VSS"} for nets in supply.values()) and not intruders,
          ", ".join(f"{layer}: {' '.join(sorted(nets)) or 'nothing'}" for layer, nets in supply.items()))


def from_scan_enable(net, sources):
    """True where the net is scan_en itself or reaches it through buffers."""
    path = []
    while net is not None and net.getName() not in sources:
        path.append(net.getName())
        if net.getName() == "scan_en" and any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            result = True
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF") or len(path) > 32:
            result = False
            break
        net = drivers[0].getInst().findITerm("A").getNet()
    else:
        result = net is not None and sources[net.getName()]
    for name in path:
        sources[name] = result
    return result


def scan(block):
    plain, scan_flops, loose = [], 0, []
    sources = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not SEQUENTIAL.match(name):
            continue
        if not SCAN.match(name):
            plain.append(f"{inst.getName()} ({name})")
            continue
        if name.startswith("SDF"):
            scan_flops += 1
            if not from_scan_enable(inst.findITerm("SE").getNet(), sources):
                loose.append(inst.getName())
    check("every flop is a scan flop", not plain and scan_flops > 0, f"{scan_flops} scan flops, {len(plain)} plain {plain[:3]}")
    check("scan enable on scan_en", not loose, f"{len(loose)} flops elsewhere {loose[:3]}")


def clock_root(net, cache):
    """The multiplexer instance that a flop's clock comes from, through gates and buffers."""
    start = net
    seen = []
    while net is not None:
        if net.getName() in cache:
            result = cache[net.getName()]
            break
        seen.append(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            result = None
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("AO22"):
            result = inst.getName()
            break
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if not master.startswith(("ICG", "BUF", "INV", "CKINV")) or source is None or len(seen) > 64:
            result = None
            break
        net = source.getNet()
    else:
        result = None
    for name in seen:
        cache[name] = result
    return result


def scan_loads(net, limit=8):
    """SI pins and scan_out ports that a net reaches directly, through buffers or through the scan_out gate."""
    found, ports = [], []
    frontier = [net]
    for _ in range(limit):
        following = []
        for current in frontier:
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif master.startswith(("BUF", "HB")) or (master.startswith("AND2") and inst.getName().startswith("scan_out_gate")):
                    output = [out for out in inst.getITerms() if out.isOutputSignal()]
                    if output and output[0].getNet() is not None:
                        following.append(output[0].getNet())
        frontier = following
        if not frontier:
            break
    return found, ports


def chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    cache = {}
    group_of = {}
    for inst in flops:
        root = clock_root(inst.findITerm("CLK").getNet(), cache) or ""
        match = re.search(r"g_clock\\?\[(\d)\\?\]", root)
        group_of[inst.getName()] = int(match.group(1)) if match else (0 if "u_axi_mux" in root else -1)
    visited = set()
    problems = []
    lengths = {}
    for index in range(16):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length, groups, last = 0, set(), None
        while net is not None:
            loads, ports = scan_loads(net)
            if ports and not loads:
                if ports != [f"scan_out[{index}]"]:
                    problems.append(f"chain {index} ends on {ports}")
                break
            if len(loads) != 1:
                problems.append(f"chain {index} has {len(loads)} scan loads after {length} flops")
                break
            flop = loads[0]
            if flop.getName() in visited:
                problems.append(f"chain {index} meets {flop.getName()} twice")
                break
            visited.add(flop.getName())
            groups.add(group_of[flop.getName()])
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        else:
            problems.append(f"chain {index} is open after {length} flops")
        if groups != {index // 4}:
            problems.append(f"chain {index} runs in groups {sorted(groups)}")
        if last is not None and "sync_stage1" in last.getName():
            problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
        lengths[index] = length
    missing = len(flops) - len(visited)
    check("sixteen chains, each within its group", not problems, f"{len(problems)} problems {problems[:3]}")
    check("every scan flop on a chain", missing == 0 and flops, f"{len(visited)} of {len(flops)} flops")
    counts = [sum(1 for name, group in group_of.items() if group == g) for g in range(4)]
    spread = max(counts) / min(counts) - 1 if min(counts) else 1
    check("group flop counts within 10%", spread <= 0.10, f"{counts}, {100 * spread:.1f}% apart")
    chain_lengths = [lengths.get(i, 0) for i in range(16)]
    check("chain lengths", max(chain_lengths) > 0, " ".join(str(length) for length in chain_lengths))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py PLACED.odb config.mk")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"check_floorplan: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    config = settings(sys.argv[2])
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())

    outline(block, core, die)
    utilization(block, core)
    macros(block, core, config)
    pin_tracks(block)
    keepouts(block)
    pins(block, die)
    layers(block, config)
    scan(block)
    chains(block)

    for name, passed, figure in results:
        print(f"{'pass' if passed else 'FAIL'}  {name:50s} {figure}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
