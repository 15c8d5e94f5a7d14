# The slice's GDS holds no TopMetal2 or TopVia2 shape: the chip's own grid
# takes that layer over the slice (specification's routing layers).
#   klayout -b -r scripts/topmetal2_check.py -rd gds=FILE [-rd make_bad=FILE]
# With make_bad, it writes FILE as a one-box GDS with a TopMetal2 shape and
# checks that instead, so that a failure can be seen on a bad input.
# The last line is "topmetal2_check: pass" or "topmetal2_check: FAIL ...".
import os
import sys

import klayout.db as kdb

TOPMETAL2 = 134
TOPVIA2 = 133


def fail(reason):
    print(f"topmetal2_check: FAIL {reason}")
    sys.exit(1)


path = globals().get("gds", "")
bad = globals().get("make_bad", "")
if bad:
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad")
    top.shapes(layout.layer(TOPMETAL2, 0)).insert(kdb.Box(0, 0, 4000, 4000))
    layout.write(bad)
    path = bad
if not path or not os.path.isfile(path):
    fail(f"no GDS at '{path}'")

layout = kdb.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {path}")
top = tops[0]
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (TOPMETAL2, TOPVIA2):
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        print(f"{info.layer}/{info.datatype}: {count} shapes")
        found += count
print(f"top cell {top.name}, {len(layout.layer_indexes())} layers read")
if found:
    fail(f"{found} TopMetal2 or TopVia2 shapes in {path}")
print("topmetal2_check: pass")
