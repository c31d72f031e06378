import os

import odb


# RECORDS
# One line a target, KEY VALUE LIMIT VERDICT, which the pending list and the
# README take their figures from.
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
