#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db


def contents(layout, cell):
    """Digest of a cell's own shapes by layer and of its instances, with the counts."""
    digest = hashlib.sha256()
    shapes = 0
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for layer, datatype, index in layers:
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            digest.update(f"{layer}/{datatype}\n".encode())
            digest.update("\n".join(texts).encode())
            shapes += len(texts)
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}"
                       for instance in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest(), shapes, len(instances)


def main():
    parser = argparse.ArgumentParser(description="Every partition in a top's GDS must be the partition's own GDS.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS", required=True)
    args = parser.parse_args()

    top = db.Layout()
    try:
        top.read(args.top)
    except RuntimeError as error:
        print(f"handoff_gds: {args.top} can't be read: {error}", file=sys.stderr)
        return 1

    status = 0
    for pair in args.block:
        name, _, path = pair.partition("=")
        cell = top.cell(name)
        if cell is None:
            print(f"handoff_gds: {args.top} has no cell {name}", file=sys.stderr)
            status = 1
            continue
        block = db.Layout()
        try:
            block.read(path)
        except RuntimeError as error:
            print(f"handoff_gds: {path} can't be read: {error}", file=sys.stderr)
            status = 1
            continue
        if len(block.top_cells()) != 1:
            print(f"handoff_gds: {path} has {len(block.top_cells())} top cells", file=sys.stderr)
            status = 1
            continue
        if top.dbu != block.dbu:
            print(f"handoff_gds: {path} has a unit of {block.dbu} um against {top.dbu} in the top", file=sys.stderr)
            status = 1
            continue
        inside = contents(top, cell)
        own = contents(block, block.top_cells()[0])
        if inside != own:
            print(f"handoff_gds: {name} in {args.top} ({inside[1]} shapes, {inside[2]} instances) differs "
                  f"from {path} ({own[1]} shapes, {own[2]} instances)", file=sys.stderr)
            status = 1
            continue
        print(f"handoff_gds: {name} in the top equals {path} ({own[1]} shapes, {own[2]} instances)")
    return status


if __name__ == "__main__":
    sys.exit(main())
