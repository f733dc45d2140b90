# ============================================================================
# notch_cell.py : one buffer placed in the middle of the notch
# ============================================================================
# expect: FAIL notch: layer

import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["CASE_IN"])
top = layout.cell("ssu_top")

# The buffer's shapes lie one level down, so the check must look through
# the hierarchy to find them.
buffer = layout.cell("BUFx2_ASAP7_75t_R")
if buffer is None or buffer.bbox().empty():
    raise SystemExit("notch_cell: no layout for BUFx2_ASAP7_75t_R")
middle = db.DPoint(717.696 - 120.0, 264.870 - 58.0)
top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans(middle)))

layout.write(os.environ["CASE_OUT"])
