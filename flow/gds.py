import os
import sys
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/"
design = os.environ["DESIGN"]
memory = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the platform's technology and layer map; views named by full path, since a .lyt counts LEF paths from the DEF
technology = pya.Technology()
technology.load(platform + "sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "sg13g2.map"
options.lefdef_config.lef_files = [
    platform + "lef/sg13g2_tech.lef",
    platform + "lef/sg13g2_stdcell.lef",
    kit + "sg13g2_sram/lef/" + memory + ".lef",
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)

# cell views from the kit's GDS in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(kit + "sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout.read(kit + "sg13g2_sram/gds/" + memory + ".gds")

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# every cell that the top places has its layout, and nothing lies outside the top cell
# (the SRAM's own hierarchy holds some empty cells)
errors = 0
final_top = final.cell(design)
for index in final_top.each_child_cell():
    cell = final.cell(index)
    if cell.is_empty():
        print("cell without layout: " + cell.name)
        errors += 1
for cell in final.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print("cell outside the top: " + cell.name)
        errors += 1
if errors:
    sys.exit(1)

# no timestamps, so that two streams of one DEF give the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(os.environ["GDS"], save)
print("gds: %d cells written to %s" % (final.cells(), os.environ["GDS"]))
