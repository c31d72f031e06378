import argparse
import os
import sys

import odb

LEVELS = ("rx_port", "bremen_rx")


# RECORDS
# One line a target, KEY VALUE LIMIT VERDICT, which the pending list and the
# README take their figures from.
def logic_cells(block):
    """Each logic cell with its area in um2: fill, decap, taps, SRAMs and partitions left out."""
    dbu = block.getDbUnitsPerMicron()
    scale = float(dbu * dbu)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        yield inst, master.getWidth() * master.getHeight() / scale


def record(folder, key, value, limit, ok):
    os.makedirs(folder, exist_ok=True)
    verdict = "PASS" if ok else "FAIL"
    with open(os.path.join(folder, f"{key}.txt"), "w") as handle:
        handle.write(f"{key} {value} {limit} {verdict}\n")
    print(f"{verdict} {key} {value} (limit {limit})")
    return ok


# DATABASE
def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return chip.getBlock()


# ENTRY POINT
# What every target on a database shares: the level and the database from the
# command line, the check that the database holds that level, and a record
# with the value "none" and a failing verdict when the script stops. judge
# takes the level, the block and the record folder and returns the verdict;
# key names the record for a level.
def run_target(description, key, judge):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("database")
    parser.add_argument("--out", help="folder for the record (default build/targets/LEVEL)")
    args = parser.parse_args()
    folder = args.out or os.path.join("build", "targets", args.level)
    print(f"{args.level}: {args.database}")
    try:
        block = load(args.database)
        if block.getName() != args.level:
            raise ValueError(f"{args.database} holds {block.getName()}, not {args.level}")
        ok = judge(args.level, block, folder)
    except Exception as error:
        print(f"the script stopped: {type(error).__name__}: {error}")
        record(folder, key(args.level), "none", "-", False)
        ok = False
    return 0 if ok else 1


# openroad -python turns sys.exit into a traceback, so the status is set
# directly.
def finish(status):
    sys.stdout.flush()
    os._exit(status)
