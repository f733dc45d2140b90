# ============================================================================
# undefined_cell.py : inverter referenced but its definition left out
# ============================================================================
# expect: FAIL cells: INVx1_ASAP7_75t_R is referenced but not defined

import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["CASE_IN"])

# The writer leaves out the definition of a ghost cell and keeps every
# reference to it.
inverter = layout.cell("INVx1_ASAP7_75t_R")
if inverter is None:
    raise SystemExit("undefined_cell: no cell INVx1_ASAP7_75t_R")
inverter.clear()
inverter.ghost_cell = True

layout.write(os.environ["CASE_OUT"])
