import sys
import time

import klayout.db as db

# FILL SETTINGS
# Activ fill is drawn on 1/22 in the top cell only, where no cell instance
# lies, since sign-off allows no device layer over a cell. Filler cells are
# instances too, so the fill lands in the gaps that rows leave around the
# SRAMs and at the die's edges.
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
BOUNDARY = (189, 4)
SHAPES = [                  # width, height and gap in um, largest first
    (3.4, 3.4, 1.6),        # the kit's own Activ fill pattern
    (5.0, 1.2, 1.2),        # bars along the narrow gaps, at the kit's space between large and small fill
    (1.2, 5.0, 1.2),
    (2.0, 2.0, 1.2),
    (1.2, 1.2, 1.2),
]
CELL_SPACE = 1.1            # from an instance's outline (AFil.c to Cont and GatPoly, AFil.d to NWell)
DIE_MARGIN = 1.0            # inside the die outline

# GatPoly stays unfilled. The cells alone give it 22% against the kit's
# lower limit of 15%, and it has no window rule.


def fill_pass(target, region, width, height, gap, dbu):
    # Shapes of one size in the region, flattened into the target shapes.
    scratch = db.Layout()
    scratch.dbu = dbu
    layer = scratch.layer(*ACTIV_FILL)
    pattern = scratch.create_cell("activ_fill")
    shape = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
    spacing = int(round(gap / dbu))
    step = db.Box(0, 0, shape.width() + spacing, shape.height() + spacing)
    pattern.shapes(layer).insert(shape)
    holder = scratch.create_cell("holder")
    remaining = db.Region()
    holder.fill_region(region, pattern.cell_index(), step, db.Vector(step.width(), 0), db.Vector(0, step.height()),
                       None, remaining, db.Vector(0, 0), None)
    holder.flatten(True)
    placed = db.Region(holder.shapes(layer))
    target.insert(placed)
    return placed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frontend_fill.py IN.gds OUT.gds")
    source_path, target_path = sys.argv[1:]
    start = time.time()
    layout = db.Layout()
    layout.read(source_path)
    top = layout.top_cell()
    dbu = layout.dbu

    # DIE AND KEEP-OUTS
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit("frontend_fill: no die outline on 189/4 in the top cell")
    die = db.Region(top.shapes(boundary)).merged()
    cells = db.Region()
    instances = 0
    for instance in top.each_inst():
        cells.insert(instance.bbox())
        instances += 1
    cells.merge()
    drawn = layout.find_layer(*ACTIV)
    top_activ = db.Region(top.shapes(drawn)) if drawn is not None else db.Region()
    free = die.sized(-int(round(DIE_MARGIN / dbu))) - cells.sized(int(round(CELL_SPACE / dbu))) \
        - top_activ.sized(int(round(CELL_SPACE / dbu)))

    # FILL
    fill_layer = layout.layer(*ACTIV_FILL)
    target = top.shapes(fill_layer)
    if target.size():
        sys.exit(f"frontend_fill: {source_path} already has {target.size()} Activ fill shapes")
    placed = db.Region()
    counts = []
    for width, height, gap in SHAPES:
        shapes = fill_pass(target, free - placed.sized(int(round(gap / dbu))), width, height, gap, dbu)
        placed += shapes
        counts.append(f"{shapes.count()} of {width} x {height} um")

    # CHECKS
    added = db.Region(top.shapes(fill_layer)).merged()
    outside = added - die
    over_cells = added & cells
    die_area = die.area() * dbu ** 2
    print(f"frontend_fill: {instances} instances, free area {free.area() * dbu ** 2:.0f} um2")
    print(f"frontend_fill: shapes {', '.join(counts)}, "
          f"{added.area() * dbu ** 2:.0f} um2 of Activ fill ({100.0 * added.area() * dbu ** 2 / die_area:.2f} % of the die)")
    if not outside.is_empty() or not over_cells.is_empty():
        sys.exit(f"frontend_fill: {outside.count()} fill shapes leave the die, {over_cells.count()} lie over cells")

    # WRITE
    layout.write(target_path)
    print(f"frontend_fill: written to {target_path} in {time.time() - start:.0f} s")


main()
