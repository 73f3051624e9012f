"""Writes a copy of a placed or routed DEF that keeps only the macros, the partitions and the
spare cells, with no nets, for a picture of where the spares lie."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--blocks", nargs="*", default=[], help="masters kept besides the spares")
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

head = text[:start + 1]
tail = text[end + len("\nEND COMPONENTS"):]
for section in ("NETS", "SPECIALNETS"):
    tail = re.sub(rf"\n{section} \d+ ;.*?\nEND {section}", "", tail, flags=re.S)
with open(args.out, "w") as out:
    out.write(head)
    out.write(f"COMPONENTS {len(kept)} ;\n")
    for record in kept:
        out.write(f"   {record} ;\n")
    out.write("END COMPONENTS")
    out.write(tail)
print(f"spare_def: {spares} spare cells and {len(kept) - spares} blocks of {len(records)} components")
