# ============================================================================
# empty_cell.py : layout of the scan flop cleared
# ============================================================================
# expect: FAIL cells: SDFHx1_ASAP7_75t_R is empty

import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["CASE_IN"])

flop = layout.cell("SDFHx1_ASAP7_75t_R")
if flop is None or flop.is_empty():
    raise SystemExit("empty_cell: no layout for SDFHx1_ASAP7_75t_R")
flop.clear()

layout.write(os.environ["CASE_OUT"])
