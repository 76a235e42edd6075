# Layout picture of a placed or routed level, for the run records and the README.
#   klayout -zz -rd source=LEVEL.def -rd picture=OUT.png -rd size=PIXELS -rd lefs="A.lef B.lef" -r flow/layout_picture.py
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "fakeregfile_128x64.lef"),
    os.path.join(platform, "fakeregfile_64x64.lef"),
] + lefs.split()

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(picture, int(size), int(size))
