import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "sg13g2_tech.lef",
    platform + "sg13g2_stdcell.lef",
    os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 1000)
