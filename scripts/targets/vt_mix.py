import collections
import re

from target_common import finish, record, run_target

# The specification's limit on SLVT cells at each level, as a share of the
# cell count.
SLVT_MAX_PCT = 35.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


# COUNT
# Fill, decap and taps are physical cells without a timing role and are left
# out, as are the SRAMs and the partitions. A partition's cells count at its
# own level.
def count(block):
    flavours = collections.Counter()
    left_out = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            left_out["SRAMs and partitions"] += 1
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            left_out["fill, decap and taps"] += 1
            continue
        match = re.fullmatch(r".*_ASAP7_75t_(L|SL|R|SRAM)", master.getName())
        if not match:
            unknown.append(master.getName())
            continue
        flavours[FLAVOURS[match.group(1)]] += 1
    return flavours, left_out, unknown


def judge(level, block, folder):
    flavours, left_out, unknown = count(block)
    if unknown:
        raise ValueError(f"{len(unknown)} cells of no known flavour, such as {sorted(set(unknown))[:3]}")
    total = sum(flavours.values())
    if not total:
        raise ValueError("no logic cells")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"{name:<8} {flavours[name]:>7} {100.0 * flavours[name] / total:>6.2f}%")
    print(f"{'total':<8} {total:>7}")
    print("left out: " + ", ".join(f"{number} {what}" for what, number in sorted(left_out.items())))
    share = 100.0 * flavours["SLVT"] / total
    return record(folder, "slvt_pct", f"{share:.2f}", f"<={SLVT_MAX_PCT:g}", share <= SLVT_MAX_PCT)


if __name__ == "__main__":
    finish(run_target("Cell count by threshold flavour, against the SLVT limit.", lambda level: "slvt_pct", judge))
