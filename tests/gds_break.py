# Broken copy of a GDS view
#
# Run as: klayout -zz -r tests/gds_break.py -rd gds=VIEW.gds -rd out=COPY.gds
#   -rd case=top|layer

import sys

import pya

layout = pya.Layout()
layout.read(globals()["gds"])
case = globals()["case"]

# Rename the top cell, or delete every M5 shape (layer 50/0)
if case == "top":
    top = layout.top_cell()
    print(f"gds_break: top cell {top.name} renamed to {top.name}_copy")
    top.name = top.name + "_copy"
elif case == "layer":
    index = layout.find_layer(50, 0)
    if index is None:
        print("gds_break: no layer 50/0 to delete")
        sys.exit(1)
    layout.delete_layer(index)
    print("gds_break: layer 50/0 deleted")
else:
    print(f"gds_break: unknown case {case}")
    sys.exit(1)

layout.write(globals()["out"])
print(f"gds_break: wrote {globals()['out']}")
