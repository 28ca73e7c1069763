#!/usr/bin/env python3
"""Count the die windows that sign-off's DRC runs have checked, alone and together.

Each run keeps the clipped GDS of every window it checked (drc/window*.gds in its folder). A window is placed on the die's
grid of 10 um windows by the median centre of its layers' boxes of about one window's size (a window's shapes
are clipped to it with a small margin, and wires that cross it are longer), and a folder whose windows do not fall on distinct
grid places is an error. A window that holds only a cell or two at its edge is counted apart, unplaced.
"""
import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db


def window_place(path, width, height, columns, rows):
    pitch_x, pitch_y = width / columns, height / rows
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    centres = [(box.center().x, box.center().y) for box in boxes
               if pitch_x / 2 < box.width() < pitch_x + 3 and pitch_y / 2 < box.height() < pitch_y + 3]
    # a window over an SRAM holds few layers: then the smaller boxes vote
    if not centres:
        centres = [(box.center().x, box.center().y) for box in boxes
                   if pitch_x / 2 < box.width() < 2 * pitch_x or pitch_y / 2 < box.height() < 2 * pitch_y]
    # a window that holds only a cell or two at its edge can't be placed
    if not centres:
        return None
    x = statistics.median(centre[0] for centre in centres)
    y = statistics.median(centre[1] for centre in centres)
    return min(int(x / pitch_x), columns - 1), min(int(y / pitch_y), rows - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    width, height = args.die
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    together = set()
    unplaced_in_all = 0
    failed = False
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        found = [window_place(path, width, height, columns, rows) for path in paths]
        places = {place for place in found if place is not None}
        unplaced = found.count(None)
        if not paths or len(places) + unplaced != len(paths):
            print(f"{folder}: {len(paths) - unplaced} placed windows on {len(places)} grid places", file=sys.stderr)
            failed = True
        together |= places
        unplaced_in_all += unplaced
        print(f"{folder}: {len(paths)} windows, {len(places)} placed, {unplaced} too sparse to place")
    print(f"together: {len(together)} of {columns * rows} windows placed, {unplaced_in_all} unplaced")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
