#!/usr/bin/env python3
# Usage: scripts/scan_shift_break.py NETLIST BROKEN_NETLIST

import re
import sys

from scan_shift_trace import Netlist, trace


def instance_span(text, name):
    token = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(re.escape(token) + r"\s*\(", text)
    if not match:
        sys.exit(f"cannot find {name}")
    return match.start(), text.index(";", match.start())


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    body = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    source, target = sys.argv[1:3]
    netlist = Netlist(source)
    chains, failures, _ = trace(netlist)
    if failures or chains[3] is None or chains[7] is None:
        sys.exit("the source netlist must trace cleanly")
    with open(source) as handle:
        text = handle.read()

    # Chain 3: the SI of its 101st flop moves to the QN of its 99th, so the
    # chain forks and its 100th flop drives no scan input.
    skipped = chains[3]["flops"][98]
    moved = chains[3]["flops"][100]
    qn_net = netlist.pins[skipped]["QN"]
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", qn_net):
        qn_net = "\\" + qn_net + " "
    text = rewire(text, moved, "SI", qn_net)
    print(f"chain 3: SI of {moved} moved to the QN of {skipped}")

    # Chain 7: the SE of its 201st flop is tied low, which the trace cannot see.
    held = chains[7]["flops"][200]
    text = rewire(text, held, "SE", "1'b0")
    print(f"chain 7: SE of {held} tied low")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
