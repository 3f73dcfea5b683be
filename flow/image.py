# ============================================================================
# image.py : picture of a placed DEF, drawn by KLayout
# ============================================================================
# Run as klayout -zz -rd def=DEF -rd platform=DIR -rd lefs="A B" -rd out=PNG
import os

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, "")
view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")

# Outlines of die, cells and banks, the banks' obstructions and the Metal5
# straps over them; the rails and TopMetal1 straps would hide the cells
shown = [
    ("189/4", "#30405a", 1, "outlines"),
    ("50/4", "#e0b040", 9, "bank obstructions"),
    ("67/0", "#c05050", 1, "Metal5"),
    ("8/2", "#20a020", 0, "pins"),
]
for source, color, pattern, name in shown:
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.name = name
    layer.fill_color = int(color[1:], 16)
    layer.frame_color = int(color[1:], 16)
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
view.save_image(out, 1500, 1000)
print(f"image.py: wrote {out}")
