# deliberate test bug: an M3 wire narrower than the rule's 18 nm is drawn in
# the top cell of a copy of the GDS, at the centre of the die's corner window

import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
m3 = layout.layer(30, 0)
top.shapes(m3).insert(kdb.DBox(5.0, 4.0, 5.010, 5.0))
layout.write(target)
print(f"a 10 nm wide M3 wire at (5.0, 4.0) um in {target}")
