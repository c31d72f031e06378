import os
import sys

import odb

# Each case breaks the spare cells in a copy of a good database in one way.
# The lines written name each case and the record that must fail.


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def spare(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise ValueError(f"no {name} in the good database")
    return inst


# A whole group is gone, its tie net too. A held net or cell must be freed
# before it is changed (ODB-0362, ODB-0372).
def missing_group(block):
    net = block.findNet("spare_0_low")
    net.setDoNotTouch(False)
    for inst in list(block.getInsts()):
        if inst.getName().startswith("spare_0_"):
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


# One input leaves the tie and floats.
def untied_input(block):
    net = block.findNet("spare_1_low")
    gate = spare(block, "spare_1_nand2_0")
    net.setDoNotTouch(False)
    gate.setDoNotTouch(False)
    gate.findITerm("A").disconnect()
    gate.setDoNotTouch(True)
    net.setDoNotTouch(True)


# A gate has lost its dont_touch and been resized.
def resized_gate(block):
    inst = spare(block, "spare_2_xor2")
    inst.setDoNotTouch(False)
    if not inst.swapMaster(block.getDataBase().findMaster("XOR2x1_ASAP7_75t_L")):
        raise ValueError("spare_2_xor2 could not be resized")


# The flop's clock pin is off the tree.
def free_clock(block):
    spare(block, "spare_3_flop").findITerm("CLK").disconnect()


CASES = [missing_group, untied_input, resized_gate, free_clock]


def main():
    good, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    for case in CASES:
        db, block = load(good)
        case(block)
        odb.write_db(db, os.path.join(folder, f"{case.__name__}.odb"))
        print(f"{case.__name__} spare_groups")


# openroad -python turns sys.exit into a traceback, so the status is set
# directly.
if __name__ == "__main__":
    try:
        main()
        status = 0
    except Exception as error:
        print(f"{type(error).__name__}: {error}", file=sys.stderr)
        status = 1
    sys.stdout.flush()
    os._exit(status)
