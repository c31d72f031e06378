import argparse
import os
import sys

import odb

# Each case breaks one target in a copy of a good bremen_rx database and names
# the script and the record that must then fail. A top without a clock tree
# first gets one buffer a tap at the centre between the pairs, which gives
# four equal taps, the case's good input.

PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def add_buffer(db, block, master, name, location, input_net):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(input_net)
    net = odb.dbNet_create(block, f"{name}_out")
    net.setSigType("CLOCK")
    inst.findITerm("Y").connect(net)
    return net


def tap_pin(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise ValueError(f"no instance {name}")
    pin = inst.findITerm("clk")
    if pin is None or pin.getNet() is None:
        raise ValueError(f"{name}/clk is not connected")
    return pin


# TAPS
def balanced_taps(db, block):
    pins = [tap_pin(block, name) for name in PARTITIONS]
    centres = [pin.getAvgXY()[1:] for pin in pins]
    centre = (sum(x for x, _ in centres) // 4, sum(y for _, y in centres) // 4)
    clock = block.findBTerm("clk").getNet()
    for name, pin in zip(PARTITIONS, pins):
        pin.disconnect()
        pin.connect(add_buffer(db, block, "BUFx12_ASAP7_75t_L", f"tap_{name}", centre, clock))


# Two delay cells in front of u_port3's tap make it about 100 ps late at the
# slow corner.
def late_tap(db, block):
    pin = tap_pin(block, "u_port3")
    feed = pin.getNet()
    location = pin.getAvgXY()[1:]
    pin.disconnect()
    for index in range(2):
        feed = add_buffer(db, block, "HB4xp67_ASAP7_75t_L", f"late_tap_{index}", location, feed)
    pin.connect(feed)


# CHANNEL
# The north pair moves up by one y step of 8.64 um, which doubles the channel.
def wide_channel(db, block):
    step = round(8.64 * block.getDbUnitsPerMicron())
    for name in ("u_port2", "u_port3"):
        inst = block.findInst(name)
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + step)
        inst.setPlacementStatus(status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("folder")
    parser.add_argument("--balance", action="store_true", help="give the taps one buffer each first")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    db, block = load(args.database)
    wide_channel(db, block)
    odb.write_db(db, os.path.join(args.folder, "wide_channel.odb"))
    print("wide_channel utilization channel_um")

    db, block = load(args.database)
    if args.balance:
        balanced_taps(db, block)
    odb.write_db(db, os.path.join(args.folder, "taps_good.odb"))
    late_tap(db, block)
    odb.write_db(db, os.path.join(args.folder, "late_tap.odb"))
    print("late_tap clock clock_tap_spread_ps")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
