import os
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
picture = sys.argv[3] if len(sys.argv) > 3 else None
design = "fde"
sram = "sky130_sram_2kbyte_1rw1r_32x512_8"
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A")
cells = os.path.join(pdk, "libs.ref", "sky130_fd_sc_hd")
macros = os.path.join(pdk, "libs.ref", "sky130_sram_macros")
tech = os.path.join(pdk, "libs.tech", "klayout", "tech")

# DEF
# Cells come in as empty placeholders and are filled from the kit's GDS
# below. LEF paths are absolute, so the vias do not depend on where the DEF
# lies.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(tech, "sky130A.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(cells, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(cells, "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(macros, "lef", sram + ".lef"),
]
config.macro_resolution_mode = 2
config.produce_pins = True
config.produce_labels = True
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False

layout = db.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{source} has no cell {design}")

placed = top.child_instances()

# CELL AND SRAM GDS
layout.read(os.path.join(cells, "gds", "sky130_fd_sc_hd.gds"))
layout.read(os.path.join(macros, "gds", sram + ".gds"))
# Kit cells that the design does not use are pruned. Some kit cells hold
# others (inv_2, conb_1, nand2_2 and nor2_2 among them), so a recursive
# delete of the unused ones also took those, and the GDS lost every
# instance of them; pruning keeps children that the design still uses.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
problems = []
if top.child_instances() != placed:
    problems.append(f"{placed - top.child_instances()} of the DEF's {placed} instances were lost in the merge")
used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    problems.append(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
if sram not in used or layout.cell(sram).is_empty():
    problems.append(f"{sram} is missing or empty")
# Signal vias come in as cells named after the technology LEF's vias. The
# supply vias are the DEF's own and do not count here.
children = [layout.cell(index) for index in top.each_child_cell()]
for name in ("M1M2_PR", "M2M3_PR", "M3M4_PR"):
    if not any(name in cell.name and not cell.is_empty() for cell in children):
        problems.append(f"no {name} vias in the routing")
if problems:
    for problem in problems:
        print(f"stream_gds: {problem}")
    sys.exit(1)

layout.write(target)
instances = sum(1 for _ in top.each_inst())
print(f"{target}: {instances} instances, {len(used)} cells, {layout.cell(sram).name} from the kit's GDS")

# PICTURE
# Routing and macros only, from the top cell and one level down, because
# the full cell hierarchy renders as a solid block at this scale.
if picture:
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.load_layer_props(os.path.join(tech, "sky130A.lyp"))
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(picture, 2720, 680)
