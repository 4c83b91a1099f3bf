#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Trace scan chains through a gate netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ======================================================================
# Cell roles
# ======================================================================

# Cells that pass a scan bit on unchanged or inverted, by input and output pin
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyg)_?\w*$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_(s?lgcp)_\w+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# ======================================================================
# Netlist reader
# ======================================================================

class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.port_nets = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first


def strip(name):
    return name[1:] if name.startswith("\\") else name


# Name, bit select, constant or concatenation
def read_reference(tokens, position):
    token = tokens[position]
    if token == "{":
        names = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            name, position = read_reference(tokens, position)
            names.append(name)
        return names, position + 1
    name = strip(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        end = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:end]) + "]"
        position = end + 1
    return name, position


def read_netlist(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    inside = False
    pending = []

    while position < len(tokens):
        token = tokens[position]

        # Module boundaries
        if token == "module":
            inside = strip(tokens[position + 1]) == top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            inside = False
            position += 1
            continue
        if not inside:
            position += 1
            continue

        # Port and net declarations
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                close = words.index("]")
                msb, lsb = int(words[1]), int(words[3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                words = words[close + 1:]
            if token in ("input", "output", "inout"):
                for word in words:
                    if word == ",":
                        continue
                    base = strip(word)
                    names = [f"{base}[{bit}]" for bit in width] if width else [base]
                    for name in names:
                        netlist.ports[name] = token
            position = end + 1
            continue

        # Continuous assignments alias two nets
        if token == "assign":
            left, position = read_reference(tokens, position + 1)
            right, position = read_reference(tokens, position + 1)
            pending.append((left, right))
            position = tokens.index(";", position) + 1
            continue

        # Cell instance: type, parameters, name, named pin list
        cell_type = strip(token)
        position += 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = strip(tokens[position])
        position += 1
        pins = {}
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    pins[pin] = None
                else:
                    pins[pin], position = read_reference(tokens, position)
                position += 1
            else:
                position += 1
        position = tokens.index(";", position) + 1
        netlist.cells[name] = (cell_type, pins)

    for left, right in pending:
        if isinstance(left, str) and isinstance(right, str):
            netlist.join(left, right)
        elif isinstance(left, list) and isinstance(right, list) and len(left) == len(right):
            for first, second in zip(left, right):
                netlist.join(first, second)

    for name, (cell_type, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                net = netlist.find(net)
                pins[pin] = net
                netlist.loads.setdefault(net, []).append((name, pin))
                if pin in ("X", "Y", "GCLK", "Q"):
                    netlist.drivers[net] = name
    for port, direction in netlist.ports.items():
        netlist.port_nets.setdefault(netlist.find(port), []).append((port, direction))
    return netlist


# ======================================================================
# Tracing
# ======================================================================

def output_pin(cell_type):
    if BUFFER_CELLS.match(cell_type):
        return "X", False
    if INVERTER_CELLS.match(cell_type):
        return "Y", True
    return None, False


# Scan inputs and output ports behind buffers and inverters
def follow(netlist, net):
    reached = []
    frontier = [(netlist.find(net), False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, direction in netlist.port_nets.get(net, []):
            if direction == "output":
                reached.append(("port", port, inverted))
        for cell, pin in netlist.loads.get(net, []):
            cell_type, pins = netlist.cells[cell]
            if pin == "SCD":
                reached.append(("flop", cell, inverted))
                continue
            out, flips = output_pin(cell_type)
            if out and pin == "A" and pins.get(out):
                frontier.append((pins[out], inverted ^ flips))
    return reached


# Input port ahead of buffers, inverters and clock gates
def source_port(netlist, net, through_gates):
    for depth in range(4096):
        if net is None:
            return None
        inputs = [port for port, direction in netlist.port_nets.get(net, []) if direction == "input"]
        if inputs:
            return inputs[0]
        if net not in netlist.drivers:
            return None
        cell_type, pins = netlist.cells[netlist.drivers[net]]
        if CLOCK_GATE_CELLS.match(cell_type) and through_gates:
            net = pins.get("CLK")
        elif output_pin(cell_type)[0]:
            net = pins.get("A")
        else:
            return None
    return None


def trace_chains(netlist, count):
    chains = []
    faults = []
    on_chain = set()
    flops = [name for name, (cell_type, pins) in netlist.cells.items() if "SCD" in pins]
    clock_of = {}
    enable_of = {}

    for chain in range(count):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        members = []
        inverted = False
        net = scan_in
        fault = None
        while True:
            reached = follow(netlist, net)
            targets = [item for item in reached if item[0] == "flop" or item[1] == scan_out]
            if len(targets) != 1:
                names = ", ".join(item[1] for item in targets) or "nothing"
                fault = f"chain {chain} branches or stops after {len(members)} flops (reaches {names})"
                break
            kind, name, flips = targets[0]
            inverted ^= flips
            if kind == "port":
                break
            if name in on_chain:
                fault = f"chain {chain} loops back to {name}"
                break
            on_chain.add(name)
            members.append(name)
            net = netlist.cells[name][1].get("Q")
            if not net:
                fault = f"chain {chain} stops at {name}, whose Q is open"
                break
        chains.append((members, inverted))
        if fault:
            faults.append(fault)

    # Scan enables and clocks of the chained flops
    cache = {}
    for members, inverted in chains:
        for name in members:
            pins = netlist.cells[name][1]
            for pin, through_gates in (("SCE", False), ("CLK", True)):
                net = pins.get(pin)
                if (net, through_gates) not in cache:
                    cache[(net, through_gates)] = source_port(netlist, net, through_gates) if net else None
            clock_of[name] = cache[(pins.get("CLK"), True)]
            enable_of[name] = cache[(pins.get("SCE"), False)]
    for chain, (members, inverted) in enumerate(chains):
        stray = [name for name in members if enable_of[name] != "scan_en"]
        if stray:
            faults.append(f"chain {chain}: {len(stray)} flops without scan_en on SCE, first {stray[0]}")
        clocks = sorted({str(clock_of[name]) for name in members})
        if len(clocks) > 1:
            faults.append(f"chain {chain} mixes clocks {' '.join(clocks)}")

    unchained = [name for name in flops if name not in on_chain]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    return chains, clock_of, faults


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="clogher_odm")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="write chain lengths for the testbench")
    parser.add_argument("--inversions", help="write chain inversions for the testbench")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    chains, clock_of, faults = trace_chains(netlist, args.chains)

    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  {'inverted':<8}  first flop")
    for chain, (members, inverted) in enumerate(chains):
        clock = clock_of.get(members[0], "none") if members else "none"
        first = members[0] if members else "-"
        print(f"{chain:>5}  {str(clock):<9} {len(members):>6}  {'yes' if inverted else 'no':<8}  {first}")
    print(f"total  {sum(len(members) for members, inverted in chains)} flops on {args.chains} chains")

    if args.lengths:
        with open(args.lengths, "w") as out:
            for members, inverted in chains:
                out.write(f"{len(members):x}\n")
    if args.inversions:
        with open(args.inversions, "w") as out:
            for members, inverted in chains:
                out.write(f"{int(inverted):x}\n")

    for fault in faults:
        print(f"fault: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
