#!/usr/bin/env python3
import re
import sys

# A copy of the top's netlist in which 60 buffers delay the data input of one
# core flop, about 1 ns at the slow corner, so that flat timing must miss
# setup.
CHAIN = 60
BUFFER = "BUFx2_ASAP7_75t_L"


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    start = text.find("module bremen_rx ")
    end = text.find("\nendmodule", start)
    if start < 0 or end < 0:
        raise ValueError(f"{source} has no module bremen_rx")

    # The first scan flop on clk whose data comes from logic, not from a port.
    flop = re.compile(r"SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\(([^;]*?)\);", re.S)
    chosen = None
    for match in flop.finditer(text, start, end):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
        data = pins.get("D", "")
        if "apb" in pins.get("CLK", "") or not re.fullmatch(r"_\d+_|net\d+", data):
            continue
        chosen = (match, data)
        break
    if chosen is None:
        raise ValueError("no core flop with its data from logic")
    match, data = chosen

    wires = [f"late_data_{index}" for index in range(CHAIN)]
    lines = [f" wire {name};" for name in wires]
    feed = data
    for index, name in enumerate(wires):
        lines.append(f" {BUFFER} late_data_buffer_{index} (.A({feed}), .Y({name}));")
        feed = name
    body = match.group(0).replace(f".D({data})", f".D({feed})")
    text = text[:match.start()] + body + text[match.end():end] + "\n" + "\n".join(lines) + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{match.group(1)} takes its data through {CHAIN} buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
