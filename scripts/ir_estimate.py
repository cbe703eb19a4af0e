#!/usr/bin/env python3
"""Static drop estimate of the supply nets for designing the power grid.

Not the sign-off figure: sign-off's ir check judges the design. This runs
OpenROAD's analyzer with the feed points of the sign-off configuration, the
instance powers of a sign-off power run (power/instances.tsv, plus the
specification's power for each register-file macro) and the kit resistances
that sign-off's ir check applies. With --split it repeats the analysis with
layers made ideal, cumulatively from the top, and gives the drop that each
group of layers carries at the worst point. With --grid it first replaces the
supply wires by that power-grid script.

    scripts/ir_estimate.py --db X.odb --power RUN/power/instances.tsv --out DIR [--grid flow/pdn.tcl] [--split]
"""
import argparse
import os
import re
import subprocess
import sys
import tomllib

# Sheet resistance (ohm/square) of each metal and resistance (ohm) of each cut,
# as the sign-off ir check sets them from the kit.
OHMS = {"V0": 0.0, "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2,
        "M4": 0.487, "V4": 11.8, "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401,
        "V7": 8.2, "M8": 0.401, "V8": 6.3, "M9": 0.401, "V9": 6.3, "Pad": 0.401}
MACRO = "fakeregfile_64x64"
MACRO_W = 1.5e-3          # the specification's power of one register-file macro
SOURCE_HALF = 800          # a feed point is a 1.6 um square, in database units
SPLIT = [("M9 and M8", ["M9", "M8"]),
         ("vias V5 to V8 and M7", ["V8", "V7", "M7", "V6", "V5"]),
         ("M5 and M6 straps", ["M6", "M5", "V4", "M4"]),
         ("rails M1 and M2 with V1", ["M2", "V1", "M1", "V0", "V2", "V3", "M3"])]


def tcl_list(items):
    return " ".join("{" + str(x) + "}" for x in items)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--db", required=True)
    ap.add_argument("--power", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--config", default="signoff/wcb.common.toml")
    ap.add_argument("--grid", default="")
    ap.add_argument("--split", action="store_true")
    ap.add_argument("--nets", default="VSS,VDD")
    a = ap.parse_args()
    os.makedirs(a.out, exist_ok=True)
    cfg = tomllib.load(open(a.config, "rb"))
    with open(f"{a.out}/sources.tcl", "w") as f:
        f.write("set sources [dict create]\n")
        for net, points in cfg["power"]["sources"].items():
            boxes = [f"{{{layer} {{{round(x*1000)-SOURCE_HALF} {round(y*1000)-SOURCE_HALF} "
                     f"{round(x*1000)+SOURCE_HALF} {round(y*1000)+SOURCE_HALF}}}}}" for layer, x, y in points]
            f.write(f"dict set sources {net} [list {' '.join(boxes)}]\n")
    with open(f"{a.out}/ohms.tcl", "w") as f:
        f.write("set ohms [dict create " + " ".join(f"{k} {v}" for k, v in OHMS.items()) + "]\n")
    total = 0.0
    rows = []
    for line in open(a.power):
        p = line.rstrip("\n").split("\t")
        if p[0] == "instance":
            continue
        if len(p) != 6:
            sys.exit(f"ir_estimate: unparsed line in {a.power}: {line!r}")
        w = float(p[5]) + (MACRO_W if p[1] == MACRO else 0.0)
        total += w
        rows.append(f"{{{p[0]}}} {w!r}")
    with open(f"{a.out}/watts.tcl", "w") as f:
        f.write("set watts [dict create " + " ".join(rows) + "]\n")
    print(f"power {total*1e3:.2f} mW over {len(rows)} instances")
    runs = [("all", [])]
    if a.split:
        ideal = []
        for label, layers in SPLIT:
            ideal = ideal + layers
            runs.append((label, list(ideal)))
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_estimate.tcl")
    db = a.db
    if a.grid:
        db = f"{a.out}/grid.odb"
        with open(f"{a.out}/grid.log", "w") as log:
            r = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", tcl],
                               env=dict(os.environ, IR_DB=a.db, IR_GRID=a.grid, IR_GRID_DB=db),
                               stdout=log, stderr=subprocess.STDOUT)
        if r.returncode or "ir_estimate: grid written" not in open(f"{a.out}/grid.log").read():
            sys.exit(f"ir_estimate: the grid {a.grid} failed, see {a.out}/grid.log")
    results = {}
    for net in a.nets.split(","):
        for label, ideal in runs:
            stem = f"{a.out}/{net}_" + re.sub(r"\W+", "_", label)
            env = dict(os.environ, IR_DB=db, IR_NET=net, IR_WATTS=f"{a.out}/watts.tcl",
                       IR_SOURCES=f"{a.out}/sources.tcl", IR_OHMS=f"{a.out}/ohms.tcl",
                       IR_OUT=f"{stem}.voltage.csv", IR_IDEAL=" ".join(ideal))
            with open(f"{stem}.log", "w") as log:
                r = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", tcl],
                                   env=env, stdout=log, stderr=subprocess.STDOUT)
            text = open(f"{stem}.log").read()
            m = re.search(r"Worstcase IR drop: *([0-9.eE+-]+)", text)
            if r.returncode or not m or "ir_estimate: done" not in text:
                sys.exit(f"ir_estimate: the analysis of {net} ({label}) failed, see {stem}.log")
            results[(net, label)] = float(m.group(1))
            print(f"{net} {label:28s} worst drop {float(m.group(1))*1e3:6.2f} mV", flush=True)
        if a.split:
            print(f"{net} split of the worst drop:")
            prev = results[(net, "all")]
            for label, _ in SPLIT:
                now = results[(net, label)]
                print(f"  {label:28s} {(prev-now)*1e3:6.2f} mV")
                prev = now
            print(f"  {'remainder':28s} {prev*1e3:6.2f} mV")


if __name__ == "__main__":
    main()
