import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells of the ASAP7 kit.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="macro LEF files beyond the kit's cells")
parser.add_argument("--layout", nargs="*", default=[], help="GDS files of hardened macros, merged for their instances")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, and a via that
# the reader can't resolve is dropped with only a warning. Every LEF is given
# here by its full path instead.
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                    *sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))),
                    *(os.path.abspath(path) for path in arguments.lef)]
lefdef.read_lef_with_def = False

# cells from the kit's GDS
# Every macro is taken as FOREIGN, so that a cell comes from the kit's layout
# as an instance. The SRAMs have no layout and stay empty cells that hold
# only their place. A hardened macro comes from its own GDS.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))) + \
    [os.path.abspath(path) for path in arguments.layout]

layout = db.Layout()
layout.read(arguments.def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {', '.join(cell.name for cell in top)}")
top = top[0]

# summary
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + 1
empty = sorted(name for name in instances if layout.cell(name).bbox().empty())
pins = sum(1 for layer in layout.layer_indexes() if layout.get_info(layer).datatype == 251
           for _ in top.shapes(layer).each())
labels = sum(1 for layer in layout.layer_indexes() for _ in top.shapes(layer).each(db.Shapes.STexts))
print(f"gds: {len(instances)} cells, {sum(instances.values())} instances, {pins} pin shapes, {labels} labels")
print(f"gds: empty cells {', '.join(empty) or 'none'}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.write_context_info = False
top.write(arguments.gds, save_options)
print(f"gds: wrote {arguments.gds}")
