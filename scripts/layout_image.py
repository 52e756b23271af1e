# Layout picture
# Usage: klayout -zz -r scripts/layout_image.py -rd layout=LAYOUT.def -rd image=OUT.png
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x128.lef",
)]
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_regions = False
config.produce_special_routing = False
config.produce_labels = False
config.produce_pin_names = False
config.produce_net_names = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_obstructions = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()

# Save a small picture of the whole die
print(f"layout_image: writing {image}")
view.save_image(image, 1200, 600)
