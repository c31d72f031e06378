import os
import re
import shutil
import sys

# Each case copies the RTL and removes the reset of one control register,
# and names the line that the reset check must then print.
CASES = [
    ("transmit_ack_valid", "transmit_station.sv", "tx_ack_valid", "unknown tx0_ack_valid"),
    ("apb_ready", "apb_bridge.sv", "ready", "unknown apb_pready"),
]


def remove_reset(path, register):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*" + re.escape(register) + r"\s*<= 1'b0;\n", re.M)
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise ValueError(f"{path}: {len(matches)} reset assignments of {register}, expected exactly one")
    with open(path, "w") as handle:
        handle.write(pattern.sub("", text))


def main():
    source, folder = sys.argv[1:3]
    for name, file, register, expected in CASES:
        copy = os.path.join(folder, name, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(source, copy)
        remove_reset(os.path.join(copy, file), register)
        print(f"{name}\t{expected}")


if __name__ == "__main__":
    main()
