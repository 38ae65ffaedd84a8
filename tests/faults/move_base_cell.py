"""deliberate test bug: the ECO's GDS has one logic cell moved by a site, as a legalizer would move a neighbour

Run from the project root: python3 tests/faults/move_base_cell.py [GDS [OUTPUT]]
The GDS (build/flow/trial/13_trial.gds unless given) is rewritten in place unless an output is given.
"""
import os
import re
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.48

gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/trial/13_trial.gds"
output = sys.argv[2] if len(sys.argv) > 2 else gds
layout = db.Layout()
layout.read(gds)
top = layout.cell("qam_analyzer")
if top is None:
    sys.exit(f"error: {gds} has no cell qam_analyzer")

# logic cell nearest the die centre
centre = top.bbox().center()
logic = [instance for instance in top.each_inst()
         if re.match(r"sg13g2_(?!fill|decap|tap|antenna)", instance.cell.name)]
if not logic:
    sys.exit(f"error: {gds} places no logic cell in qam_analyzer")
instance = min(logic, key=lambda each: (each.bbox().center().distance(centre), each.cell.name))
before = instance.bbox().to_dtype(layout.dbu)

# one site to the right
instance.transform(db.Trans(int(round(SITE_WIDTH_UM / layout.dbu)), 0))
if os.path.dirname(output):
    os.makedirs(os.path.dirname(output), exist_ok=True)
layout.write(output)
print(f"{instance.cell.name} at {before} moved {SITE_WIDTH_UM} um to the right, written to {output}")
