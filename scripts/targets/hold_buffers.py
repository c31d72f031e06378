import re

from target_common import finish, logic_cells, record, run_target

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
    cell_area = 0.0
    by_name = by_master = 0
    hold_area = 0.0
    hold_count = 0
    for inst, area in logic_cells(block):
        master = inst.getMaster()
        cell_area += area
        named = bool(HOLD_NAME.fullmatch(inst.getName()))
        delay_cell = bool(HOLD_MASTER.fullmatch(master.getName()))
        if named or delay_cell:
            hold_count += 1
            hold_area += area
            by_name += named
            by_master += delay_cell
    return cell_area, hold_count, hold_area, by_name, by_master


def judge(level, block, folder):
    cell_area, hold_count, hold_area, by_name, by_master = measure(block)
    if cell_area <= 0:
        raise ValueError("no logic cells")
    print(f"hold cells {hold_count} ({by_name} named hold<N>, {by_master} HB delay cells), "
          f"{hold_area:.2f} um2 of {cell_area:.2f} um2 cell area")
    share = 100.0 * hold_area / cell_area
    return record(folder, "hold_buffer_area_pct", f"{share:.2f}", f"<{HOLD_MAX_PCT:g}", share < HOLD_MAX_PCT)


if __name__ == "__main__":
    finish(run_target("Hold buffer area as a share of the cell area.", lambda level: "hold_buffer_area_pct", judge))
