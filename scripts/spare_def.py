"""Writes a copy of a placed or routed DEF that keeps only the macros, the partitions and the
spare cells, with no nets or groups, for a picture of where the spares lie."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--blocks", nargs="*", default=[], help="masters kept besides the spares")
parser.add_argument("--margin-um", type=float, default=5.0, help="margin of each cluster's marker box")
parser.add_argument("--lefs", nargs="*", default=[], help="LEF files that size the kept blocks")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
if start < 0 or end < 0:
    sys.exit(f"{args.def_file}: no COMPONENTS section")
body = text[text.index("\n", start + 1) + 1:end + 1]
records = [record.strip() for record in body.split(";") if record.strip()]
kept = []
spares = 0
for record in records:
    fields = record.split()
    if len(fields) < 3 or fields[0] != "-":
        sys.exit(f"{args.def_file}: unreadable component {record[:60]!r}")
    name, master = fields[1], fields[2]
    if name.startswith(args.prefix):
        spares += 1
    elif not any(re.fullmatch(pattern, master) for pattern in args.blocks):
        continue
    kept.append(record)
if spares == 0:
    sys.exit(f"{args.def_file}: no cell is named {args.prefix}*")

# A placement blockage around each cluster marks it, since a single spare is a few pixels wide.
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit(f"{args.def_file}: no UNITS line")
margin = int(args.margin_um * int(units.group(1)))
clusters = {}
for record in kept:
    fields = record.split()
    if not fields[1].startswith(args.prefix):
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
    if not place:
        sys.exit(f"{args.def_file}: spare {fields[1]} is not placed")
    x, y = int(place.group(1)), int(place.group(2))
    cluster = re.sub(r"_(\d+|tie)$", "", fields[1])
    box = clusters.setdefault(cluster, [x, y, x, y])
    clusters[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
markers = [f"   - PLACEMENT RECT ( {box[0] - margin} {box[1] - margin} ) ( {box[2] + margin} {box[3] + margin} ) ;"
           for box in clusters.values()]

# Each kept block is outlined by a routing blockage on the top metal, since a macro without a
# layout draws as a name alone.
sizes = {}
for lef in args.lefs:
    for match in re.finditer(r"\nMACRO (\S+)\n(.*?)\nEND \1", open(lef).read(), flags=re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
scale = int(units.group(1))
for record in kept:
    fields = record.split()
    if fields[1].startswith(args.prefix):
        continue
    if fields[2] not in sizes:
        sys.exit(f"{args.def_file}: no LEF gives the size of {fields[2]}")
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
    width, height = (round(value * scale) for value in sizes[fields[2]])
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)), int(place.group(2))
    markers.append(f"   - LAYER M9 RECT ( {x} {y} ) ( {x + width} {y + height} ) ;")

head = text[:start + 1]
tail = text[end + len("\nEND COMPONENTS"):]
# The design's own blockages would read as markers, so they are left out.
tail = re.sub(r"\nBLOCKAGES \d+ ;.*?\nEND BLOCKAGES", "", tail, flags=re.S)
tail = f"\nBLOCKAGES {len(markers)} ;\n" + "\n".join(markers) + "\nEND BLOCKAGES" + tail
with open(args.out, "w") as out:
    out.write(head)
    out.write(f"COMPONENTS {len(kept)} ;\n")
    for record in kept:
        out.write(f"   {record} ;\n")
    out.write("END COMPONENTS")
    out.write(tail)
print(f"spare_def: {spares} spare cells in {len(clusters)} clusters and {len(kept) - spares} blocks "
      f"of {len(records)} components")
