from target_common import finish, record, run_target

# LIMITS
# The partition is sized to 54% and held within one point of it, one step of
# the outline's width. Channels between partitions are the specification's
# 12 um at most.
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 12.0
PARTITION_MASTER = "rx_port"


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


# ASAP7 gives fill and decap the same LEF class, and only fill is left out.
def is_fill(master):
    return master.getType() == "CORE_SPACER" and not master.getName().startswith("DECAP")


# PARTITION
# Decap, taps and the SRAMs count, since they hold area that no other cell can
# take.
def partition(block, folder):
    dbu = block.getDbUnitsPerMicron()
    scale = dbu * dbu
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = taps = srams = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        if master.isBlock():
            srams += area(inst)
        elif master.getType() == "CORE_WELLTAP":
            taps += area(inst)
        else:
            cells += area(inst)
    if core_area <= 0:
        raise ValueError("the core has no area")
    utilization = 100.0 * (cells + taps + srams) / core_area
    print(f"cells {cells / scale:.1f} um2, taps {taps / scale:.1f} um2, SRAMs {srams / scale:.1f} um2, "
          f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um = {core_area / scale:.1f} um2")
    low = UTILIZATION - UTILIZATION_TOLERANCE
    high = UTILIZATION + UTILIZATION_TOLERANCE
    return record(folder, "utilization_pct", f"{utilization:.2f}", f"{low:g}..{high:g}", low <= utilization <= high)


# TOP
def notch_box(block):
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() == die.xMax() and box.yMax() == die.yMax():
            return box
    return None


def overlap(a, b):
    width = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    height = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return max(width, 0) * max(height, 0)


def top(block, folder):
    dbu = block.getDbUnitsPerMicron()
    scale = dbu * dbu
    parts = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    if len(parts) != 4:
        raise ValueError(f"{len(parts)} instances of {PARTITION_MASTER}, the plan has 4")
    notch = notch_box(block)
    if notch is None:
        raise ValueError("no blockage at the north-east corner of the die")
    print(f"notch {notch.xMin() / dbu:.3f} {notch.yMin() / dbu:.3f} to {notch.xMax() / dbu:.3f} "
          f"{notch.yMax() / dbu:.3f} um, left out of the top's area and of the channels")

    # Channels between vertically adjacent partitions that share some x range.
    # The spine between the pairs is the top's placement region, not a channel.
    channels = []
    boxes = sorted(((inst.getName(), inst.getBBox()) for inst in parts), key=lambda item: item[1].yMin())
    for index, (low_name, low) in enumerate(boxes):
        above = [(name, box) for name, box in boxes[index + 1:]
                 if min(low.xMax(), box.xMax()) > max(low.xMin(), box.xMin()) and box.yMin() >= low.yMax() - 1]
        if above:
            high_name, high = min(above, key=lambda item: item[1].yMin())
            gap = (high.yMin() - low.yMax()) / dbu
            channels.append(gap)
            print(f"channel {low_name} to {high_name}: {gap:.3f} um")
    overlapping = [f"{a} and {b}" for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
                   if overlap(box_a, box_b) > 0]
    if overlapping:
        print(f"overlapping partitions: {', '.join(overlapping)}")
    if not channels:
        raise ValueError("no two partitions lie one above the other")

    # Top utilization, for information: the top's own cells and taps over the
    # core less the partitions and the notch.
    core = block.getCoreArea()
    free = core.dx() * core.dy() - overlap(core, notch)
    free -= sum(overlap(core, inst.getBBox()) for inst in parts)
    cells = sum(area(inst) for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not is_fill(inst.getMaster()))
    print(f"top utilization {100.0 * cells / free:.2f}%: top cells and taps {cells / scale:.1f} um2 over "
          f"{free / scale:.1f} um2, the core less the four partitions and the notch (not judged)")

    worst = max(channels)
    ok = not overlapping and worst <= CHANNEL_MAX_UM
    return record(folder, "channel_um", f"{worst:.3f}", f"<={CHANNEL_MAX_UM:g}", ok)


def judge(level, block, folder):
    return partition(block, folder) if level == "rx_port" else top(block, folder)


if __name__ == "__main__":
    finish(run_target("Partition utilization, and the channels between partitions at the top.",
                      lambda level: "utilization_pct" if level == "rx_port" else "channel_um", judge))
