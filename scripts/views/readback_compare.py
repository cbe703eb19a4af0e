#!/usr/bin/env python3
"""Compare the read-back of a timing model with the block's own timing.

Usage: readback_compare.py MODEL_REPORT BLOCK_REPORT

Both reports are written by scripts/views/readback.tcl for one corner. Every
port of one must be in the other with the same clock, or without any arc in
both (a clock of '-'). Setup and hold of the
model must equal the block's within SETUP_HOLD_TOLERANCE_PS. Clock to output
is compared and reported, not judged: a model holds one table per edge (see
the integration notes, section Timing models). Exit 1 on a mismatch or on a
line that cannot be read.
"""
import sys

SETUP_HOLD_TOLERANCE_PS = 0.5
COLUMNS = ["port", "clock", "setup_ps", "hold_ps", "clk_to_out_ps", "clk_to_out_min_ps"]


def read_report(path):
    rows = {}
    header_seen = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields == COLUMNS:
                header_seen = True
                continue
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            if fields[1] == "-" and all(field == "-" for field in fields[2:]):
                key = (fields[0], "-")
                if key in rows:
                    raise ValueError(f"{path}:{number}: {fields[0]} twice")
                rows[key] = [None] * 4
                continue
            values = []
            for field in fields[2:]:
                values.append(None if field == "-" else float(field))
            key = (fields[0], fields[1])
            if key in rows:
                raise ValueError(f"{path}:{number}: {fields[0]} against {fields[1]} twice")
            rows[key] = values
    if not header_seen:
        raise ValueError(f"{path}: no header line")
    if not rows:
        raise ValueError(f"{path}: no figures")
    return rows


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        model = read_report(sys.argv[1])
        block = read_report(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1
    failures = []
    for key in sorted(set(model) ^ set(block)):
        side = "model" if key in model else "block"
        failures.append(f"{key[0]} against {key[1]} is only in the {side} report")
    worst_check = 0.0
    late = []
    early = []
    for key in sorted(set(model) & set(block)):
        for index, name in ((0, "setup"), (1, "hold")):
            a, b = model[key][index], block[key][index]
            if (a is None) != (b is None):
                failures.append(f"{key[0]}: {name} only on one side")
            elif a is not None:
                worst_check = max(worst_check, abs(a - b))
                if abs(a - b) > SETUP_HOLD_TOLERANCE_PS:
                    failures.append(f"{key[0]}: {name} {a} ps in the model, {b} ps in the block")
        for index, store in ((2, late), (3, early)):
            a, b = model[key][index], block[key][index]
            if (a is None) != (b is None):
                failures.append(f"{key[0]}: clock to output only on one side")
            elif a is not None:
                store.append((round(a - b, 1), key[0]))
    inputs = sum(1 for key in model if model[key][0] is not None)
    untimed = sum(1 for key in model if key[1] == "-")
    print(f"ports compared: {len(set(model) & set(block))}, with setup and hold: {inputs}, "
          f"with clock to output: {len(late)}, without any arc on both sides: {untimed}")
    print(f"setup and hold: largest difference {worst_check:.1f} ps (tolerance {SETUP_HOLD_TOLERANCE_PS} ps)")
    for name, store in (("latest", late), ("earliest", early)):
        if store:
            store.sort()
            print(f"{name} clock to output, model minus block: from {store[0][0]:+.1f} ps "
                  f"({store[0][1]}) to {store[-1][0]:+.1f} ps ({store[-1][1]})")
    for failure in failures:
        print(f"ERROR: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
