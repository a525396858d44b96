import sys

import pya

# Run by klayout -b -r with -rd gds= and -rd out=. Writes the layout with one M2 shape of its
# top cell taken out, as a bad input for the GDS check.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]
shapes = top.shapes(layout.layer(20, 0))
if shapes.is_empty():
    print(f"FAIL {gds} has no M2 shape in {top.name}")
    sys.exit(1)
shapes.erase(next(iter(shapes.each())))
layout.write(out)
print(f"wrote {out} with one M2 shape of {top.name} taken out")
