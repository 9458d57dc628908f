# Zoomed picture of the functional ECO's region, before or after, with the ECO's cells marked
# klayout -zz -r eco/picture.py -rd side=before|after -rd before_def=F -rd after_def=F
#   -rd report=5_eco_function.txt -rd lef_files="A B" -rd png_file=F [-rd window="X1 Y1 X2 Y2"]
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
outline = db.LayerInfo(189, 4, "OUTLINE")
name_key = "name"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# The kit's macros carry a FOREIGN line, and the default resolution then leaves them as
# empty ghost cells, so the LEF geometry is asked for explicitly
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/4)"
config.instance_property_name = name_key

# Cells of the report
# The database escapes brackets with a backslash and the DEF reader drops the escape
cells = {"added": {}, "removed": {}}
counts = {}
with open(report) as lines:
    for line in lines:
        fields = line.split()
        if fields and fields[0] in cells:
            cells[fields[0]][fields[1].replace("\\", "")] = fields[2:]
        elif fields and fields[0].startswith("cells_"):
            counts[fields[0][len("cells_"):]] = int(fields[1])
for kind in cells:
    if counts.get(kind) != len(cells[kind]) or not cells[kind]:
        raise RuntimeError(f"{report}: {len(cells[kind])} {kind} cells listed, count line says {counts.get(kind)}")
marked = {"before": "removed", "after": "added"}[side]


def cell_boxes(layout, names, kind):
    boxes = {}
    outline_layer = layout.layer(outline)
    for instance in layout.top_cell().each_inst():
        name = instance.property(name_key)
        if name in names:
            boxes[name] = instance.dbbox(outline_layer)
    missing = sorted(set(names) - set(boxes))
    if missing:
        raise RuntimeError(f"{len(missing)} {kind} cells not in the DEF, first {missing[0]}")
    return boxes


# Drawn side
view = lay.LayoutView()
view.load_layout(before_def if side == "before" else after_def, options, True)
layout = view.active_cellview().layout()
boxes = cell_boxes(layout, cells[marked], marked)

# Added cells against their reported places
if side == "after":
    moved = [name for name, box in boxes.items()
             if abs(box.left - float(cells["added"][name][1])) > 0.001
             or abs(box.bottom - float(cells["added"][name][2])) > 0.001]
    print(f"added cells at their reported place: {len(boxes) - len(moved)} of {len(boxes)}")
    for name in moved[:10]:
        print(f"  moved {name} to {boxes[name].left:.2f} {boxes[name].bottom:.2f}")

# Window over both sides, so that the two pictures compare
if "window" in globals():
    window = db.DBox(*[float(value) for value in window.split()])
else:
    other = db.Layout()
    other.read(after_def if side == "before" else before_def, options)
    other_kind = "added" if side == "before" else "removed"
    window = db.DBox()
    for box in list(boxes.values()) + list(cell_boxes(other, cells[other_kind], other_kind).values()):
        window += box
    margin = float(globals().get("margin", 20))
    window = window.enlarged(margin, margin)
print(f"{side}: {len(boxes)} {marked} cells marked, window {window.left:.1f} {window.bottom:.1f} "
      f"{window.right:.1f} {window.top:.1f} um")

# Marks on a layer of their own, drawn over the kit's layers
mark_layer = layout.layer(db.LayerInfo(1000, 0, "ECO"))
for box in boxes.values():
    layout.top_cell().shapes(mark_layer).insert(box)

# Kit's layers faded, so that the marks stand out at this scale
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
for node in view.each_layer():
    node.fill_brightness = 85
    node.frame_brightness = 85
colour = {"added": 0xe00000, "removed": 0x0040ff}[marked]
mark = lay.LayerPropertiesNode()
mark.source = "1000/0"
mark.name = f"ECO {marked}"
mark.fill_color = colour
mark.frame_color = colour
mark.dither_pattern = 0
mark.width = 2
view.insert_layer(view.end_layers(), mark)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#808080")
view.set_config("grid-visible", "false")
view.max_hier()
width = int(globals().get("png_width", 1200))
height = max(200, int(width * window.height() / window.width()))
view.resize(width, height)
view.zoom_box(window)
view.save_image(png_file, width, height)
