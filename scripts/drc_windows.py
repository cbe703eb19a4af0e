#!/usr/bin/env python3
"""Which of the die's DRC windows some sign-off runs drew.

    $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS RUN_DRC_FOLDER...

Sign-off's drc check cuts the layout into COLUMNS x ROWS windows and runs the
deck on a draw of them, one GDS a window (RUN/drc/window*.gds). This script
finds each window from the extent of its via layers V1 to V4 (GDS layers 21,
25, 35 and 45 of the kit), which the cut clips to the window, and prints the
windows of each run, how many are new, and the union over the runs. It exits 1
when a folder has no window file, a window has no via shape to place it by, or
two window files fall in one window of the grid given.
"""
import glob
import os
import sys

import klayout.db as db

VIA_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0))


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    densest = None
    densest_count = 0
    for number, datatype in VIA_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        extent = top.dbbox_per_layer(index)
        if extent.empty():
            continue
        box = extent if box is None else box & extent
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count > densest_count:
            densest, densest_count = extent, count

    # A window with only a few vias on some layer, such as one over a macro,
    # can leave the layers' extents without a common part. Its most populous
    # via layer then places it.
    if (box is None or box.empty()) and densest is not None:
        print(f"note: {path}: via layers do not overlap, placed by the layer with {densest_count} vias")
        box = densest
    if box is None or box.empty():
        raise ValueError(f"{path}: no via shape to place the window by")
    centre = box.center()
    return int(centre.x // width), int(centre.y // height)


def main():
    if len(sys.argv) < 6:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    die_width, die_height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    width, height = die_width / columns, die_height / rows
    union = set()
    for folder in sys.argv[5:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"ERROR: {folder} has no window*.gds")
            return 1
        try:
            windows = {window_of(path, width, height) for path in files}
        except (OSError, RuntimeError, ValueError) as error:
            print(f"ERROR: {error}")
            return 1
        if len(windows) != len(files):
            print(f"ERROR: {folder}: {len(files)} window files fall in {len(windows)} windows, "
                  f"so the grid does not match the draw")
            return 1
        outside = [w for w in windows if not (0 <= w[0] < columns and 0 <= w[1] < rows)]
        if outside:
            print(f"ERROR: {folder}: windows outside the {columns} x {rows} grid: {sorted(outside)}")
            return 1
        new = windows - union
        union |= windows
        print(f"{folder}: {len(files)} files, {len(windows)} windows, {len(new)} new, "
              f"{len(union)} of {columns * rows} so far")
    print(f"union: {len(union)} of {columns * rows} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
