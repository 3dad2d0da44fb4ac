#!/usr/bin/env python3
"""Writes a copy of a layout with one extra Activ rectangle in its top cell, which the layer XOR must fail."""

import sys

import klayout.db as kdb

source, target, top = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"plant: no cell {top} in {source}")
box = cell.bbox()
activ = layout.layer(1, 0)
cell.shapes(activ).insert(kdb.Box(box.left + 1000, box.bottom + 1000, box.left + 3000, box.bottom + 2000))
layout.write(target)
