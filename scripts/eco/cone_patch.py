#!/usr/bin/env python3
# Usage: scripts/eco/cone_patch.py --old FINAL.v --new SYNTH.v --liberty DIR --tcl EDIT.tcl --report REPORT.txt
import argparse
import gzip
import hashlib
import pathlib
import random
import re
import sys

# Eight rounds of 4,096 vectors: the first with every leaf at one half. In the
# others each bus (a port or a register bank) holds a small number, with its
# bits from a random position up held at 0 or at 1, so that decodes of an
# address or a count against a constant are reached too.
ROUND = 4096
ROUNDS = 8
WIDTH = ROUND * ROUNDS
MASK = (1 << WIDTH) - 1
ROUND_MASK = (1 << ROUND) - 1
RARE = 0.002  # a reused net must be 1 in at least this share of the vectors, and 0 in as many


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# LIBERTY
# Combinational output functions and the names of sequential cells, from the
# slow-corner files of every flavour.
def read_liberty(folder):
    functions = {}
    sequential = set()
    inputs = {}
    files = sorted(pathlib.Path(folder).glob("*_SS_*.lib*")) + sorted(pathlib.Path(folder).glob("fakeregfile*.lib"))
    if not files:
        fail(f"no Liberty in {folder}")
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)')
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, set())
                    continue
                match = pin_re.match(line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell is None:
                    continue
                if re.match(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                    sequential.add(cell)
                match = re.match(r'^\s*direction\s*:\s*"?(\w+)', line)
                if match and pin and match.group(1) == "input":
                    inputs[cell].add(pin)
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        if cell in sequential or cell.startswith("fakeregfile"):
            continue
        compiled[cell] = {}
        for pin, text in pins.items():
            if "^" in text:
                fail(f"{cell}/{pin}: XOR in a Liberty function is not read ({text})")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if text.strip() in ("0", "1"):
                expression = "MASK" if text.strip() == "1" else "0"
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
            compiled[cell][pin] = (names, compile(expression, f"{cell}/{pin}", "eval"))
    return compiled, sequential, inputs


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.insts = {}  # name -> [master, {pin: net}]
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_to(self, symbol):
        while self.next() != symbol:
            pass

    def declare(self, kind):
        bounds = None
        if self.peek() == "wire":
            self.next()
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.next()
            lsb = int(self.next())
            self.next()
            bounds = (msb, lsb)
        while True:
            name = self.next()
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output"):
                bits = self.expand(name, None)
                (self.inputs if kind == "input" else self.outputs).extend(bits)
            if self.next() == ";":
                break

    def expand(self, name, index):
        if index is not None:
            return [f"{name}[{bit}]" for bit in index]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0")
            number = int(digits, base)
            return ["<1>" if (number >> bit) & 1 else "<0>" for bit in range(int(size) - 1, -1, -1)]
        index = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.next()
            step = -1 if high >= low else 1
            index = list(range(high, low + step, step))
        return self.expand(token, index)

    def parse(self):
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                self.skip_to(";")
            elif token in ("input", "output", "inout", "wire"):
                self.declare(token)
            elif token == "assign":
                fail("assign statements are not read")
            elif token == "endmodule":
                break
            else:
                master = token
                if self.peek() == "#":
                    depth = 0
                    while True:
                        symbol = self.next()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if symbol == ")" and depth == 0:
                            break
                name = self.next().lstrip("\\")
                self.next()
                pins = {}
                while True:
                    symbol = self.next()
                    if symbol == ")":
                        break
                    if symbol == ",":
                        continue
                    pin = self.next()
                    self.next()
                    if self.peek() == ")":
                        self.next()
                        continue
                    bits = self.expression()
                    self.next()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                self.next()
                self.insts[name] = [master, pins]


# MODEL
class Model:
    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for bit in self.netlist.inputs:
            self.driver[bit] = ("port", bit)
        for bit in self.netlist.outputs:
            self.loads.setdefault(bit, set()).add(("port", bit))
        for name, (master, pins) in self.netlist.insts.items():
            outputs = self.output_pins(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, set()).add((name, pin))

    def output_pins(self, master, pins):
        if master in self.functions:
            return set(self.functions[master])
        if master in self.sequential or master.startswith("fakeregfile"):
            return {pin for pin in pins if re.match(r"^(Q|QN|GCLK|rdata_out)", pin)}
        return set()

    def is_leaf(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == "port":
            return True
        return self.netlist.insts[source[0]][0] not in self.functions

    def leaf_value(self, net, seed):
        if net in ("<0>", "<1>"):
            return MASK if net == "<1>" else 0
        source = self.driver.get(net)
        if source is None:
            return 0
        key = f"{seed}:{source[0]}:{source[1]}"
        generator = random.Random(hashlib.sha256(key.encode()).digest())
        result = generator.getrandbits(ROUND)
        match = re.match(r"^(.*)\[(\d+)\](_reg)?$", source[0] if source[0] != "port" else source[1])
        for number in range(1, ROUNDS):
            chunk = generator.getrandbits(ROUND)
            if match:
                bus = random.Random(f"{seed}:{match.group(1)}:{number}")
                if int(match.group(2)) >= bus.randint(0, 7):
                    chunk = ROUND_MASK if bus.random() < 0.5 else 0
            result |= chunk << (number * ROUND)
        return result

    def evaluate(self, seed):
        values = {}
        sys.setrecursionlimit(1000000)

        def value(net):
            if net in values:
                return values[net]
            if self.is_leaf(net):
                result = self.leaf_value(net, seed)
            else:
                name, pin = self.driver[net]
                master, pins = self.netlist.insts[name]
                names, code = self.functions[master][pin]
                arguments = {input_pin: value(pins[input_pin]) if input_pin in pins else 0 for input_pin in names}
                result = eval(code, {"MASK": MASK}, arguments) & MASK
            values[net] = result
            return result

        for net in list(self.driver):
            value(net)
        self.values = values
        return values

    def sinks(self):
        # Data inputs of registers, clock gates and macros, and output ports.
        result = {}
        for name, (master, pins) in self.netlist.insts.items():
            if master in self.functions:
                continue
            outputs = self.output_pins(master, pins)
            for pin, net in pins.items():
                if pin in outputs or pin in ("CLK", "SI", "SE", "wclk", "rclk"):
                    continue
                result[(name, pin)] = net
        for bit in self.netlist.outputs:
            if not bit.startswith("scan_out"):
                result[("port", bit)] = bit
        return result


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def scan_twin(master):
    match = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$", master)
    if not match:
        fail(f"no scan twin for {master}")
    edge, drive, flavour = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    functions, sequential, _ = read_liberty(arguments.liberty)
    old_netlist = Netlist(arguments.old)
    new_netlist = Netlist(arguments.new)
    report = []

    # UNNAMED REGISTERS
    # Synthesis numbers the registers that it cannot name, so the numbers
    # shift with every change. Those without a counterpart pair up in order;
    # the random check below fails on a wrong pair.
    def unnamed(netlist, other):
        return sorted((name for name, (master, _) in netlist.insts.items()
                       if re.match(r"^_\d+_$", name) and master.startswith(("DFF", "SDF"))
                       and not other.insts.get(name, ["-"])[0].startswith(("DFF", "SDF"))),
                      key=lambda name: int(name.strip("_")))
    old_unnamed = unnamed(old_netlist, new_netlist)
    new_unnamed = unnamed(new_netlist, old_netlist)
    if len(old_unnamed) != len(new_unnamed):
        fail(f"{len(new_unnamed)} unnamed registers in the new netlist, {len(old_unnamed)} in the database")
    for old_name, new_name in zip(old_unnamed, new_unnamed):
        if old_name in new_netlist.insts:
            new_netlist.insts[f"{old_name}_moved"] = new_netlist.insts.pop(old_name)
        new_netlist.insts[old_name] = new_netlist.insts.pop(new_name)
    report.append(f"unnamed registers paired in order: {len(new_unnamed)}")

    old = Model(old_netlist, functions, sequential)
    new = Model(new_netlist, functions, sequential)
    old_values = old.evaluate(1)
    new_values = new.evaluate(1)

    # CHANGED SINKS
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    changed = []
    added = []
    for key, net in sorted(new_sinks.items()):
        if key[0] != "port" and key[0] not in old.netlist.insts:
            added.append(key)
            continue
        if key not in old_sinks:
            fail(f"{key[0]}/{key[1]} has no counterpart in the database")
        if new_values.get(net, 0) != old_values.get(old_sinks[key], 0):
            changed.append(key)
    new_registers = sorted({name for name, _ in added})
    report.append(f"sinks compared: {len(new_sinks)}, changed: {len(changed)}, new registers: {len(new_registers)}")
    for key in changed:
        report.append(f"changed: {key[0]}/{key[1]}")
    for name in new_registers:
        report.append(f"new register: {name} ({new.netlist.insts[name][0]})")
    if not changed and not new_registers:
        fail("no sink differs between the netlists")

    # REUSABLE NETS
    reusable = {}
    for net, value in old_values.items():
        ones = bin(value).count("1")
        if RARE * WIDTH <= ones <= (1 - RARE) * WIDTH:
            source = old.driver.get(net)
            if not source or source[0] == "port":
                continue
            if old.netlist.insts[source[0]][0].startswith(("ICG", "fakeregfile")):
                continue
            reusable.setdefault(value, net)

    # Every input port of the database drives one input buffer, and logic
    # takes the port from that buffer's output.
    port_buffers = {}
    for name, (master, pins) in old.netlist.insts.items():
        if master.startswith("BUF") and old.driver.get(pins.get("A"), ("",))[0] == "port":
            port_buffers.setdefault(pins["A"], name)

    # CONE COPY
    tcl = []
    new_cells = []
    new_nets = []
    reused = set()
    mapped = {}
    counter = {"cell": 0, "net": 0}

    def old_net_ref(net):
        source = old.driver[net]
        if source[0] == "port":
            return f"[[$block findBTerm {{{source[1]}}}] getNet]"
        return f"[[[eco_inst {{{odb_name(source[0])}}}] findITerm {source[1]}] getNet]"

    def fresh_net():
        counter["net"] += 1
        name = f"{arguments.prefix}net_{counter['net']}"
        new_nets.append(name)
        tcl.append(f"set net({name}) [odb::dbNet_create $block {name}]")
        return name

    def carry(net):
        # Returns the Tcl reference of the database net that carries this new net.
        if net in mapped:
            return mapped[net]
        if net in ("<0>", "<1>"):
            counter["cell"] += 1
            tie = f"{arguments.prefix}tie_{counter['cell']}"
            master = "TIEHIx1_ASAP7_75t_R" if net == "<1>" else "TIELOx1_ASAP7_75t_R"
            target = fresh_net()
            tcl.append(f"set cell({tie}) [odb::dbInst_create $block [$db findMaster {master}] {tie}]")
            tcl.append(f"[$cell({tie}) findITerm {'H' if net == '<1>' else 'L'}] connect $net({target})")
            new_cells.append((tie, master))
            mapped[net] = f"$net({target})"
            return mapped[net]
        source = new.driver.get(net)
        if source is None:
            fail(f"new netlist net {net} has no driver")
        if source[0] == "port":
            if net not in port_buffers:
                fail(f"input port {net} has no input buffer in the database")
            mapped[net] = f"[[[eco_inst {{{odb_name(port_buffers[net])}}}] findITerm Y] getNet]"
            return mapped[net]
        master = new.netlist.insts[source[0]][0]
        if master not in functions:
            if source[0] in new_registers:
                mapped[net] = f"$net({register_nets[source[0]]})"
            else:
                leaf = old.netlist.insts.get(source[0])
                if leaf is None:
                    fail(f"leaf {source[0]} is not in the database")
                mapped[net] = f"[[[eco_inst {{{odb_name(source[0])}}}] findITerm {source[1]}] getNet]"
            return mapped[net]
        value = new_values[net]
        if value in reusable:
            reused.add(reusable[value])
            mapped[net] = old_net_ref(reusable[value])
            return mapped[net]
        counter["cell"] += 1
        cell = f"{arguments.prefix}cell_{counter['cell']}"
        target = fresh_net()
        mapped[net] = f"$net({target})"
        pins = new.netlist.insts[source[0]][1]
        connections = {pin: carry(pin_net) for pin, pin_net in pins.items() if pin != source[1]}
        tcl.append(f"set cell({cell}) [odb::dbInst_create $block [$db findMaster {master}] {cell}]")
        for pin, reference in sorted(connections.items()):
            tcl.append(f"[$cell({cell}) findITerm {pin}] connect {reference}")
        tcl.append(f"[$cell({cell}) findITerm {source[1]}] connect $net({target})")
        new_cells.append((cell, master))
        return mapped[net]

    # New registers first get their output nets, so cones may loop through them.
    tcl.append("# NEW REGISTERS")
    register_nets = {}
    for name in new_registers:
        register_nets[name] = fresh_net()

    tcl.append("# CONES")
    rewired = []
    for key in changed:
        name, pin = key
        reference = carry(new_sinks[key])
        if name == "port":
            fail(f"output port {pin} changed; only register inputs are patched")
        rewired.append((name, pin, old_sinks[key]))
        tcl.append(f"set pin [[eco_inst {{{odb_name(name)}}}] findITerm {pin}]")
        tcl.append("lappend touched [$pin getNet]")
        tcl.append("$pin disconnect")
        tcl.append(f"$pin connect {reference}")

    # NEW REGISTERS IN THE SCAN CHAINS
    # Each new register goes ahead of the database's register whose data cone
    # has the most leaves in common with its own, on that register's clock net,
    # scan enable and chain.
    def leaves(model, net, seen=None):
        seen = set() if seen is None else seen
        result = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if model.is_leaf(current):
                source = model.driver.get(current)
                if source:
                    result.add(source[0])
                continue
            name, pin = model.driver[current]
            stack.extend(pin_net for input_pin, pin_net in model.netlist.insts[name][1].items() if input_pin != pin)
        return result

    scan_inserts = []
    for name in new_registers:
        master, pins = new.netlist.insts[name]
        own = leaves(new, pins["D"]) - {name}
        best = None
        for other, (other_master, other_pins) in old.netlist.insts.items():
            if not other_master.startswith("SDF") or "D" not in other_pins:
                continue
            if new.netlist.insts.get(other, [None, {}])[1].get("CLK") != pins["CLK"]:
                continue
            theirs = leaves(old, other_pins["D"]) - {other}
            if not theirs:
                continue
            score = len(own & theirs) / len(own | theirs)
            if best is None or score > best[0]:
                best = (score, other)
        if best is None:
            fail(f"no scan neighbour for {name}")
        neighbour = best[1]
        scan_master = scan_twin(master)
        report.append(f"scan: {name} ({scan_master}) ahead of {neighbour}, leaf overlap {best[0]:.2f}")
        scan_inserts.append((name, neighbour))
        tcl.append(f"# {name}")
        tcl.append(f"set neighbour [eco_inst {{{odb_name(neighbour)}}}]")
        tcl.append(f"set cell({name}) [odb::dbInst_create $block [$db findMaster {scan_master}] {{{odb_name(name)}}}]")
        tcl.append(f"[$cell({name}) findITerm D] connect {carry(pins['D'])}")
        tcl.append(f"[$cell({name}) findITerm QN] connect $net({register_nets[name]})")
        for pin in ("CLK", "SE"):
            tcl.append(f"[$cell({name}) findITerm {pin}] connect [[$neighbour findITerm {pin}] getNet]")
        tcl.append("set chain [[$neighbour findITerm SI] getNet]")
        tcl.append("lappend touched $chain [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm SE] getNet]")
        tcl.append("[$neighbour findITerm SI] disconnect")
        tcl.append(f"[$cell({name}) findITerm SI] connect $chain")
        tcl.append(f"[$neighbour findITerm SI] connect $net({register_nets[name]})")
        tcl.append(f"lappend ::eco_new_insts $cell({name})")
        new_cells.append((name, scan_master))

    # DEAD LOGIC
    # Cells whose every output lost its last load through the rewiring; logic
    # that had no load in the database already is left as it is.
    for name, pin, net in rewired:
        old.loads[net].discard((name, pin))
    dead = []
    candidates = [net for _, _, net in rewired]
    while candidates:
        net = candidates.pop()
        if old.loads.get(net) or net in reused:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "port" or source[0] in dead:
            continue
        master, pins = old.netlist.insts[source[0]]
        if master not in functions:
            continue
        outputs = old.output_pins(master, pins)
        if any(old.loads.get(pins[pin]) for pin in outputs):
            continue
        dead.append(source[0])
        for pin, pin_net in pins.items():
            if pin not in outputs:
                old.loads[pin_net].discard((source[0], pin))
                candidates.append(pin_net)
    tcl.append("# DEAD LOGIC")
    for name in dead:
        master, pins = old.netlist.insts[name]
        tcl.append(f"set dead [eco_inst {{{odb_name(name)}}}]")
        tcl.append("foreach iterm [$dead getITerms] { if {[$iterm getNet] != \"NULL\" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] } }")
        tcl.append("odb::dbInst_destroy $dead")

    # CHECK
    # The emitted edit is replayed on a copy of the database netlist, which
    # must then give every sink of the new netlist on a second set of random
    # vectors.
    original = {name: [master, dict(pins)] for name, (master, pins) in old.netlist.insts.items()}
    patched = old.netlist
    patched.insts = {name: [master, dict(pins)] for name, (master, pins) in original.items()}

    def resolve(reference):
        match = re.match(r"^\$net\((.+)\)$", reference)
        if match:
            return match.group(1)
        match = re.match(r"^\[\[\$block findBTerm \{(.+)\}\] getNet\]$", reference)
        if match:
            return match.group(1)
        match = re.match(r"^\[\[\[eco_inst \{(.+)\}\] findITerm (\S+)\] getNet\]$", reference)
        if not match:
            return None
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        return original[name][1][match.group(2)]

    current = None
    for line in tcl:
        match = re.match(r"^set cell\((\S+)\) \[odb::dbInst_create \$block \[\$db findMaster (\S+)\] \{?([^}\]]+)\}?\]$", line)
        if match:
            patched.insts[match.group(1)] = [match.group(2), {}]
            continue
        match = re.match(r"^\[\$cell\((\S+)\) findITerm (\S+)\] connect (.+)$", line)
        if match and match.group(2) not in ("CLK", "SE", "SI"):
            patched.insts[match.group(1)][1][match.group(2)] = resolve(match.group(3))
            continue
        match = re.match(r"^set (pin|dead) \[+eco_inst \{(.+?)\}\](?: findITerm (\S+)\])?$", line)
        if match:
            current = (match.group(2).replace("\\[", "[").replace("\\]", "]"), match.group(3))
            continue
        match = re.match(r"^\$pin connect (.+)$", line)
        if match:
            patched.insts[current[0]][1][current[1]] = resolve(match.group(1))
            continue
        if line == "odb::dbInst_destroy $dead":
            del patched.insts[current[0]]
    checked = Model(patched, functions, sequential)
    checked_values = checked.evaluate(2)
    new_values_2 = new.evaluate(2)
    checked_sinks = checked.sinks()
    mismatches = [key for key, net in new_sinks.items()
                  if checked_values.get(checked_sinks.get(key), -1) != new_values_2.get(net, 0)]
    report.append(f"cells added: {len(new_cells)}, cells removed: {len(dead)}, database nets reused: {len(reused)}, new nets: {len(new_nets)}")
    for name, master in new_cells:
        report.append(f"added: {name} {master}")
    for name in dead:
        report.append(f"removed: {name} {old.netlist.insts.get(name, ['?'])[0] if name in old.netlist.insts else ''}".rstrip())
    report.append(f"random check: {len(new_sinks) - len(mismatches)} of {len(new_sinks)} sinks agree on {WIDTH} vectors")
    for key in mismatches[:20]:
        report.append(f"MISMATCH: {key[0]}/{key[1]}")

    header = [
        "# Generated by scripts/eco/cone_patch.py from the database's netlist and the",
        "# resynthesized netlist; edits the database that is open.",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "set touched {}",
        "set ::eco_new_insts {}",
        "array unset cell",
        "array unset net",
        "proc eco_inst { name } {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  if { $inst == \"NULL\" } { utl::error FLW 960 \"ECO: no instance $name\" }",
        "  return $inst",
        "}",
    ]
    footer = [
        "# RESULT",
        "foreach name [array names cell] { if {[lsearch $::eco_new_insts $cell($name)] < 0} { lappend ::eco_new_insts $cell($name) } }",
        "foreach name [array names net] { lappend touched $net($name) }",
        "set ::eco_touched_nets {}",
        "foreach item [lsort -unique $touched] {",
        "  if { [llength [$item getITerms]] == 0 && [llength [$item getBTerms]] == 0 } {",
        "    odb::dbNet_destroy $item",
        "  } else {",
        "    lappend ::eco_touched_nets $item",
        "  }",
        "}",
        f"set ::eco_removed {len(dead)}",
    ]
    pathlib.Path(arguments.tcl).write_text("\n".join(header + tcl + footer) + "\n")
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if mismatches:
        fail(f"{len(mismatches)} sinks differ after the patch")
    print(f"ECO PATCH PASS: {len(changed)} changed inputs, {len(new_registers)} new registers, "
          f"{len(new_cells)} cells added, {len(dead)} removed")


if __name__ == "__main__":
    main()
