#!/usr/bin/env python3
# Usage: scripts/scan_shift_trace.py NETLIST PLUSARGS_FILE
# Exit status 1 on a chain fault, 2 when the netlist cannot be read.

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
CLOCK_OF_CHAIN = ["clk"] * 15 + ["pclk"]
BALANCE = 0.05  # clk chains within 5% of their mean length

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
FIRST_STAGE = re.compile(r"(sync|release)_stage1")

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?"
    r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|//[^\n]*|/\*.*?\*/"
    r"|\S",
    re.S,
)


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.cells = {}  # instance -> cell type
        self.pins = {}  # instance -> {pin: net}
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.driver = {}  # net -> (instance, pin)
        self.inputs = set()
        self.outputs = set()
        self.parse(tokens)

    def parse(self, tokens):
        position = tokens.index("module")
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position)
            elif word == "assign":
                end = tokens.index(";", position)
                if end != position + 4 or tokens[position + 2] != "=":
                    raise ValueError(f"assign not of one net: {' '.join(tokens[position:end])}")
                self.connect(f"assign_{position}", "assign",
                             {"Y": net_name(tokens[position + 1]), "A": net_name(tokens[position + 3])})
                position = end + 1
            else:
                position = self.instance(tokens, position)

    def declaration(self, tokens, position):
        kind = tokens[position]
        end = tokens.index(";", position)
        words = tokens[position + 1:end]
        low = high = None
        if len(words) > 4 and words[0] == "[" and words[2] == ":":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = net_name(word)
            bits = [name] if low is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
        return end + 1

    def instance(self, tokens, position):
        cell = tokens[position]
        name = net_name(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise ValueError(f"cannot read instance {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"positional connection in {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(net_name(tokens[position]))
                position += 1
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
        if tokens[position + 1] != ";":
            raise ValueError(f"cannot read end of instance {name}")
        self.connect(name, cell, pins)
        return position + 2

    def connect(self, name, cell, pins):
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if "'" in net:
                continue
            if is_output(cell, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def is_output(cell, pin):
    if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
        return pin == "Y"
    if CLOCK_GATE.match(cell):
        return pin == "GCLK"
    return pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "rdata_out")


def repeater(cell):
    return cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell)


# Unused spare flops: every input on a net that a tie cell drives, and the
# output open or on a net without a load. A spare with any other connection
# is held to the rules of every flop.
def unused_spares(netlist):
    spares = set()
    for name, cell in netlist.cells.items():
        if not FLOP.match(cell):
            continue
        inputs = {"CLK", "D", "SE", "SI"} if SCAN_FLOP.match(cell) else {"CLK", "D"}
        pins = netlist.pins[name]
        if not inputs <= set(pins):
            continue
        tied = True
        for pin, net in pins.items():
            if is_output(cell, pin):
                tied = tied and not netlist.loads.get(net) and net not in netlist.outputs
            else:
                driver = netlist.driver.get(net)
                tied = tied and driver is not None and bool(TIE.match(netlist.cells[driver[0]]))
        if tied:
            spares.add(name)
    return spares


# Scan inputs and scan_out ports reached from net through repeaters.
def fan_out(netlist, net):
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs and current.startswith("scan_out["):
            reached.append(("port", current, inversions))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if FLOP.match(cell) and pin == "SI":
                reached.append(("flop", instance, inversions))
            elif repeater(cell) and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output:
                    stack.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return reached


# Clock port behind net through repeaters and clock gates, marked when an
# odd number of inverters lies on the way.
def clock_root(netlist, net, cache):
    path = []
    root = None
    inversions = 0
    while root is None:
        if net in cache:
            root, inverted = cache[net]
            inversions += inverted
            break
        path.append((net, inversions))
        if net in netlist.inputs:
            root = net
            break
        driver = netlist.driver.get(net)
        if driver is None:
            root = f"undriven net {net}"
            break
        instance, _ = driver
        cell = netlist.cells[instance]
        if repeater(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = netlist.pins[instance].get("A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[instance].get("CLK")
        else:
            root = f"{cell} {instance}"
            break
        if net is None:
            root = f"unconnected input of {instance}"
    for step, before in path:
        cache[step] = (root, (inversions - before) % 2)
    return root if inversions % 2 == 0 else f"inverted {root}"


def trace(netlist):
    failures = []
    chains = []
    on_chain = {}
    clocks = {}
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        net = port_in
        problem = None
        if port_in not in netlist.inputs or port_out not in netlist.outputs:
            problem = f"no port {port_in} or {port_out}"
        while problem is None:
            reached = fan_out(netlist, net)
            ports = [r for r in reached if r[0] == "port"]
            nexts = [r for r in reached if r[0] == "flop"]
            where = flops[-1] if flops else port_in
            if len(nexts) > 1 or (nexts and ports):
                names = ", ".join(r[1] for r in nexts + ports)
                problem = f"forks after {where} to {names}"
            elif nexts:
                flop = nexts[0][1]
                if flop in on_chain:
                    problem = f"reaches {flop} again, already on chain {on_chain[flop]}"
                    break
                on_chain[flop] = chain
                flops.append(flop)
                inversions += nexts[0][2]
                net = netlist.pins[flop].get("QN")
                if net is None:
                    problem = f"{flop} has no QN net"
            elif ports:
                if ports[0][1] != port_out:
                    problem = f"ends on {ports[0][1]} after {len(flops)} flops"
                else:
                    inversions += ports[0][2] + len(flops)
                break
            else:
                problem = f"stops after {where} ({len(flops)} flops) without reaching {port_out}"
        if problem:
            failures.append(f"FAIL: chain {chain} {problem}")
            chains.append(None)
            continue

        roots = {}
        for flop in flops:
            root = clock_root(netlist, netlist.pins[flop].get("CLK"), clocks)
            roots.setdefault(root, []).append(flop)
        expected = CLOCK_OF_CHAIN[chain]
        wrong = {root: members for root, members in roots.items() if root != expected}
        for root, members in wrong.items():
            failures.append(f"FAIL: chain {chain} holds {len(members)} flops clocked from {root}, "
                            f"expected {expected} (first {members[0]})")
        if FIRST_STAGE.search(flops[-1]):
            failures.append(f"FAIL: chain {chain} ends on synchronizer first stage {flops[-1]}")
        for flop in flops:
            if not SCAN_FLOP.match(netlist.cells[flop]):
                failures.append(f"FAIL: chain {chain} holds {netlist.cells[flop]} {flop}, not a scan flop")
        chains.append({"flops": flops, "invert": inversions % 2, "clock": "/".join(sorted(roots))})

    # COVERAGE AND BALANCE
    all_flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell)]
    spares = unused_spares(netlist)
    missing = [name for name in all_flops if name not in on_chain and name not in spares]
    if missing:
        failures.append(f"FAIL: {len(missing)} of {len(all_flops)} flops on no chain "
                        f"(first {', '.join(missing[:3])})")
    clk_lengths = {c: len(chains[c]["flops"]) for c in range(15) if chains[c]}
    if clk_lengths:
        mean = sum(clk_lengths.values()) / len(clk_lengths)
        for chain, length in clk_lengths.items():
            if abs(length - mean) > BALANCE * mean:
                failures.append(f"FAIL: chain {chain} holds {length} flops, clk chains average {mean:.0f}")
    return chains, failures, len(all_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read {args.netlist}: {error}")
        return 2
    chains, failures, flop_count = trace(netlist)

    print(f"{'chain':<6} {'clock':<6} {'flops':>6} {'invert':>6}  {'first':<50} last")
    with open(args.plusargs, "w") as handle:
        for chain, entry in enumerate(chains):
            if entry is None:
                print(f"{chain:<6} {'-':<6} {'-':>6} {'-':>6}  not traced")
                continue
            flops = entry["flops"]
            print(f"{chain:<6} {entry['clock']:<6} {len(flops):>6} {entry['invert']:>6}  {flops[0]:<50} {flops[-1]}")
            handle.write(f"+length{chain}={len(flops)} +invert{chain}={entry['invert']}\n")
    print(f"{flop_count} flops in the netlist, {sum(len(c['flops']) for c in chains if c)} on traced chains, "
          f"{len(unused_spares(netlist))} unused spare flops counted apart")
    for line in failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
