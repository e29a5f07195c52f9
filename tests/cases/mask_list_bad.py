# Mask list input with the westmost M9 strap of the top cell moved 0.1 um
# east. The metal ECO of release 1.2 leaves M9 as it was.
# Usage: mask_list_bad.py GDS COPY
import sys

import klayout.db as kdb

source, copy = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
top = layout.cell("ftnr")
straps = top.shapes(layout.find_layer(90, 0))
strap = min(straps.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
before = strap.dbbox()
strap.transform(kdb.DTrans(kdb.DVector(0.1, 0)))
layout.write(copy)
print(f"mask fault: 90/0 strap at {before} moved to {strap.dbbox()} in {copy}")
