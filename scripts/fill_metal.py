# ============================================================================
#  fill_metal.py    Metal1 to Metal5 fill inside the seal ring
# ============================================================================
# Run as: klayout -zz -r scripts/fill_metal.py -rd in_file=X.gds -rd out_file=Y.gds [-rd threads=N]

import sys
import time

import pya

# ============================================================================
#  Rules
# ============================================================================

# MFil.a1, MFil.b, MFil.c and MFil.d in um. MFil.a2 caps tiles at 5 um.
FILL_WIDTH      = 1.0
FILL_SPACE      = 0.42
METAL_SPACE     = 0.42
TRANS_SPACE     = 1.0

# Metal, the cuts below and above it
METALS = {
    "Metal1": ((8, 0),  None,     (19, 0)),
    "Metal2": ((10, 0), (19, 0),  (29, 0)),
    "Metal3": ((30, 0), (29, 0),  (49, 0)),
    "Metal4": ((50, 0), (49, 0),  (66, 0)),
    "Metal5": ((67, 0), (66, 0),  (125, 0)),
}
PIN             = 2
FILLER          = 22
NOFILL          = 23
SLIT            = 24

TRANS           = (26, 0)
SRAM            = (25, 0)
DFPAD           = (41, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL       = (39, 0)

# ============================================================================
#  Fill pattern
# ============================================================================

# Tiles in um as (width, height, space), placed largest first. The squares
# keep 1.2 um apart, so open ground ends near 50% and the global limit of
# 60% holds beside the dense pad ring. The strips fit the channels between
# routes at the rule space.
TILES = [
    (3.0, 3.0, 1.2),
    (1.0, 5.0, FILL_SPACE),
    (5.0, 1.0, FILL_SPACE),
    (1.0, 1.0, FILL_SPACE),
]

# Tiles are placed on the drawing grid
GRID            = 0.005

# Child cells over this size in um are blocks. Those holding SRAM or bond
# pads keep fill off their whole box, the pad ring cells only off the
# metals they use.
BLOCK_SIZE      = 20.0

# Processor tile in um for the free area, worked on in parallel
PROCESSOR_TILE  = 400.0

THREADS         = int(threads) if "threads" in globals() else 3


def fail(message):
    print(f"fill_metal: {message}")
    sys.exit(1)


def database_units(value):
    return int(round(value / layout.dbu))


def blocked(name):
    """Seal ring metal and block boxes on one metal, grown to the footprint margin."""
    metal = METALS[name][0]
    index = layout.find_layer(*metal)
    margin = database_units(METAL_SPACE - FILL_SPACE / 2)
    region = pya.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if instance.cell_index in seal_cells:
            if index is not None:
                seal = pya.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
                region += seal.sized(margin)
            continue
        if instance.cell_index in solid_cells:
            box = cell.bbox()
        elif instance.cell_index in block_cells and index is not None:
            box = cell.bbox(index)
        else:
            continue
        if not box.empty():
            for trans in instance.cell_inst.each_cplx_trans():
                region.insert(box.transformed(trans).enlarged(margin, margin))
    return region


def free_area(name):
    """Area open to tile footprints on one metal, less what no tile can use."""
    metal, cut_below, cut_above = METALS[name]
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.tile_size(PROCESSOR_TILE, PROCESSOR_TILE)

    # Footprints carry half the fill space, so every margin loses it. Metal
    # inside the blocks is covered by their boxes, while markers are read
    # from every cell.
    half = FILL_SPACE / 2
    sources = [
        (metal, METAL_SPACE - half, True),
        ((metal[0], PIN), METAL_SPACE - half, True),
        (cut_below, METAL_SPACE - half, True),
        (cut_above, METAL_SPACE - half, True),
        (TRANS, TRANS_SPACE - half, False),
        ((metal[0], NOFILL), half, False),
        ((metal[0], SLIT), half, False),
        (NO_METAL_FILLER, half, False),
    ]

    # The processor holds its inputs by reference, so they are kept here
    inputs = []
    terms = []
    for number, (layer, margin, skip_blocks) in enumerate(sources):
        index = None if layer is None else layout.find_layer(*layer)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        if skip_blocks:
            iterator.unselect_cells(list(block_cells | solid_cells | seal_cells))
        inputs.append(iterator)
        processor.input(f"layer{number}", iterator)
        terms.append(f"layer{number}.sized({database_units(margin)})")
    inputs.append(blocked(name))
    processor.input("opening", interior)
    processor.input("blocks", inputs[-1])

    # Remove what the smallest footprint cannot enter
    smallest = database_units(FILL_WIDTH + FILL_SPACE)
    border = TRANS_SPACE + 2 * (FILL_WIDTH + FILL_SPACE)
    processor.tile_border(border, border)
    result = pya.Region()
    processor.output("result", result)
    keep_out = " + ".join(terms + ["blocks"])
    processor.queue(f"var free = opening - ({keep_out}); "
                    f"_output(result, _tile & free.sized({-(smallest // 2)}).sized({smallest // 2}))")
    processor.execute(f"{name} free area")
    return result.merged()


def to_grid(region):
    """Region in grid units, shrunk so that snapping never grows it."""
    snap = database_units(GRID)
    inner = region.sized(-(snap // 2 + 1)).snapped(snap, snap)
    return inner.transformed(pya.ICplxTrans(1.0 / snap))


def fill_metal(name, area):
    """Fill one metal's free area with the tiles, largest first."""
    metal = METALS[name][0]
    filler = layout.layer(metal[0], FILLER)
    snap = database_units(GRID)
    smallest = int(round((FILL_WIDTH + FILL_SPACE) / GRID))
    remaining = to_grid(area)
    added = 0
    for width, height, space in TILES:
        box = pya.Box(0, 0, database_units(width), database_units(height))
        cell = layout.create_cell(f"{name}_FILL_{width:g}x{height:g}")
        cell.shapes(filler).insert(box)

        # Footprints abut, so tiles keep the space apart
        border = int(round(space / 2 / GRID))
        footprint = pya.Box(0, 0, box.width() // snap, box.height() // snap).enlarged(border, border)
        row_step = pya.Vector(footprint.width(), 0)
        column_step = pya.Vector(0, footprint.height())
        left = pya.Region()
        grid_top.clear_insts()
        grid_top.fill_region_multi(remaining, grid_cell.cell_index(), footprint, row_step, column_step,
                                   pya.Vector(), left, pya.Box())
        remaining = left.sized(-(smallest // 2)).sized(smallest // 2)

        # Copy the placements back in database units
        for instance in grid_top.each_inst():
            array = instance.cell_inst
            origin = pya.Trans(array.trans.disp * snap)
            if array.is_regular_array():
                top.insert(pya.CellInstArray(cell.cell_index(), origin, array.a * snap, array.b * snap,
                                             array.na, array.nb))
            else:
                top.insert(pya.CellInstArray(cell.cell_index(), origin))
            added += array.size() * box.area()
    return added


start = time.time()
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
seal_index = layout.find_layer(*EDGE_SEAL)

# ============================================================================
#  Input checks
# ============================================================================

for name, (metal, _, _) in METALS.items():
    index = layout.find_layer(metal[0], FILLER)
    if index is not None and not top.bbox(index).empty():
        fail(f"{in_file} already holds fill on {name}")

if seal_index is None or top.bbox(seal_index).empty():
    fail(f"{in_file} has no seal ring")
interior = pya.Region(top.begin_shapes_rec(seal_index)).merged().holes()
if interior.count() != 1:
    fail(f"seal ring has {interior.count()} openings, expected one")

# ============================================================================
#  Blocks
# ============================================================================

seal_cells = set()
solid_cells = set()
block_cells = set()
block_size = database_units(BLOCK_SIZE)
markers = [layout.find_layer(*layer) for layer in (SRAM, DFPAD)]
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox(seal_index).empty():
        seal_cells.add(instance.cell_index)
    elif cell.bbox().width() > block_size or cell.bbox().height() > block_size:
        if any(index is not None and not cell.bbox(index).empty() for index in markers):
            solid_cells.add(instance.cell_index)
        else:
            block_cells.add(instance.cell_index)

# ============================================================================
#  Fill
# ============================================================================

grid_layout = pya.Layout()
grid_layout.dbu = GRID
grid_top = grid_layout.create_cell("GRID")
grid_cell = grid_layout.create_cell("TILE")
interior_area = interior.area()
for name in METALS:
    begin = time.time()
    added = fill_metal(name, free_area(name))
    print(f"fill_metal: {name:<7} {added * layout.dbu ** 2 / 1e6:7.3f} mm2 "
          f"{100 * added / interior_area:5.2f}% of the seal ring opening in {time.time() - begin:.0f} s")

# ============================================================================
#  Output
# ============================================================================

# No time stamps, so that a rebuild can be compared with the release byte
# for byte
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"fill_metal: {out_file} in {time.time() - start:.0f} s")
