# KLayout script: klayout -zz -r flow/merge_gds.py -rd platform=DIR -rd def_file=FILE -rd out=FILE
import glob
import os

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef")]
options.lefdef_config.read_lef_with_def = False

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell's shapes replace its LEF abstract. The kit ships no layout for the fakeram macros, so
# they stay as their abstracts.
for gds in glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")):
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name.startswith("fakeram"):
            continue
        target.clear()
        target.copy_tree(cell)

# The fakeram abstracts are not layout: each puts its M4 supply stripes 24 nm from its signal pins, which the
# deck reads as an M4 end-of-line fault inside the macro. The macro cells stay in place and empty, as the kit's
# own flow streams them.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if missing:
    raise SystemExit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[0]}")
layout.write(out)
print(f"merge_gds: wrote {out}")
