import argparse
import collections
import os
import re
import sys

import odb

from target_common import load, record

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


def main():
    parser = argparse.ArgumentParser(description="Cell count by threshold flavour, against the SLVT limit.")
    parser.add_argument("level", choices=["rx_port", "bremen_rx"])
    parser.add_argument("database")
    parser.add_argument("--out", help="folder for the record (default build/targets/LEVEL)")
    args = parser.parse_args()
    folder = args.out or os.path.join("build", "targets", args.level)
    key = "slvt_pct"
    print(f"{args.level}: {args.database}")
    try:
        block = load(args.database)
        if block.getName() != args.level:
            raise ValueError(f"{args.database} holds {block.getName()}, not {args.level}")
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
        ok = record(folder, key, f"{share:.2f}", f"<={SLVT_MAX_PCT:g}", share <= SLVT_MAX_PCT)
    except Exception as error:
        print(f"the script stopped: {type(error).__name__}: {error}")
        record(folder, key, "none", "-", False)
        ok = False
    return 0 if ok else 1


# openroad -python turns sys.exit into a traceback, so the status is set
# directly.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
