#!/usr/bin/env python3
import sys

import klayout.db as db

# A copy of the GDS with one box more on Metal3 and one on Via2 of the top
# cell, in an empty corner of the die.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = db.DBox(2.0, 2.0, 2.5, 2.5)
top.shapes(layout.layer(30, 0)).insert(box)
top.shapes(layout.layer(29, 0)).insert(box)
layout.write(target)
