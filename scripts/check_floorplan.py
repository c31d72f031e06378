import argparse
import os
import re
import sys

import odb

# TARGETS
# Sizes and margins are derived in the physical plan.
GRID_X_UM = 1.728
GRID_Y_UM = 8.64
SRAM_MASTER = "fakeram7_64x256"
PARTITION_MASTER = "rx_port"
CHANNEL_MAX_UM = 12.0

# The routed partition is held to 54% within one point, and the outline
# moves in steps of 1.728 um (one point a step). CI checks the placed design,
# which lacks the clock tree, the hold buffers and the ECO repairs. These
# added 468 um2 from placement to the final database in run 13, 2.7 points
# of this core, so the placed design is judged 2.7 points under the window.
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
PLACED_GROWTH = 2.7

# SRAM keep-out, measured from the macro's edge to the nearest row or cell
SRAM_HALO_PIN_SIDE_UM = 3.024
SRAM_HALO_UM = 1.08

LEVELS = {
    "rx_port": {"route_top": "M6", "chains": 2},
    "bremen_rx": {"route_top": "M7", "chains": 10},
}

ROUTING_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DEFAULT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, text):
        word = "PASS" if ok else "FAIL"
        print(f"{word}  {name:<18} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, text):
        print(f"INFO  {name:<18} {text}")


def plain(name):
    return name.replace("\\", "")


def listed(names, limit=4):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    if len(names) > limit:
        shown += f" and {len(names) - limit} more"
    return shown


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# INPUT
def load(path, lefs):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no file {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        for lef in [os.path.join(PLATFORM, name) for name in DEFAULT_LEFS] + lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        raise ValueError(f"{path} is neither an .odb nor a .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return db, chip.getBlock()


# The flow keeps each level's settings as Tcl 'set' lines in flow/LEVEL.tcl.
def flow_setting(settings, name):
    with open(settings) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+" + name + r"\s+(\S+)", line)
            if match:
                return match.group(1)
    return None


# OUTLINE
def check_outline(report, block, dbu):
    die = block.getDieArea()
    width = die.dx()
    height = die.dy()
    step_x = round(GRID_X_UM * dbu)
    step_y = round(GRID_Y_UM * dbu)
    ok = die.xMin() == 0 and die.yMin() == 0 and width % step_x == 0 and height % step_y == 0
    report.item("outline", ok,
                f"die {width / dbu:.3f} x {height / dbu:.3f} um at ({die.xMin() / dbu:g}, {die.yMin() / dbu:g}), "
                f"origin at 0 and sides in steps of {GRID_X_UM} x {GRID_Y_UM} um")


# UTILIZATION
def check_utilization(report, block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = 0
    srams = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            srams += area
        else:
            cells += area
    utilization = 100.0 * (cells + srams) / core_area
    target = UTILIZATION - PLACED_GROWTH
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    scale = dbu * dbu
    report.item("utilization", ok,
                f"{utilization:.1f}% placed (target {target:g} +- {UTILIZATION_TOLERANCE:g}, {UTILIZATION:g} "
                f"less the growth to the routed design): cells and taps "
                f"{cells / scale:.0f} um2, SRAMs {srams / scale:.0f} um2, core {core_area / scale:.0f} um2")


# SRAMS
def sram_keepout(inst, dbu):
    box = box_of(inst.getBBox())
    side = round(SRAM_HALO_UM * dbu)
    pin_side = round(SRAM_HALO_PIN_SIDE_UM * dbu)
    return (box[0] - side, box[1] - side, box[2] + pin_side, box[3] + side)


def check_srams(report, block, dbu):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    if len(srams) != 4:
        report.item("sram_count", False, f"{len(srams)} instances of {SRAM_MASTER}, the plan has 4")
        if not srams:
            return
    else:
        report.item("sram_count", True, f"4 instances of {SRAM_MASTER}")

    core = box_of(block.getCoreArea())
    unplaced = [plain(inst.getName()) for inst in srams if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    outside = [plain(inst.getName()) for inst in srams
               if not (core[0] <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core[2]
                       and core[1] <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core[3])]
    columns = {inst.getBBox().xMin() for inst in srams}
    west_gap = min(inst.getBBox().xMin() for inst in srams) - core[0]
    ok = not unplaced and not outside and len(columns) == 1 and west_gap <= round(SRAM_HALO_UM * dbu)
    text = f"one column {west_gap / dbu:.3f} um from the core's west edge" if len(columns) == 1 else \
        f"{len(columns)} columns"
    if unplaced:
        text += f"; not fixed: {listed(unplaced)}"
    if outside:
        text += f"; outside the core: {listed(outside)}"
    report.item("sram_column", ok, text)

    # Pins face the logic, which lies east of the column towards the spine.
    wrong = []
    for inst in srams:
        box = inst.getBBox()
        edges = set()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            if pin.xMax() == box.xMax():
                edges.add("east")
            elif pin.xMin() == box.xMin():
                edges.add("west")
            else:
                edges.add("inside")
        if edges != {"east"}:
            wrong.append(f"{plain(inst.getName())} {inst.getOrient()} ({'/'.join(sorted(edges))})")
    orients = sorted({inst.getOrient() for inst in srams})
    report.item("sram_orientation", not wrong,
                f"pins on the east edge of every SRAM ({'/'.join(orients)})" if not wrong else
                f"pins not facing east: {listed(wrong)}")

    # Keep-out: no row and no cell within the halo of any SRAM.
    keepouts = [(plain(inst.getName()), sram_keepout(inst, dbu)) for inst in srams]
    rows = []
    for row in block.getRows():
        box = box_of(row.getBBox())
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                rows.append(f"{row.getName()} at {name}")
    cells = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = box_of(inst.getBBox())
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                cells.append(f"{plain(inst.getName())} at {name}")
    overlapping = [f"{plain(a.getName())} and {plain(b.getName())}" for i, a in enumerate(srams)
                   for b in srams[i + 1:] if overlaps(box_of(a.getBBox()), box_of(b.getBBox()))]
    ok = not rows and not cells and not overlapping
    text = f"{SRAM_HALO_PIN_SIDE_UM} um on the pin side and {SRAM_HALO_UM} um elsewhere are clear of rows and cells"
    if rows:
        text = f"{len(rows)} rows in a keep-out: {listed(rows, 2)}"
    if cells:
        text = f"{len(cells)} cells in a keep-out: {listed(cells, 2)}" + ("; " + text if rows else "")
    if overlapping:
        text = f"SRAMs overlap: {listed(overlapping)}"
    report.item("sram_keepout", ok, text)


# PINS
def pin_box(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() == "NONE":
            continue
        for box in bpin.getBoxes():
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getTechLayer().getName()))
    return boxes


def check_partition_pins(report, block, dbu):
    die = box_of(block.getDieArea())
    height = die[3] - die[1]
    lower = die[1] + height / 3
    upper = die[1] + 2 * height / 3
    off_edge = []
    unplaced = []
    phy_misplaced = []
    xbar_misplaced = []
    clock_misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        boxes = pin_box(bterm)
        count += 1
        if not boxes:
            unplaced.append(name)
            continue
        if any(box[2] != die[2] for box in boxes):
            off_edge.append(name)
        centre = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        if name.startswith("phy_") and centre > lower:
            phy_misplaced.append(name)
        if name.startswith("xbar_") and centre < upper:
            xbar_misplaced.append(name)
        if name == "clk" and not lower <= centre <= upper:
            clock_misplaced.append(name)
    problems = []
    if unplaced:
        problems.append(f"{len(unplaced)} unplaced: {listed(unplaced)}")
    if off_edge:
        problems.append(f"{len(off_edge)} off the east edge: {listed(off_edge)}")
    report.item("pin_edge", not problems,
                f"{count} signal pins, all on the east edge" if not problems else "; ".join(problems))
    report.item("pin_phy_group", not phy_misplaced,
                "phy_* in the lower third" if not phy_misplaced else
                f"{len(phy_misplaced)} phy_* pins above the lower third: {listed(phy_misplaced)}")
    report.item("pin_xbar_group", not xbar_misplaced,
                "xbar_* in the upper third" if not xbar_misplaced else
                f"{len(xbar_misplaced)} xbar_* pins below the upper third: {listed(xbar_misplaced)}")
    report.item("pin_clock", not clock_misplaced,
                "clk in the middle third" if not clock_misplaced else "clk is outside the middle third")


def notch_box(block):
    die = box_of(block.getDieArea())
    for blockage in block.getBlockages():
        box = box_of(blockage.getBBox())
        if box[2] == die[2] and box[3] == die[3]:
            return box
    return None


def check_top_pins(report, block, dbu):
    die = box_of(block.getDieArea())
    notch = notch_box(block)
    if notch is None:
        report.item("notch", False, "no placement blockage at the north-east corner of the die")
    else:
        width = (notch[2] - notch[0]) / (die[2] - die[0])
        height = (notch[3] - notch[1]) / (die[3] - die[1])
        ok = abs(width - 0.25) < 0.01 and abs(height - 0.2) < 0.01
        report.item("notch", ok,
                    f"{(notch[2] - notch[0]) / dbu:.3f} x {(notch[3] - notch[1]) / dbu:.3f} um, "
                    f"{width:.3f} of the width by {height:.3f} of the height")

    middle = (die[0] + die[2]) / 2
    rules = [
        ("phy", lambda n: re.match(r"phy\d", n), "south"),
        ("xbar", lambda n: re.match(r"xbar\d", n), "north"),
        ("apb_scan", lambda n: n.startswith("apb_") or n.startswith("scan_"), "west"),
        ("tx", lambda n: re.match(r"tx\d", n), "notch"),
        ("clock_reset", lambda n: n in ("clk", "rst_n"), "south middle"),
    ]
    misplaced = {rule[0]: [] for rule in rules}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        boxes = pin_box(bterm)
        if not boxes:
            unplaced.append(name)
            continue
        for group, matches, edge in rules:
            if not matches(name):
                continue
            for box in boxes:
                if edge == "south":
                    ok = box[1] == die[1]
                elif edge == "north":
                    ok = box[3] == die[3]
                elif edge == "west":
                    ok = box[0] == die[0]
                elif edge == "notch":
                    ok = notch is not None and (
                        (box[2] == notch[0] and box[1] >= notch[1]) or (box[3] == notch[1] and box[0] >= notch[0]))
                else:
                    ok = box[1] == die[1] and abs((box[0] + box[2]) / 2 - middle) <= 2 * GRID_X_UM * dbu
                if not ok:
                    misplaced[group].append(name)
                    break
            break
        else:
            misplaced.setdefault("other", []).append(name)
    report.item("pin_placed", not unplaced,
                "every signal pin is placed" if not unplaced else f"{len(unplaced)} unplaced: {listed(unplaced)}")
    for group, matches, edge in rules:
        names = misplaced[group]
        report.item(f"pin_{group}", not names,
                    f"on the {edge} edge" if not names else f"{len(names)} not on the {edge} edge: {listed(names)}")
    if misplaced.get("other"):
        report.item("pin_other", False, f"ports in no group: {listed(misplaced['other'])}")


# PARTITIONS
def check_partitions(report, block, dbu):
    die = box_of(block.getDieArea())
    parts = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    report.item("partition_count", len(parts) == 4, f"{len(parts)} instances of {PARTITION_MASTER}")
    if not parts:
        return
    step_x = round(GRID_X_UM * dbu)
    step_y = round(GRID_Y_UM * dbu)
    off_grid = []
    wrong_orient = []
    unfixed = []
    middle = (die[0] + die[2]) / 2
    for inst in parts:
        box = inst.getBBox()
        name = plain(inst.getName())
        if (box.xMin() - die[0]) % step_x or (box.yMin() - die[1]) % step_y:
            off_grid.append(f"{name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
        expected = "R0" if (box.xMin() + box.xMax()) / 2 < middle else "MY"
        if inst.getOrient() != expected:
            wrong_orient.append(f"{name} {inst.getOrient()} (not {expected})")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            unfixed.append(name)
    report.item("partition_origin", not off_grid,
                f"origins in steps of {GRID_X_UM} x {GRID_Y_UM} um" if not off_grid else
                f"off the grid: {listed(off_grid)}")
    report.item("partition_orientation", not wrong_orient and not unfixed,
                "west copies R0, east copies MY, all fixed" if not wrong_orient and not unfixed else
                "; ".join(filter(None, [listed(wrong_orient), listed(unfixed) and f"not fixed: {listed(unfixed)}"])))

    # Channel between the south and the north copy of each side
    channels = []
    for west in (True, False):
        side = sorted([inst.getBBox() for inst in parts if ((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < middle) == west],
                      key=lambda box: box.yMin())
        for low, high in zip(side, side[1:]):
            channels.append((high.yMin() - low.yMax()) / dbu)
    ok = bool(channels) and all(0 <= gap <= CHANNEL_MAX_UM for gap in channels)
    report.item("partition_channel", ok,
                f"channels {', '.join(f'{gap:.2f}' for gap in channels)} um (at most {CHANNEL_MAX_UM:g})")


# SCAN
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    inputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


# The top's chain 9 steps from its apb_pclk flops to its clk flops through
# a lockup latch.
def is_lockup(inst):
    return inst.getMaster().getName().startswith("DLL")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == "OUTPUT":
            return iterm.getNet()
    return None


# Follows a net through buffers, inverters and the lockup latch to the scan
# inputs, partition scan pins and scan_out ports that it reaches.
def scan_sinks(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith("scan_out"):
                found.append(("port", plain(bterm.getName()), None))
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", plain(inst.getName()), inst))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                found.append(("partition", f"{plain(inst.getName())}/{pin}", iterm))
            elif is_repeater(inst) or (is_lockup(inst) and pin == "D"):
                pending.append(output_net(inst))
    return found


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]") or block.findBTerm(f"scan_in\\[{index}\\]")
    if port is None:
        return [], [], f"has no port scan_in[{index}]"
    net = port.getNet()
    flops = []
    partitions = []
    visited = set()
    while True:
        sinks = scan_sinks(net)
        if not sinks:
            return flops, partitions, "ends before a scan_out port"
        if len(sinks) > 1:
            return flops, partitions, f"forks to {listed([sink[1] for sink in sinks])}"
        kind, name, item = sinks[0]
        if kind == "port":
            problem = None if name == f"scan_out[{index}]" else f"ends at {name}"
            return flops, partitions, problem
        if kind == "flop":
            if item.getId() in visited:
                return flops, partitions, f"loops back to {name}"
            visited.add(item.getId())
            flops.append(item)
            net = output_net(item)
        else:
            partitions.append(name)
            pin = item.getMTerm().getName().replace("scan_in", "scan_out")
            out = item.getInst().findITerm(pin)
            if out is None:
                return flops, partitions, f"enters {name}, which has no {pin}"
            net = out.getNet()


def check_scan(report, block, chains):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    ports = [plain(bterm.getName()) for bterm in block.getBTerms() if plain(bterm.getName()).startswith("scan_in[")]
    stitched = [inst for inst in flops if (inst.findITerm("SI").getNet() is not None)]
    if not stitched:
        report.info("scan_chains",
                    f"not stitched yet: {len(flops)} scan flops, {len(plain_flops)} non-scan flops, "
                    f"{len(ports)} scan_in ports")
        return
    if len(ports) != chains:
        report.item("scan_chains", False, f"{len(ports)} scan_in ports, the plan has {chains} chains")
        return
    covered = set()
    problems = []
    lengths = []
    for index in range(chains):
        members, partitions, problem = trace_chain(block, index)
        covered.update(inst.getId() for inst in members)
        lengths.append(f"{len(members)}" + (f" and {partitions[0]}" if partitions else ""))
        if problem:
            problems.append(f"chain {index} {problem}")
    missing = [plain(inst.getName()) for inst in flops if inst.getId() not in covered]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain: {listed(missing)}")
    report.item("scan_chains", not problems,
                f"{chains} chains of {', '.join(lengths)} flops, {len(plain_flops)} non-scan flops" if not problems
                else "; ".join(problems))


# ROUTING LAYERS
def check_layers(report, block, level, settings):
    top = LEVELS[level]["route_top"]
    if not os.path.exists(settings):
        report.item("route_setting", False, f"no flow settings at {settings}")
    else:
        value = flow_setting(settings, "max_route_layer")
        report.item("route_setting", value == top,
                    f"max_route_layer {value} in {settings} (plan: M1 to {top})" if value else
                    f"{settings} sets no max_route_layer (plan: M1 to {top})")

    limit = ROUTING_ORDER.index(top)
    supply_limit = limit if level == "rx_port" else ROUTING_ORDER.index("M9")
    above = set()
    for bterm in block.getBTerms():
        is_supply = bterm.getSigType() in ("POWER", "GROUND")
        for box in pin_box(bterm):
            layer = box[4]
            if layer in ROUTING_ORDER and ROUTING_ORDER.index(layer) > (supply_limit if is_supply else limit):
                above.add(f"pin {plain(bterm.getName())} on {layer}")
    for net in block.getNets():
        is_supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if ROUTING_ORDER.index(layer) > (supply_limit if is_supply else limit):
                    above.add(f"{plain(net.getName())} on {layer}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            if ROUTING_ORDER.index(layer) > limit:
                above.add(f"{plain(net.getName())} on {layer}")
    report.item("route_layers", not above,
                f"pins and wires within M1 to {ROUTING_ORDER[supply_limit]} (signals to {top})" if not above else
                f"{len(above)} above the limit: {listed(above)}")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
    return layers


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan plan.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("database", help="placed .odb, or a .def read with the kit's LEFs")
    parser.add_argument("--lef", action="append", default=[], help="another LEF for a .def (a partition abstract)")
    parser.add_argument("--settings", help="the flow's settings for the level (default flow/LEVEL.tcl)")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = args.settings or os.path.join(root, "flow", f"{args.level}.tcl")

    report = Report()
    try:
        db, block = load(args.database, args.lef)
        dbu = block.getDbUnitsPerMicron()
        if plain(block.getName()) != args.level:
            report.item("design", False, f"{args.database} holds {block.getName()}, not {args.level}")
        check_outline(report, block, dbu)
        if args.level == "rx_port":
            check_utilization(report, block, dbu)
            check_srams(report, block, dbu)
            check_partition_pins(report, block, dbu)
        else:
            check_partitions(report, block, dbu)
            check_top_pins(report, block, dbu)
        check_scan(report, block, LEVELS[args.level]["chains"])
        check_layers(report, block, args.level, settings)
    except Exception as error:
        report.item("run", False, f"the check stopped: {type(error).__name__}: {error}")
    print(f"floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


# openroad -python turns sys.exit into a traceback and status 1, so the
# status is set directly.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
