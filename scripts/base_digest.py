#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# GDS layer numbers of the router's layers, every datatype of each, as the kit's KLayout
# layer properties and LEF/DEF layer map give them (M2 20/0, V1 21/0, M3 30/0, V2 25/0, ...).
ROUTING_LAYERS = {
    "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
    "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95,
}
ROUTING_NUMBERS = set(ROUTING_LAYERS.values())
CUT_NUMBERS = {number for name, number in ROUTING_LAYERS.items() if name.startswith("V")}
M1_NUMBER = 19

# Names of the base layers in the kit's layer properties, for the messages
BASE_NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "DIEAREA",
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class DigestError(Exception):
    pass


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# DEF
def component_record(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DigestError(f"{path}:{number}: component can't be read: {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    for position, token in enumerate(tokens):
        if token in PLACEMENTS:
            place = tokens[position + 1:position + 5]
            if len(place) < 4 or place[0] != "(" or place[3] != ")" or position + 5 >= len(tokens):
                raise DigestError(f"{path}:{number}: {name} has no readable place")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise DigestError(f"{path}:{number}: {name} has no readable place") from None
            return master, f"{name} {master} {x} {y} {tokens[position + 5]}"
    raise DigestError(f"{path}:{number}: {name} ({master}) is not placed")


def read_def(path):
    design = units = die = declared = None
    records = []
    section = None
    statement = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    if statement:
                        raise DigestError(f"{path}:{start}: component without its ';'")
                    section = None
                    continue
                if not statement:
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    records.append(component_record(statement[:-1], path, start))
                    statement = []
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "UNITS":
                units = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "DIEAREA":
                die = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "COMPONENTS"
    if design is None or die is None or units is None:
        raise DigestError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if declared is None or section is not None:
        raise DigestError(f"{path}: no complete COMPONENTS section")
    if declared != len(records):
        raise DigestError(f"{path}: COMPONENTS declares {declared} but holds {len(records)}")
    return design, units, die, records


def def_lines(design, units, die, records):
    lines = [f"design {design}", f"def-units {units}", f"die {die}"]
    texts = sorted(text for _, text in records)
    lines.append(f"instances {len(texts)} {sha(texts)}")
    lines.append(f"spares {sum(1 for text in texts if text.startswith('spare_'))}")
    by_master = {}
    for master, text in records:
        by_master.setdefault(master, []).append(text)
    for master in sorted(by_master):
        texts = sorted(by_master[master])
        lines.append(f"master {master} {len(texts)} {sha(texts)}")
    return lines


# GDS
def shape_text(shape, cell, path):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    raise DigestError(f"{path}: cell {cell.name} holds a shape that can't be digested: {shape}")


def placement_text(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def is_via(layout, cell, layers):
    """A via is a leaf cell of cut and metal shapes only, with at least one cut."""
    if cell.child_cells() or cell.is_empty():
        return False
    numbers = {layout.get_info(index).layer for index in layers if not cell.shapes(index).is_empty()}
    return bool(numbers & CUT_NUMBERS) and numbers <= ROUTING_NUMBERS | {M1_NUMBER}


def gds_lines(path, design):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"{path} can't be read: {error}") from None
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [design]:
        raise DigestError(f"{path}: top cells {[cell.name for cell in tops]}, expected {design} alone")

    layers = list(layout.layer_indexes())
    base = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index) for index in layers
                  if layout.get_info(index).layer not in ROUTING_NUMBERS)
    vias = {cell.cell_index() for cell in layout.each_cell() if is_via(layout, cell, layers)}
    wired = {cell.cell_index() for cell in layout.each_cell()
             if any(instance.cell_index in vias for instance in cell.each_inst())}
    m1_drawing = layout.find_layer(M1_NUMBER, 0)

    # Each cell's base is hashed once, bottom up, from its own shapes and its children's
    # digests with their placements. A via's M1 is its landing on a pin, which the metal
    # revision may add or remove, so only its part outside every other M1 of the cell counts.
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if cell_index in vias:
            continue
        placements = {}
        for instance in cell.each_inst():
            if instance.cell_index in vias:
                continue
            placements.setdefault(instance.cell_index, set()).add(
                (placement_text(instance), instance.size()))
        children = {}
        for child, group in placements.items():
            texts = sorted(text for text, _ in group)
            children[child] = (sha(texts), sum(size for _, size in group))

        own = {}
        for layer, datatype, index in base:
            texts = {shape_text(shape, cell, path) for shape in cell.shapes(index).each()}
            own[(layer, datatype)] = sorted(texts)
        if cell_index in wired and m1_drawing is not None:
            own[(M1_NUMBER, 0)] = sorted(set(own[(M1_NUMBER, 0)]) | set(
                f"via-overhang {polygon}" for polygon in via_overhang(layout, cell, m1_drawing, vias, wired)))

        digests[cell_index] = {}
        for layer, datatype, _ in base:
            lines = list(own[(layer, datatype)])
            count = len(lines)
            entries = []
            for child, (placement_digest, placed) in children.items():
                child_hash, child_count = digests[child][(layer, datatype)]
                if child_count:
                    entries.append(f"cell {child_hash} {placement_digest} {placed}")
                    count += placed * child_count
            lines.extend(sorted(entries))
            digests[cell_index][(layer, datatype)] = (sha(lines), count)

    top = tops[0].cell_index()
    lines = [f"gds-unit {layout.dbu:g}"]
    for layer, datatype, index in base:
        digest, count = digests[top][(layer, datatype)]
        name = BASE_NAMES.get(layer, "unlisted")
        lines.append(f"layer {layer}/{datatype} {name} {count} {digest}")
    for cell_index in sorted(wired - {top}, key=lambda index: layout.cell(index).name):
        for layer, datatype, _ in base:
            digest, count = digests[cell_index][(layer, datatype)]
            if count:
                lines.append(f"block {layout.cell(cell_index).name} {layer}/{datatype} {count} {digest}")
    return lines


def via_overhang(layout, cell, m1, vias, wired):
    """M1 of the cell's own vias that lies outside the cell's other M1, merged."""
    landed = db.RecursiveShapeIterator(layout, cell, m1)
    landed.unselect_cells([index for index in vias | wired if index != cell.cell_index()])
    own_vias = db.RecursiveShapeIterator(layout, cell, m1)
    own_vias.max_depth = 1
    own_vias.unselect_all_cells()
    own_vias.select_cells(list(vias))
    # Hierarchical, so that each cell's M1 is compared with the landings once
    store = db.DeepShapeStore()
    store.threads = 1
    overhang = db.Region(own_vias, store) - db.Region(landed, store)
    overhang.flatten()
    return sorted(str(polygon) for polygon in overhang.merged().each())


def digest_lines(def_path, gds_path):
    design, units, die, records = read_def(def_path)
    return def_lines(design, units, die, records) + gds_lines(gds_path, design)


# COMPARISON
def entries(lines, path):
    table = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] in ("master", "layer"):
            key, value = " ".join(words[:2]), words[2:]
        elif words[0] == "block":
            key, value = " ".join(words[:3]), words[3:]
        elif words[0] in ("design", "def-units", "die", "instances", "spares", "gds-unit"):
            key, value = words[0], words[1:]
        else:
            raise DigestError(f"{path}:{number}: line can't be read: {line.strip()}")
        if key in table:
            raise DigestError(f"{path}:{number}: {key} appears twice")
        table[key] = value
    if "design" not in table or "instances" not in table or not any(key.startswith("layer ") for key in table):
        raise DigestError(f"{path}: not a base digest (no design, instances or layers)")
    return table


def count_of(value, position):
    return value[position] if len(value) > position else "?"


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)]


def differences(fresh, committed):
    messages = []
    for key in sorted(set(fresh) | set(committed), key=natural):
        now, then = fresh.get(key), committed.get(key)
        if now == then:
            continue
        kind = key.split()[0]
        if kind == "instances" and now and then:
            if now[0] != then[0]:
                messages.append(f"instances: {now[0]} against {then[0]} committed")
            else:
                messages.append(f"instances: {now[0]} as committed, but named, placed or oriented otherwise")
        elif kind == "master":
            master = key.split()[1]
            if then is None:
                messages.append(f"master {master}: {now[0]} instances, none in the committed base")
            elif now is None:
                messages.append(f"master {master}: none left of {then[0]} committed instances")
            elif now[0] != then[0]:
                messages.append(f"master {master}: {now[0]} instances against {then[0]} committed")
            else:
                messages.append(f"master {master}: {now[0]} instances as committed, "
                                "but named, placed or oriented otherwise")
        elif kind in ("layer", "block"):
            where = f"block {key.split()[1]} layer {key.split()[2]}" if kind == "block" else key
            position = 1 if kind == "layer" else 0
            name = f" ({now[0] if now else then[0]})" if kind == "layer" else ""
            if then is None:
                messages.append(f"{where}{name}: not in the committed base")
            elif now is None:
                messages.append(f"{where}{name}: missing from the layout")
            elif count_of(now, position) != count_of(then, position):
                messages.append(f"{where}{name}: {count_of(now, position)} shapes against "
                                f"{count_of(then, position)} committed")
            else:
                messages.append(f"{where}{name}: {count_of(now, position)} shapes as committed, but other shapes")
        else:
            messages.append(f"{key}: {' '.join(now or ['none'])} against {' '.join(then or ['none'])} committed")
    return messages


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise DigestError(f"{path} can't be read: {error.strerror}") from None


# COMMANDS
def write(args):
    start = time.time()
    lines = digest_lines(args.def_path, args.gds)
    header = (f"# Generated by scripts/base_digest.py write from {args.def_path} and {args.gds}"
              f"{f' ({args.command})' if args.command else ''}; compare with scripts/base_digest.py check")
    with open(args.out + ".new", "w") as stream:
        stream.write("\n".join([header] + lines) + "\n")
    os.replace(args.out + ".new", args.out)
    table = entries(lines, args.out)
    layers = sum(1 for key in table if key.startswith("layer "))
    print(f"base_digest: {table['design'][0]}: {table['instances'][0]} instances, {layers} base layers "
          f"in {args.out} ({time.time() - start:.0f} s)")
    return 0


def check(args):
    start = time.time()
    if not os.path.isfile(args.committed):
        raise DigestError(f"no committed base digest {args.committed}; make release-base writes one "
                          "from the layouts as they stand")
    if args.digest:
        fresh_path = args.digest
        fresh = entries(read_lines(args.digest), args.digest)
    else:
        if not (args.def_path and args.gds):
            raise DigestError("check needs --digest, or --def and --gds")
        fresh_path = f"{args.def_path} and {args.gds}"
        fresh = entries(digest_lines(args.def_path, args.gds), fresh_path)
    committed = entries(read_lines(args.committed), args.committed)
    design = fresh["design"][0]
    messages = differences(fresh, committed)
    if messages:
        entries_text = "1 entry" if len(messages) == 1 else f"{len(messages)} entries"
        print(f"base_digest: the base of {design} in {fresh_path} differs from {args.committed} "
              f"in {entries_text}:", file=sys.stderr)
        for message in messages:
            print(f"  {message}", file=sys.stderr)
        return 1
    layers = sum(1 for key in fresh if key.startswith("layer "))
    print(f"base_digest: the base of {design} equals {args.committed} ({fresh['instances'][0]} instances, "
          f"{layers} base layers, {time.time() - start:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digest of a level's base: placed instances and the GDS "
                                     "layers below the router's.")
    commands = parser.add_subparsers(dest="mode", required=True)
    writer = commands.add_parser("write", help="write the digest of a routed DEF and its GDS")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--gds", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--command", default="", help="how the digest was made, for its first line")
    checker = commands.add_parser("check", help="compare a fresh digest with a committed one")
    checker.add_argument("--def", dest="def_path")
    checker.add_argument("--gds")
    checker.add_argument("--digest", help="a digest already written, in place of --def and --gds")
    checker.add_argument("--committed", required=True)
    args = parser.parse_args()
    try:
        return write(args) if args.mode == "write" else check(args)
    except DigestError as error:
        print(f"base_digest: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
