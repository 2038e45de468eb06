"""deliberate test bug: one shape taken out of the partition's hand-off GDS"""

import klayout.db as db

PATH = "build/handoff/gds/ctt_chan.gds"

layout = db.Layout()
layout.read(PATH)
cell = layout.cell("ctt_chan")
layer = next(index for index in layout.layer_indexes() if not cell.shapes(index).is_empty())
shapes = cell.shapes(layer)
shapes.erase(next(iter(shapes.each())))
layout.write(PATH)
print(f"one shape of layer {layout.get_info(layer)} taken out of {PATH}")
