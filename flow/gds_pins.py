import pya

# PORT PINS ON METAL
# The merge writes the block's ports on the pin datatype only. The same shapes
# go on the drawn metal of the top cell, so that the wires reach the ports in
# the layout as in the database.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
layout.write(out_gds)
print(f"[INFO] copied {copied} port shapes of {top.name} to drawn metal")
