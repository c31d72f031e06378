import argparse
import os
import re

import odb

from target_common import LEVELS, finish, load, logic_cells, record

# GROUP
# Every group holds these cells, named spare_<group>_<cell>, all inputs on
# the group's tie net. The flop is free of dont_touch, so that the clock
# tree can take it as a sink.
GROUP = {
    "tie": "TIELOx1_ASAP7_75t_L",
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L",
    "nor2_1": "NOR2x1_ASAP7_75t_L",
    "inv_0": "INVx1_ASAP7_75t_L",
    "inv_1": "INVx1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "mux": "AO22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "buf_0": "BUFx2_ASAP7_75t_L",
    "buf_1": "BUFx4_ASAP7_75t_L",
    "flop": "DFFHQNx1_ASAP7_75t_L",
}
FREE = {"flop"}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")

# The physical plan's limit on the Manhattan distance from the centre of a
# logic cell to the middle of its nearest group, per level.
DISTANCE_MAX_UM = {"rx_port": 22.0, "bremen_rx": 70.0}
CLOCK_PORT = "clk"
CLOCK_DEPTH = 64


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def is_input(iterm):
    return iterm.getIoType() == "INPUT"


# A clock pin is connected when its net reaches the clock port through the
# tree's buffers and inverters.
def reaches_clock(net):
    for _ in range(CLOCK_DEPTH):
        if net is None:
            return False
        if any(bterm.getName() == CLOCK_PORT for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return False
        inputs = [iterm for iterm in signal_iterms(drivers[0].getInst()) if is_input(iterm)]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def tie_driver(net):
    if net is None:
        return None
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    if len(drivers) == 1 and drivers[0].getMaster().getName().startswith("TIE"):
        return drivers[0]
    return None


# One list of faults for each group found.
def judge_group(cells):
    faults = []
    for name, master in GROUP.items():
        if name not in cells:
            faults.append(f"no {name}")
            continue
        inst = cells[name]
        if inst.getMaster().getName() != master:
            faults.append(f"{name} is {inst.getMaster().getName()}, not {master}")
        if name not in FREE and not inst.isDoNotTouch():
            faults.append(f"{name} is not dont_touch")
        tie = cells.get("tie")
        for iterm in signal_iterms(inst):
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if name == "tie":
                if net is None or not net.isDoNotTouch():
                    faults.append("tie net is not dont_touch")
            elif name == "flop" and pin == "CLK":
                if not reaches_clock(net):
                    faults.append(f"flop clock is not on {CLOCK_PORT}")
            elif is_input(iterm):
                driver = tie_driver(net)
                if driver is None or tie is None or driver.getName() != tie.getName():
                    faults.append(f"{name}/{pin} is not on the group's tie")
            elif net is not None:
                faults.append(f"{name}/{pin} drives {net.getName()}")
    return faults


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def judge(level, block, folder, limit):
    dbu = block.getDbUnitsPerMicron()
    planned = odb_property(block, "spare_groups")
    groups = {}
    logic = []
    cell_area = spare_area = 0.0
    for inst, area in logic_cells(block):
        cell_area += area
        match = SPARE_NAME.fullmatch(inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
            spare_area += area
        else:
            logic.append(inst)
    if not logic:
        raise ValueError("no logic cells")

    # GROUPS
    broken = []
    for group, cells in sorted(groups.items()):
        faults = judge_group(cells)
        if faults:
            broken.append(f"spare_{group}: {', '.join(faults[:3])}")
    cells = sum(len(cells) for cells in groups.values())
    print(f"{len(groups)} groups of {planned if planned is not None else 'no'} placed, {cells} cells, "
          f"{spare_area:.2f} um2, {100.0 * spare_area / cell_area:.2f}% of {cell_area:.2f} um2 cell area")
    for line in broken[:10]:
        print(f"broken {line}")
    if planned is None:
        print("the database has no spare_groups property, so no spare cells were placed")
    intact = len(groups) - len(broken)
    groups_ok = planned is not None and len(groups) == planned and not broken
    record(folder, "spare_groups", str(intact), f"={planned}", groups_ok)

    # DISTANCE
    middles = []
    for cells in groups.values():
        points = [centre(inst) for inst in cells.values()]
        middles.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    if not middles:
        record(folder, "spare_distance_um", "none", f"<={limit:g}", False)
        return False
    worst = 0.0
    worst_cell = None
    for inst in logic:
        x, y = centre(inst)
        nearest = min(abs(x - mx) + abs(y - my) for mx, my in middles)
        if nearest > worst:
            worst, worst_cell = nearest, inst.getName()
    worst /= dbu
    print(f"largest distance from a logic cell to its nearest group {worst:.2f} um ({worst_cell})")
    distance_ok = record(folder, "spare_distance_um", f"{worst:.2f}", f"<={limit:g}", worst <= limit)
    return groups_ok and distance_ok


def odb_property(block, name):
    prop = odb.dbIntProperty.find(block, name)
    return None if prop is None else prop.getValue()


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups: count, integrity and reach.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("database")
    parser.add_argument("--out", help="folder for the records (default build/targets/LEVEL)")
    parser.add_argument("--limit", type=float, help="distance limit in um (default the plan's)")
    args = parser.parse_args()
    folder = args.out or os.path.join("build", "targets", args.level)
    limit = args.limit if args.limit is not None else DISTANCE_MAX_UM[args.level]
    print(f"{args.level}: {args.database}")
    try:
        block = load(args.database)
        if block.getName() != args.level:
            raise ValueError(f"{args.database} holds {block.getName()}, not {args.level}")
        ok = judge(args.level, block, folder, limit)
    except Exception as error:
        print(f"the script stopped: {type(error).__name__}: {error}")
        record(folder, "spare_groups", "none", "-", False)
        record(folder, "spare_distance_um", "none", f"<={limit:g}", False)
        ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    finish(main())
