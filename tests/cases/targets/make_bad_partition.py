import math
import os
import sys

import odb

# Each case breaks one target in a copy of a good rx_port database and names
# the script and the record that must then fail.


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def master_area(master):
    return master.getWidth() * master.getHeight()


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]


# UTILIZATION
# Unconnected buffers fill the core to 60%.
def crowded(db, block):
    master = db.findMaster("BUFx16f_ASAP7_75t_L")
    core = block.getCoreArea()
    used = sum(master_area(inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith("FILLER"))
    count = math.ceil((0.60 * core.dx() * core.dy() - used) / master_area(master))
    for index in range(max(count, 1)):
        odb.dbInst_create(block, master, f"crowd_{index}")


# VT MIX
# LVT cells take their SLVT twins until SLVT holds 40% of the cells.
def fast_flavour(db, block):
    cells = logic_cells(block)
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    needed = math.ceil(0.40 * len(cells)) - slvt
    for inst in cells:
        if needed <= 0:
            break
        name = inst.getMaster().getName()
        if not name.endswith("_L"):
            continue
        twin = db.findMaster(name[:-2] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            needed -= 1
    if needed > 0:
        raise ValueError(f"{needed} cells short of 40% SLVT")


# HOLD BUFFERS
# Unconnected delay cells under the hold repair's names take 10% of the cell
# area.
def hold_heavy(db, block):
    master = db.findMaster("HB4xp67_ASAP7_75t_L")
    area = master_area(master)
    cells = sum(master_area(inst.getMaster()) for inst in logic_cells(block))
    held = sum(master_area(inst.getMaster()) for inst in logic_cells(block)
               if inst.getName().startswith("hold") or inst.getMaster().getName().startswith("HB"))
    count = math.ceil((0.10 * cells - held) / (0.90 * area))
    first = 900000
    for index in range(max(count, 1)):
        odb.dbInst_create(block, master, f"hold{first + index}")


# CLOCK
# Six delay cells between one flop and its leaf clock net put that flop about
# 400 ps late at the slow corner.
def late_flop(db, block):
    master = db.findMaster("HB4xp67_ASAP7_75t_L")
    flop = None
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            clock = inst.findITerm("CLK")
            if clock is not None and clock.getNet() is not None:
                flop = inst
                break
    if flop is None:
        raise ValueError("no scan flop with a clock")
    clock = flop.findITerm("CLK")
    feed = clock.getNet()
    clock.disconnect()
    x, y = flop.getLocation()
    for index in range(6):
        cell = odb.dbInst_create(block, master, f"late_clock_{index}")
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        cell.findITerm("A").connect(feed)
        feed = odb.dbNet_create(block, f"late_clock_net_{index}")
        feed.setSigType("CLOCK")
        cell.findITerm("Y").connect(feed)
    clock.connect(feed)


CASES = [
    ("crowded", crowded, "utilization", "utilization_pct"),
    ("fast_flavour", fast_flavour, "vt_mix", "slvt_pct"),
    ("hold_heavy", hold_heavy, "hold_buffers", "hold_buffer_area_pct"),
    ("late_flop", late_flop, "clock", "clock_skew_ps"),
]


def main():
    good, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    for name, make, script, key in CASES:
        db, block = load(good)
        make(db, block)
        odb.write_db(db, os.path.join(folder, f"{name}.odb"))
        print(name, script, key)
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
