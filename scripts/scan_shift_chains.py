import argparse
import json
import math
import os
import re
import sys

# Scan flops have only QN (ASAP7 SDFH), so every stage inverts. A chain may
# also pass through repair buffers and inverters, and at the top through the
# partitions' own chains.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_\w+$")
PARTITION = "rx_port"


class NetlistError(Exception):
    pass


# NETLIST READER
# Reads the flat Verilog that OpenROAD writes: one module, declarations,
# assigns and instances with named pins, and concatenations on bus pins.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){},;.=\[\]:]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"cannot read '{skipped.strip()[:40]}'")
        position = match.end()
        yield match.group(0)


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def statements(text):
    current = []
    for token in tokens(text):
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if any(token != "endmodule" for token in current):
        raise NetlistError("text after the last statement")


def expression_bits(items):
    # A pin expression as a list of net names, most significant bit first.
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            raise NetlistError(f"unclosed concatenation {' '.join(items[:4])}")
        bits = []
        for item in items[1:-1]:
            if item != ",":
                bits.append(net_name(item))
        return bits
    if len(items) != 1:
        raise NetlistError(f"unexpected pin expression {' '.join(items)}")
    return [net_name(items[0])]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in statements(text):
            self.read_statement(statement)
        if self.module is None:
            raise NetlistError(f"no module in {path}")

    def read_statement(self, items):
        head = items[0]
        if head == "module":
            if self.module is not None:
                raise NetlistError("more than one module")
            self.module = net_name(items[1])
        elif head in ("input", "output", "inout"):
            width = 1
            rest = items[1:]
            if rest[0] == "[":
                width = int(rest[1]) - int(rest[3]) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.ports[net_name(name)] = (head, width)
        elif head == "wire":
            pass
        elif head == "assign":
            if len(items) != 4 or items[2] != "=":
                raise NetlistError(f"unexpected assign {' '.join(items)}")
            self.aliases[net_name(items[1])] = net_name(items[3])
        elif head == "endmodule":
            pass
        else:
            self.read_instance(items)

    def read_instance(self, items):
        master, name = items[0], net_name(items[1])
        if items[2] != "(" or items[-1] != ")":
            raise NetlistError(f"cannot read instance {name}")
        pins = {}
        body = items[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"cannot read the pins of {name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = expression_bits(body[index + 3:end])
            index = end + 1
        self.instances[name] = (master, pins)


# CONNECTIVITY
def pin_bits(pins, pin, width):
    # Bit k of a pin, where the pin's expression lists the bits MSB first.
    bits = pins.get(pin, [])
    if len(bits) != width:
        return None
    return {width - 1 - k: net for k, net in enumerate(bits)}


def loads_by_net(netlist):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if master == PARTITION and pin == "scan_in":
                for bit, net in (pin_bits(pins, pin, len(bits)) or {}).items():
                    loads.setdefault(net, []).append((name, f"scan_in[{bit}]"))
            elif len(bits) == 1:
                loads.setdefault(bits[0], []).append((name, pin))
    for target, source in netlist.aliases.items():
        loads.setdefault(source, []).append(("=", target))
    return loads


def output_net(netlist, name, pin):
    master, pins = netlist.instances[name]
    if master == PARTITION:
        bit = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
        bits = pin_bits(pins, "scan_out", len(pins.get("scan_out", [])))
        if bits is None or bit not in bits:
            raise NetlistError(f"{name} has no scan_out[{bit}]")
        return bits[bit]
    for out in ("QN", "Q", "Y", "GCLK"):
        if out in pins:
            return pins[out][0]
    raise NetlistError(f"{name} ({master}) has no output pin")


def next_stage(netlist, loads, net, chain_out):
    # Follows one net through buffers and inverters to the next chain stage.
    # Returns (kind, name, pin, inversions) where kind is flop, lockup,
    # partition or out.
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == chain_out:
            found.append(("out", current, "", inversions))
        for name, pin in loads.get(current, []):
            if name == "=":
                pending.append((pin, inversions))
                continue
            master = netlist.instances[name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, pin, inversions))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", name, pin, inversions))
            elif master == PARTITION and pin.startswith("scan_in"):
                found.append(("partition", name, pin, inversions))
            elif BUFFER.match(master) and pin == "A":
                pending.append((output_net(netlist, name, pin), inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((output_net(netlist, name, pin), inversions + 1))
    return found


def enable_nets(netlist, loads, port):
    # Nets that carry the scan enable through repair buffers, true or
    # inverted.
    parity = {}
    pending = [(port, 0)]
    while pending:
        net, inverted = pending.pop()
        if net in parity:
            continue
        parity[net] = inverted
        for name, pin in loads.get(net, []):
            if name == "=":
                pending.append((pin, inverted))
                continue
            master = netlist.instances[name][0]
            if pin == "A" and BUFFER.match(master):
                pending.append((output_net(netlist, name, pin), inverted))
            elif pin == "A" and INVERTER.match(master):
                pending.append((output_net(netlist, name, pin), 1 - inverted))
    return {net for net, inverted in parity.items() if inverted == 0}


def trace(netlist, loads, enables, chain, partitions):
    chain_in = f"scan_in[{chain}]"
    chain_out = f"scan_out[{chain}]"
    members = []
    length = 0
    inversions = 0
    net = chain_in
    visited = set()
    while True:
        found = next_stage(netlist, loads, net, chain_out)
        if not found:
            raise NetlistError(f"net {net} after {len(members)} stages reaches no scan input and no {chain_out}")
        if len(found) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
            raise NetlistError(f"net {net} after {len(members)} stages fans out to {names}")
        kind, name, pin, steps = found[0]
        inversions += steps
        if kind == "out":
            break
        if name in visited and kind != "partition":
            raise NetlistError(f"chain loops at {name}")
        visited.add(name)
        if kind == "flop":
            enable = netlist.instances[name][1].get("SE", ["nothing"])[0]
            if enable not in enables:
                raise NetlistError(f"{name} has SE on {enable}, which scan_en does not drive")
            members.append(name)
            length += 1
            inversions += 1
        elif kind == "lockup":
            members.append(name)
        elif kind == "partition":
            bit = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            if partitions is None or bit >= len(partitions["chains"]):
                raise NetlistError(f"no traced chain {bit} for the partition {name}")
            part = partitions["chains"][bit]
            members.append(f"{name}/{pin}")
            length += part["length"]
            inversions += part["inversions"]
        net = output_net(netlist, name, pin)
    return {"chain": chain, "length": length, "inversions": inversions, "members": members}


# GENERATED MODELS
def write_clock_gates(netlist, path):
    masters = sorted({master for master, _ in netlist.instances.values() if CLOCK_GATE.match(master)})
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_shift_chains.py: the netlist's clock gates on one model.\n")
        for master in masters:
            handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n")
            handle.write("  scan_shift_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
            handle.write("endmodule\n\n")
    return masters


def write_partition_model(partition_netlist, partition_chains, path):
    # The top's partitions become shift registers of their traced lengths,
    # with the partition netlist's own ports so that the instances bind.
    ports = partition_netlist.ports
    lengths = [chain["length"] for chain in partition_chains["chains"]]
    inversions = [chain["inversions"] % 2 for chain in partition_chains["chains"]]
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_shift_chains.py from the partition's netlist.\n")
        handle.write(f"module {PARTITION} (\n")
        declarations = []
        for name, (direction, width) in ports.items():
            bus = f"[{width - 1}:0] " if width > 1 else ""
            declarations.append(f"  {direction} logic {bus}{name}")
        handle.write(",\n".join(declarations))
        handle.write("\n);\n\n")
        for bit, (length, inverted) in enumerate(zip(lengths, inversions)):
            handle.write(f"  logic [{length - 1}:0] chain{bit};\n\n")
            handle.write("  always_ff @(posedge clk) begin\n")
            handle.write(f"    if (scan_en) chain{bit} <= {{chain{bit}[{length - 2}:0], scan_in[{bit}]}};\n")
            handle.write("  end\n\n")
            handle.write(f"  assign scan_out[{bit}] = chain{bit}[{length - 1}] ^ 1'b{inverted};\n\n")
        for name, (direction, width) in ports.items():
            if direction == "output" and name != "scan_out":
                handle.write(f"  assign {name} = '0;\n")
        handle.write("\nendmodule\n")


def write_bench_parameters(chains, flops, results, path):
    bound = max([result["length"] for result in results if result] + [math.ceil(flops / chains)])
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_shift_chains.py from the traced chains.\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int FLOPS = {flops};\n")
        handle.write(f"localparam int BOUND = {bound};\n")
        lengths = ", ".join(str(result["length"]) if result else "-1" for result in results)
        inverted = ", ".join(str(result["inversions"] % 2) if result else "0" for result in results)
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", help="the partition's netlist, for a top")
    parser.add_argument("--partition-chains", help="the partition's chains.json, for a top")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    partitions = None
    if args.partition_chains:
        with open(args.partition_chains) as handle:
            partitions = json.load(handle)

    # CHAINS
    failed = 0
    results = []
    loads = loads_by_net(netlist)
    enables = enable_nets(netlist, loads, "scan_en")
    for chain in range(args.chains):
        try:
            result = trace(netlist, loads, enables, chain, partitions)
            through = [member.split("/")[0] for member in result["members"] if "/" in member]
            where = f" through {', '.join(through)}" if through else ""
            print(f"TRACE chain {chain}: {result['length']} stages{where}, {result['inversions']} inversions")
        except NetlistError as error:
            print(f"FAIL chain {chain}: trace: {error}")
            result = None
            failed += 1
        results.append(result)

    # COVERAGE
    # Every scan flop must sit on exactly one chain, and the partitions'
    # chains count with their traced lengths.
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    partition_count = sum(1 for master, _ in netlist.instances.values() if master == PARTITION)
    expected = len(scan_flops)
    if partitions:
        expected += partition_count * sum(chain["length"] for chain in partitions["chains"])
    placed = {}
    for result in results:
        for member in (result or {}).get("members", []):
            placed[member] = placed.get(member, 0) + 1
    missing = [name for name in scan_flops if placed.get(name, 0) == 0]
    doubled = [name for name, count in placed.items() if count > 1]
    if None in results:
        print(f"FAIL coverage: not judged, since a chain could not be traced ({expected} scan stages in the netlist)")
        failed += 1
    elif missing or doubled:
        names = ", ".join((missing + doubled)[:3])
        print(f"FAIL coverage: {len(missing)} scan flops on no chain and {len(doubled)} on two ({names})")
        failed += 1
    else:
        print(f"PASS coverage: all {len(scan_flops)} scan flops on one chain each")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"module": netlist.module, "scan_flops": len(scan_flops), "stages": expected,
                   "chains": results}, handle, indent=1)
    masters = write_clock_gates(netlist, os.path.join(args.out, "clock_gates.sv"))
    print(f"clock gate masters: {' '.join(masters) if masters else 'none'}")
    write_bench_parameters(args.chains, expected, results, os.path.join(args.out, "chains.svh"))
    if args.partition:
        try:
            partition_netlist = Netlist(args.partition)
        except (NetlistError, OSError) as error:
            print(f"FAIL partition netlist: {error}")
            return 1
        write_partition_model(partition_netlist, partitions, os.path.join(args.out, "partition_model.sv"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
