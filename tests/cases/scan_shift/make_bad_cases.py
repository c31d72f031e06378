import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from scan_shift_chains import Netlist  # noqa: E402

# Each case breaks the scan path of a good rx_port netlist in one place and
# names a line that the scan shift check must then print. Chains are taken
# from the good netlist's trace.


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, master, name):
    match = re.search(r"^ " + re.escape(master) + r" " + re.escape(escaped(name)) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {name} of {master}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def set_pin(text, master, name, pin, value):
    start, end = instance_span(text, master, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*\)", f".{pin}({value})", statement)
    if count != 1:
        raise ValueError(f"{name} has no single pin {pin}")
    return text[:start] + changed + text[end:]


def cut_si(text, netlist, chains):
    # The 100th flop of chain 0 loses its scan input.
    name = chains[0]["members"][99]
    return set_pin(text, netlist.instances[name][0], name, "SI", "")


def skipped_flop(text, netlist, chains):
    # The 201st flop of chain 1 takes the scan input of the 200th, which then
    # drives nothing on the chain and drops out of it.
    before = chains[1]["members"][199]
    name = chains[1]["members"][200]
    master, pins = netlist.instances[before]
    return set_pin(text, netlist.instances[name][0], name, "SI", escaped(pins["SI"][0]).strip())


def gate_without_test_enable(text, netlist, chains):
    # The clock gate with the most flops behind it loses its test enable, so
    # in shift those flops see an edge only when the gate's function enables
    # them.
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        if "CLK" in pins:
            loads[pins["CLK"][0]] = loads.get(pins["CLK"][0], 0) + 1
    gates = [(loads.get(pins["GCLK"][0], 0), name, master)
             for name, (master, pins) in netlist.instances.items() if master.startswith("ICG")]
    if not gates:
        raise ValueError("no clock gate")
    _, name, master = max(gates)
    return set_pin(text, master, name, "SE", "1'b0")


CASES = [
    ("cut_si", cut_si, "FAIL chain 0: no delay"),
    ("skipped_flop", skipped_flop, "FAIL total:"),
    ("gate_without_test_enable", gate_without_test_enable, "bits wrong"),
]


def main():
    netlist_path, chains_path, folder = sys.argv[1:4]
    with open(netlist_path) as handle:
        text = handle.read()
    with open(chains_path) as handle:
        chains = json.load(handle)["chains"]
    if any(chain is None for chain in chains):
        raise ValueError("the good netlist has a chain that could not be traced")
    netlist = Netlist(netlist_path)
    for name, make, expected in CASES:
        with open(os.path.join(folder, f"{name}.v"), "w") as handle:
            handle.write(make(text, netlist, chains))
        print(f"{name}\t{expected}")


if __name__ == "__main__":
    main()
