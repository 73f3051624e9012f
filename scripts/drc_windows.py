#!/usr/bin/env python3
"""Windows that sign-off's sampled DRC runs drew, from the window files in their drc folders."""
import argparse
import math
import pathlib
import sys

import klayout.db as kdb

# The die is cut into windows of at most 10 um a side, and a window file holds every shape
# that touches the window or its 0.6 um margin, whole. Cuts are small, so the extremes of the
# routing cuts (V1 to V7) place the window to within a cut's width.
WINDOW_UM = 10.0
REACH_UM = 0.7
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75)
SIGNAL_CUT_UM = 0.1


def place(path, steps):
    """(column, row) of one window file, from its signal cuts at both ends, else from their
    median where a via array of the supply grid reaches past the margin."""
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CUT_LAYERS:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())
            if box.width() < SIGNAL_CUT_UM and box.height() < SIGNAL_CUT_UM:
                centres.append((box.center().x, box.center().y))
            iterator.next()
    if not centres:
        raise ValueError(f"{path}: no routing cut to place the window by")
    found = []
    for axis, step in enumerate(steps):
        values = sorted(centre[axis] for centre in centres)
        first = math.floor((values[0] + REACH_UM) / step)
        last = math.ceil((values[-1] - REACH_UM) / step) - 1
        found.append(first if first == last else math.floor(values[len(values) // 2] / step))
    return tuple(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with the drc check")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the die in um, from its lower left corner at 0, 0")
    arguments = parser.parse_args()

    counts = [math.ceil(size / WINDOW_UM) for size in arguments.die]
    steps = [size / count for size, count in zip(arguments.die, counts)]
    total = counts[0] * counts[1]
    seen = set()
    for entry in arguments.runs:
        label, _, folder = entry.partition("=")
        files = sorted(pathlib.Path(folder, "drc").glob("window*.gds"))
        try:
            if not files:
                raise ValueError(f"{folder}: no window files in drc/")
            windows = {place(path, steps) for path in files}
        except (OSError, ValueError) as error:
            print(f"drc_windows: {error}")
            return 1
        if len(windows) != len(files):
            print(f"drc_windows: {folder}: {len(files)} files but {len(windows)} places")
            return 1
        new = windows - seen
        seen |= windows
        print(f"{label}: {len(windows)} drawn, {len(new)} new, {len(seen)} seen "
              f"({100.0 * len(seen) / total:.0f}% of {total})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
