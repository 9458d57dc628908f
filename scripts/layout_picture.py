# Picture of a level in the kit's colours, from its DEF drawn with the LEF views, or from
# its GDS with every cell's own layout (the assembled block)
# klayout -zz -r scripts/layout_picture.py -rd def_file=F -rd lef_files="A B" -rd png_file=F
# klayout -zz -r scripts/layout_picture.py -rd gds_file=F -rd png_file=F
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = lay.LayoutView()
if "gds_file" in globals():
    view.load_layout(gds_file, True)
else:
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lef_files.split()
    config.read_lef_with_def = False
    # The kit's cells carry a FOREIGN line, and by default they are then left as empty
    # ghost cells, so the LEF geometry is asked for
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (189/4)"
    view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#808080")
view.set_config("grid-visible", "false")
view.max_hier()
box = view.active_cellview().cell.dbbox()
width = int(globals().get("png_width", 1600))
height = max(200, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
view.save_image(png_file, width, height)
