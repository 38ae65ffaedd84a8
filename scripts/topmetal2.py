# klayout -b -r scripts/topmetal2.py -rd gds=FILE
# Fails on any shape of the block on TopMetal2, and on the kit's TM2.bR: 5 um between TopMetal2 lines where
# one is wider than 5 um and they run side by side for more than 50 um.
import sys

import klayout.db as db

TOPMETAL2 = 134
layout = db.Layout()
layout.read(gds)  # noqa: F821
if len(layout.top_cells()) != 1:
    print(f"FAIL: {gds} has {len(layout.top_cells())} top cells")  # noqa: F821
    sys.exit(1)
top = layout.top_cell()
unit = int(round(1 / layout.dbu))

drawn = db.Region()
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    region = db.Region(top.begin_shapes_rec(index))
    shapes += region.count()
    if info.datatype == 0:
        drawn += region
drawn.merge()

wide = drawn.sized(-5 * unit // 2).sized(5 * unit // 2)
pairs = wide.separation_check(drawn - wide, 5 * unit, False, db.Metrics.Projection, None, 50 * unit)
pairs += wide.space_check(5 * unit, False, db.Metrics.Projection, None, 50 * unit)

print(f"{top.name}: {shapes} TopMetal2 shapes, {wide.count()} wider than 5 um, {pairs.count()} TM2.bR pairs")
failed = False
if shapes:
    print(f"FAIL: the block draws {shapes} shapes on TopMetal2, which belongs to the chip")
    failed = True
if pairs.count():
    for pair in list(pairs.each())[:10]:
        print(f"FAIL: TM2.bR at {pair.first.p1.x / unit:.2f},{pair.first.p1.y / unit:.2f}")
    failed = True
if failed:
    sys.exit(1)
print("pass: no TopMetal2 shape and no TM2.bR pair")
