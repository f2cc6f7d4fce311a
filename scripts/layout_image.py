# Layout picture of a DEF with the kit's LEF views, for the README and run records.
# Run: klayout -zz -r scripts/layout_image.py -rd def=FILE -rd png=FILE
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_2048x39.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_256x128.lef",
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, lef) for lef in lefs]
config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 660)
