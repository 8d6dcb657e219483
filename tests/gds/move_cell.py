#!/usr/bin/env python3
# ==============================================================================
# move_cell.py : one placed cell moved, for the layer compare
# ==============================================================================
"""Writes a copy of a GDS in which one placed cell (the first instance of
NAME in the top cell, a spare NAND2 by default) lies one site (0.054 um)
further east. The layer compare must fail on it.

Usage: move_cell.py IN.gds OUT.gds [NAME]"""

import sys

import klayout.db as db


def main(source, target, name="NAND2x1_ASAP7_75t_R"):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    step = int(round(0.054 / layout.dbu))
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name == name:
            before = inst.trans
            inst.trans = db.Trans(step, 0) * inst.trans
            print(f"move_cell: {name} moved from {before} to {inst.trans}")
            layout.write(target)
            return 0
    print(f"move_cell: no {name} in {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
