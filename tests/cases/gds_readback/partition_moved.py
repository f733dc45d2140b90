# ============================================================================
# partition_moved.py : u_chan3 one database unit east
# ============================================================================
# expect: FAIL partitions: u_chan3 stands at

import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["CASE_IN"])
top = layout.cell("ssu_top")

moved = 0
for instance in top.each_inst():
    if instance.cell.name == "ssu_channel" and instance.property(1) == "u_chan3":
        instance.transform(db.Trans(db.Vector(1, 0)))
        moved += 1
if moved != 1:
    raise SystemExit(f"partition_moved: {moved} instances named u_chan3")

layout.write(os.environ["CASE_OUT"])
