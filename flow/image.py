import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]

# master sizes from the views
sizes = {}
lef_dir = os.path.join(platform, "lef")
for name in [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + ["fakeram_256x128.lef", "fakeregfile_32x46.lef"]:
    text = open(os.path.join(lef_dir, name)).read()
    for master, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[master] = (float(width), float(height))

# placed components
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", section, re.M)
if not placed:
    sys.exit("image: no placed components in " + def_file)

# one layer for each unit; combinational cells have no unit in their names
colours = {
    "memory": 0x707070, "u_fault_intake": 0x1f77b4, "u_page_extractor": 0xff7f0e, "u_page_table": 0xd62728,
    "u_page_request": 0x9467bd, "u_waiter_tracker": 0x8c564b, "u_replay_buffer": 0xe377c2,
    "u_replay_engine": 0x2ca02c, "u_control_regs": 0x17becf, "u_return_bus": 0xbcbd22, "other": 0xd0d0d0,
}
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("pfs")
layers = {unit: picture.layer(number, 0) for number, unit in enumerate(colours)}
for name, master, x, y in placed:
    if master not in sizes or master.startswith("TAPCELL"):
        continue
    width, height = sizes[master]
    if master.startswith("fake"):
        unit = "memory"
    else:
        match = re.match(r"\\?(u_[a-z_]+)", name)
        unit = match.group(1) if match and match.group(1) in colours else "other"
        if name.startswith("return_bus_out_reg"):
            unit = "u_return_bus"
    left, bottom = float(x) / units, float(y) / units
    canvas.shapes(layers[unit]).insert(db.DBox(left, bottom, left + width, bottom + height))
outline = picture.layer(100, 0)
canvas.shapes(outline).insert(db.DBox(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for number, unit in enumerate(colours):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colours[unit]
    props.frame_color = colours[unit]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"100/0@{index + 1}"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(2, 2))
view.save_image(png_file, 900, 470)
print(f"image: {png_file}, {len(placed)} components")
