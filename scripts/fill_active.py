# ============================================================================
#  fill_active.py    Activ and GatPoly fill inside the seal ring
# ============================================================================
# Run as: klayout -zz -r scripts/fill_active.py -rd in_file=X.gds -rd out_file=Y.gds

import sys
import time

import pya

# ============================================================================
#  Fill pattern
# ============================================================================

# One tile holds an Activ square with a GatPoly bar across it. The bar
# overhangs the square by 0.3 um (GFil.j asks 0.18), so the two patterns
# share one origin and never meet in any other way.
PITCH           = 4.6
ACTIV_SIZE      = 3.0
GATPOLY_LENGTH  = 3.6
GATPOLY_WIDTH   = 2.0
GATPOLY_OFFSET  = (-0.3, 0.5)

ACTIV_FILLER    = (1, 22)
GATPOLY_FILLER  = (5, 22)
EDGE_SEAL       = (39, 0)

# ============================================================================
#  Keep-out margins
# ============================================================================

# Distance in um from each layer to Activ and GatPoly fill, from the kit's
# AFil and GFil rules. None means no rule. Bond pads (dfpad) keep the
# recommended 11.2 um of Pad.d1R, so no fill lies under or beside them.
MARGINS = {
    (1, 0):   (0.42, 1.1),     # Activ
    (1, 20):  (0.42, 1.1),     # Activ mask
    (1, 23):  (0.0,  None),    # Activ nofill
    (5, 0):   (1.1,  1.1),     # GatPoly
    (5, 23):  (None, 0.0),     # GatPoly nofill
    (6, 0):   (1.1,  1.1),     # Cont
    (7, 21):  (None, 1.1),     # nSD block
    (14, 0):  (None, 1.1),     # pSD
    (26, 0):  (1.0,  1.1),     # TRANS
    (28, 0):  (None, 1.1),     # SalBlock
    (31, 0):  (1.0,  1.1),     # NWell
    (32, 0):  (1.0,  1.1),     # nBuLay
    (41, 0):  (11.2, 11.2),    # dfpad
    (46, 21): (1.5,  None),    # PWell block
}

ACTIV = 0
GATPOLY = 1


def fail(message):
    print(f"fill_active: {message}")
    sys.exit(1)


def database_units(value):
    return int(round(value / layout.dbu))


def keep_outs():
    """Regions that Activ and GatPoly fill must not reach, each layer grown by its margin."""
    margins = ({}, {})
    for (number, datatype), pair in MARGINS.items():
        index = layout.find_layer(number, datatype)
        for which in (ACTIV, GATPOLY):
            if index is not None and pair[which] is not None:
                margins[which][index] = database_units(pair[which])

    # Cells count as the boxes of their layers, except the seal ring, whose
    # box is the whole die
    outlines = {}
    polygons = ([], [])
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in outlines:
            outlines[cell.cell_index()] = [None, None]
            for which in (ACTIV, GATPOLY):
                region = pya.Region()
                for index, margin in margins[which].items():
                    if not cell.bbox(index).empty():
                        if cell.cell_index() in seal_cells:
                            region.insert(pya.Region(cell.begin_shapes_rec(index)).sized(margin))
                        else:
                            region.insert(cell.bbox(index).enlarged(margin, margin))
                if not region.is_empty():
                    outlines[cell.cell_index()][which] = list(region.merged().each())
        for which in (ACTIV, GATPOLY):
            outline = outlines[cell.cell_index()][which]
            if outline is None:
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                polygons[which].extend(polygon.transformed(trans) for polygon in outline)

    regions = []
    for which in (ACTIV, GATPOLY):
        region = pya.Region(polygons[which])
        for index, margin in margins[which].items():
            region.insert(pya.Region(top.shapes(index)).sized(margin))
        regions.append(region.merged())
    return regions


def fill_cell(name, layer, box):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(box)
    return cell


start = time.time()
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
seal_index = layout.find_layer(*EDGE_SEAL)

# ============================================================================
#  Input checks
# ============================================================================

for layer in (ACTIV_FILLER, GATPOLY_FILLER):
    index = layout.find_layer(*layer)
    if index is not None and not top.bbox(index).empty():
        fail(f"{in_file} already holds fill on {layer[0]}/{layer[1]}")

if seal_index is None or top.bbox(seal_index).empty():
    fail(f"{in_file} has no seal ring")
interior = pya.Region(top.begin_shapes_rec(seal_index)).merged().holes()
if interior.count() != 1:
    fail(f"seal ring has {interior.count()} openings, expected one")

# A seal ring drawn with its sides swapped leaves most of the die outside
seal_cells = set()
content = pya.Box()
for instance in top.each_inst():
    if instance.cell.bbox(seal_index).empty():
        content += instance.bbox()
    else:
        seal_cells.add(instance.cell_index)
if not interior.bbox().contains(content.p1) or not interior.bbox().contains(content.p2):
    fail(f"seal ring opening {interior.bbox().to_dtype(layout.dbu)} "
         f"does not hold the design {content.to_dtype(layout.dbu)}")

# ============================================================================
#  Fill
# ============================================================================

activ_keep_out, gatpoly_keep_out = keep_outs()
pitch = database_units(PITCH)
row_step = pya.Vector(pitch, 0)
column_step = pya.Vector(0, pitch)

activ_box = pya.Box(0, 0, database_units(ACTIV_SIZE), database_units(ACTIV_SIZE))
activ_cell = fill_cell("Activ_FILL_CELL", ACTIV_FILLER, activ_box)
activ_area = interior - activ_keep_out
top.fill_region(activ_area, activ_cell.cell_index(), activ_box,
                row_step, column_step, pya.Point(0, 0), None, pya.Vector(), None)

gatpoly_box = pya.Box(0, 0, database_units(GATPOLY_LENGTH), database_units(GATPOLY_WIDTH))
gatpoly_cell = fill_cell("GatPoly_FILL_CELL", GATPOLY_FILLER, gatpoly_box)
gatpoly_origin = pya.Point(database_units(GATPOLY_OFFSET[0]), database_units(GATPOLY_OFFSET[1]))
gatpoly_area = interior - gatpoly_keep_out
top.fill_region(gatpoly_area, gatpoly_cell.cell_index(), gatpoly_box,
                row_step, column_step, gatpoly_origin, None, pya.Vector(), None)

# ============================================================================
#  Output
# ============================================================================

die_area = top.dbbox().area()
for cell, box in ((activ_cell, activ_box), (gatpoly_cell, gatpoly_box)):
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    added = count * box.to_dtype(layout.dbu).area()
    print(f"fill_active: {cell.name:<18} {count:>8} tiles {added / 1e6:7.3f} mm2 "
          f"{100 * added / die_area:5.2f}% of the die")

# No time stamps, so that a rebuild can be compared with the release byte
# for byte
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"fill_active: {out_file} in {time.time() - start:.0f} s")
