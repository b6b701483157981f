import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
nwell = layout.layer(31, 0)
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == "RM_IHPSG13_1P_256x32_c2_bm_bist":
        box = instance.bbox()
        break
else:
    sys.exit("no RM_IHPSG13_1P_256x32_c2_bm_bist instance")
step = int(1.0 / layout.dbu)
left = box.left - 12 * step
bottom = box.bottom + 10 * step
top.shapes(nwell).insert(db.Box(left, bottom, left + 3 * step, bottom + 5 * step))
top.shapes(nwell).insert(db.Box(left + 4 * step, bottom, left + 7 * step, bottom + 5 * step))
layout.write(target)
