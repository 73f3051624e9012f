#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Half a database unit of the abstract (1000 a micron)
TOLERANCE_UM = 0.0005


class KeepoutError(Exception):
    pass


def macro_size(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise KeepoutError("the abstract has no SIZE")
    return float(size.group(1)), float(size.group(2))


def keepout_boxes(targets, width):
    """(layer, box) of every keep-out in the level's targets, in the abstract's coordinates."""
    boxes = []
    for keepout in targets.get("keepouts", []):
        half = keepout["size_um"] / 2
        x = width / 2 + keepout["east_of_centre_um"]
        y = keepout["centre_y_um"]
        box = (x - half, y - half, x + half, y + half)
        boxes += [(layer, box) for layer in keepout["layers"]]
    if not boxes:
        raise KeepoutError("the targets name no keep-out")
    return boxes


def obstruction_rects(text):
    """(layer, box) of every RECT in the macro's OBS section."""
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    if not section:
        return []
    rects = []
    layer = None
    for line in section.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise KeepoutError(f"an obstruction that can't be read: {line.strip()}")
            rects.append((layer, tuple(float(value) for value in words[1:])))
        else:
            raise KeepoutError(f"an obstruction that can't be read: {line.strip()}")
    return rects


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def missing(text, targets):
    width, _ = macro_size(text)
    rects = obstruction_rects(text)
    return [(layer, box) for layer, box in keepout_boxes(targets, width)
            if not any(layer == have_layer and same_box(box, have_box) for have_layer, have_box in rects)]


def add(text, targets):
    width, _ = macro_size(text)
    lines = []
    for layer, box in keepout_boxes(targets, width):
        lines.append(f"    LAYER {layer} ;")
        lines.append("     RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
    block = "\n".join(lines) + "\n"
    obs = re.search(r"^\s*OBS\s*$(.*?)^(\s*END\s*)$", text, re.MULTILINE | re.DOTALL)
    if obs:
        return text[:obs.start(2)] + block + text[obs.start(2):]
    end = re.search(r"^END\s+\S+\s*$", text, re.MULTILINE)
    if not end:
        raise KeepoutError("the abstract has no end of its macro")
    return text[:end.start()] + "  OBS\n" + block + "  END\n" + text[end.start():]


def main():
    parser = argparse.ArgumentParser(description="The keep-out as obstructions of a level's abstract.")
    parser.add_argument("action", choices=["add", "check"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--targets", required=True, help="flow/LEVEL/targets.json")
    parser.add_argument("--out", help="abstract with the keep-out, for add")
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            text = handle.read()
        with open(args.targets) as handle:
            targets = json.load(handle)
        if args.action == "add":
            if not args.out:
                raise KeepoutError("add needs --out")
            with open(args.out, "w") as handle:
                handle.write(add(text, targets))
            print(f"handoff_keepout: keep-out written into {args.out}")
            return 0
        absent = missing(text, targets)
    except (KeepoutError, OSError, ValueError, KeyError) as error:
        print(f"handoff_keepout: {args.lef}: {error}", file=sys.stderr)
        return 1

    if absent:
        box = " ".join(f"{value:g}" for value in absent[0][1])
        layers = " ".join(layer for layer, _ in absent)
        print(f"handoff_keepout: {args.lef} lacks the keep-out ({box}) as an obstruction on {layers}",
              file=sys.stderr)
        return 1
    print(f"handoff_keepout: {args.lef} carries the keep-out on {len(keepout_boxes(targets, macro_size(text)[0]))} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
