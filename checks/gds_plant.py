#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--shape", help="LAYER/DATATYPE: add one box in the top cell")
    change.add_argument("--move", help="move the top cell's first instance of a cell so named by one placement site")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    if args.shape:
        number, datatype = (int(value) for value in args.shape.split("/"))
        centre = top.bbox().center()
        size = int(round(0.1 / layout.dbu))
        top.shapes(layout.layer(number, datatype)).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
        print(f"added a box on {number}/{datatype} in {top.name} at {centre.to_dtype(layout.dbu)}")
    else:
        moved = None
        for instance in top.each_inst():
            if layout.cell(instance.cell_index).name == args.move:
                moved = instance
                break
        if moved is None:
            print(f"error: {top.name} has no instance of {args.move}")
            return 1
        # 0.054 um is the kit's placement site
        moved.transform(db.Trans(int(round(0.054 / layout.dbu)), 0))
        print(f"moved one {args.move} in {top.name} to {moved.dcplx_trans}")
    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
