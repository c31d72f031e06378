import argparse
import os
import re
import sys

import odb

from target_common import load, record

# The specification's limit on hold buffers at each level, as a share of the
# cell area.
HOLD_MAX_PCT = 8.0

# HOLD CELLS
# repair_timing -hold names every buffer that it inserts hold<N>, and the flow
# frees the HB delay cells for hold repair alone. A cell is a hold cell when
# it has either mark, so a hold buffer that setup repair later resized keeps
# counting.
HOLD_NAME = re.compile(r"hold\d+")
HOLD_MASTER = re.compile(r"HB\d+xp67_ASAP7_75t_\w+")


# Cell area is that of the logic cells. Fill, decap, taps, the SRAMs and the
# partitions are left out.
def measure(block):
    dbu = block.getDbUnitsPerMicron()
    scale = float(dbu * dbu)
    cell_area = 0.0
    by_name = by_master = 0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        area = master.getWidth() * master.getHeight() / scale
        cell_area += area
        named = bool(HOLD_NAME.fullmatch(inst.getName()))
        delay_cell = bool(HOLD_MASTER.fullmatch(master.getName()))
        if named or delay_cell:
            hold_count += 1
            hold_area += area
            by_name += named
            by_master += delay_cell
    return cell_area, hold_count, hold_area, by_name, by_master


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area as a share of the cell area.")
    parser.add_argument("level", choices=["rx_port", "bremen_rx"])
    parser.add_argument("database")
    parser.add_argument("--out", help="folder for the record (default build/targets/LEVEL)")
    args = parser.parse_args()
    folder = args.out or os.path.join("build", "targets", args.level)
    key = "hold_buffer_area_pct"
    print(f"{args.level}: {args.database}")
    try:
        block = load(args.database)
        if block.getName() != args.level:
            raise ValueError(f"{args.database} holds {block.getName()}, not {args.level}")
        cell_area, hold_count, hold_area, by_name, by_master = measure(block)
        if cell_area <= 0:
            raise ValueError("no logic cells")
        print(f"hold cells {hold_count} ({by_name} named hold<N>, {by_master} HB delay cells), "
              f"{hold_area:.2f} um2 of {cell_area:.2f} um2 cell area")
        share = 100.0 * hold_area / cell_area
        ok = record(folder, key, f"{share:.2f}", f"<{HOLD_MAX_PCT:g}", share < HOLD_MAX_PCT)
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
