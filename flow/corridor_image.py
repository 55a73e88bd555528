# Corridor routing picture from a final DEF

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                        "sky130_sram_1kbyte_1rw1r_32x256_8.lef")

# Read the DEF with signal and supply wires on layers of their own
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.routing_suffix = ".NET"
options.lefdef_config.special_routing_suffix = ".SPNET"
options.lefdef_config.routing_datatype = 10
options.lefdef_config.special_routing_datatype = 20
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    sram_lef,
]
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("grid-visible", "false")

# Show the signal wires by layer and the regions, nothing else
colours = {"met1.NET": 0xff3030, "met2.NET": 0x30d030, "met3.NET": 0x4080ff, "met4.NET": 0xffd000, "REGIONS": 0xffffff}
for layer in view.each_layer():
    name = layer.source.split()[0].strip("'").split(";")[0]
    layer.visible = name in colours
    if layer.visible:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 0 if name != "REGIONS" else 1
        layer.width = 0

# Frame the corridor with a margin above and below
y0, y1 = float(corridor_y0), float(corridor_y1)
x0, x1 = float(window_x0), float(window_x1)
view.zoom_box(pya.DBox(x0, y0 - 20, x1, y1 + 20))
width = int(width_px)
height = int(width * (y1 - y0 + 40) / (x1 - x0))
print(f"corridor_image: writing {png_file}, x {x0} to {x1}, y {y0 - 20} to {y1 + 20} um")
view.save_image(png_file, width, height)
