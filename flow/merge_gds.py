import os
import sys

import klayout.db as db

SRAM_MASTERS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]


# The flow platform's copy of a kit file where it has one, else the kit's own,
# as the layout scripts read them.
def kit_view(kind, name):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for folder in (os.path.join(platform, kind), os.path.join(kit, "sg13g2_stdcell", kind),
                   os.path.join(kit, "sg13g2_sram", kind)):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    sys.exit(f"merge_gds: no {kind} view {name}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py LAYOUT.def OUT.gds")
    def_path, gds_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # DEF WITH EMPTY CELLS
    # Cells come in as empty shells, so that only the GDS views fill them
    # and no LEF abstract is written over a real layout.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [kit_view("lef", "sg13g2_tech.lef"), kit_view("lef", "sg13g2_stdcell.lef")] \
        + [kit_view("lef", master + ".lef") for master in SRAM_MASTERS]
    lefdef.macro_resolution_mode = 2
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # FILL INTO THE TOP CELL
    # The DEF reader puts FILLS into a cell of their own on the fill
    # datatypes (22 by the map file). They are moved into the top cell,
    # because sign-off takes shapes that the database lacks only there.
    fill_cell = layout.cell(top.name + "_DEF_FILL")
    if fill_cell is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        layout.delete_cell(fill_cell.cell_index())

    # CELL VIEWS
    for name in ["sg13g2_stdcell.gds"] + [master + ".gds" for master in SRAM_MASTERS]:
        layout.read(kit_view("gds", name))

    # CHECKS
    # Every cell that the DEF places must have come with shapes.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and not cell.name.startswith("VIA_")):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.add_cell(top.cell_index())
    layout.write(gds_path, save)
    print(f"merge_gds: {top.name} with {len(list(top.each_child_cell()))} cells written to {gds_path}")


main()
