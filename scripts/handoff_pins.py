#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# Pin shape offsets under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
EDGE_ORDER = ["west", "north", "east", "south"]


class PinError(Exception):
    pass


def statements(path):
    """The DEF's unit, die and the statements of its PINS section."""
    units = die = None
    pins = []
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise PinError(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                pins.append(" ".join(current))
                current = []
    if units is None or die is None:
        raise PinError(f"{path}: no units or die area")
    if not inside:
        raise PinError(f"{path}: no PINS section")
    if current:
        raise PinError(f"{path}: the PINS section ends inside a pin: {current[0]}")
    return units, die, pins


def parse_pin(text):
    name = re.match(r"-\s+(\S+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not name or not direction or not place:
        raise PinError(f"a pin that can't be read: {text[:120]}")
    return {
        "name": name.group(1),
        "use": use.group(1) if use else "SIGNAL",
        "direction": direction.group(1).lower(),
        "shapes": shapes,
        "place": place.groups(),
    }


def placed_shape(pin):
    x, y, orientation = pin["place"]
    if orientation not in ORIENTATIONS:
        raise PinError(f"{pin['name']}: orientation {orientation} is not known")
    if len(pin["shapes"]) != 1:
        raise PinError(f"{pin['name']}: {len(pin['shapes'])} shapes where one is expected")
    layer, *corners = pin["shapes"][0]
    x1, y1, x2, y2 = (int(value) for value in corners)
    turn = ORIENTATIONS[orientation]
    points = [turn(x1, y1), turn(x2, y2)]
    xs = sorted(int(x) + point[0] for point in points)
    ys = sorted(int(y) + point[1] for point in points)
    return layer, xs[0], ys[0], xs[1], ys[1]


def edge_of(name, shape, die):
    _, x1, y1, x2, y2 = shape
    die_x1, die_y1, die_x2, die_y2 = die
    touching = [edge for edge, on in (
        ("west", x1 <= die_x1), ("east", x2 >= die_x2),
        ("south", y1 <= die_y1), ("north", y2 >= die_y2)) if on]
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        raise PinError(f"{name}: the pin touches {where} of the die")
    return touching[0]


def pin_rows(path):
    units, die, texts = statements(path)
    rows = []
    for text in texts:
        pin = parse_pin(text)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shape = placed_shape(pin)
        edge = edge_of(pin["name"], shape, die)
        layer, x1, y1, x2, y2 = shape
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"],
            "edge": edge,
            "layer": layer,
            "x": (x1 + x2) / 2 / units,
            "y": (y1 + y2) / 2 / units,
        })
    if not rows:
        raise PinError(f"{path}: no signal pins")

    # West and east edges count from the south, north and south edges from the west.
    for edge in EDGE_ORDER:
        along = "y" if edge in ("west", "east") else "x"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for order, row in enumerate(on_edge, start=1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["order"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Pin order of a routed level from its DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = pin_rows(args.def_path)
    except (PinError, OSError) as error:
        print(f"handoff_pins: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["order"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGE_ORDER)
    print(f"handoff_pins: {len(rows)} signal pins ({counts}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
