# Chip density fill
#
# Run as: klayout -n sg13g2 -zz -r fill.py -rd input=IN.gds -rd output=OUT.gds -rd margin=45 -rd keepout=X0,Y0,X1,Y1

import sys
import time

import pya

# Fill layers: drawn layer, filler datatype, shape sizes (largest first), spacing between shapes, distance to drawn
# shapes (um)
# Metal2 reached only 27% of the 35% it needs with 1.2 um spacing and 1 um clearance, so the lower metals use the
# kit's minimum filler spacing of 0.6 um and 0.5 um of clearance (0.42 um is the rule).
# Route 3 met the global densities but left 800 um windows over the channels' logic at 16 to 20% on Metal2 and
# Metal3 (at least 25%): their routing leaves gaps of under 3 um, where no 2 um shape fits. The smallest shapes are
# therefore 1 um, the kit's minimum filler width.
SMALL = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)]
METALS = [
    ("Metal1", 8, SMALL, 0.6, 0.5),
    ("Metal2", 10, SMALL, 0.6, 0.5),
    ("Metal3", 30, SMALL, 0.6, 0.5),
    ("Metal4", 50, SMALL, 0.6, 0.5),
    ("Metal5", 67, SMALL, 0.6, 0.5),
    ("TopMetal1", 126, [(5.0, 10.0)], 3.05, 3.05),
    ("TopMetal2", 134, [(5.0, 10.0)], 3.05, 3.05),
]
ACTIV = 1
GATPOLY = 5
NWELL = 31
FILLER = 22
MACRO_PREFIXES = ("RM_IHPSG13", "sg13g2_IOPad", "bondpad")

start = time.time()


def units(length):
    """Give a length in um in database units, rounded: int() alone made 6.1 um into 6.099 um, off the kit's grid."""
    return int(round(length / dbu))


def report(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


# Read the layout
layout = pya.Layout()
layout.read(input)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()
dbu = layout.dbu
margin = float(globals().get("margin", "45"))
if "keepout" not in globals():
    raise SystemExit("fill: no keepout=x0,y0,x1,y1 given")
keepout_box = pya.Box(*[units(float(value)) for value in keepout.split(",")])  # noqa: F821
area = pya.Region(top.bbox()).sized(-units(margin))
die_area = top.bbox().area() * dbu * dbu
report(f"{top.name}, die {top.bbox().width() * dbu:.2f} x {top.bbox().height() * dbu:.2f} um")


# Collect the instance outlines
# SRAMs and pads keep every fill out. The channels and the standard cells keep out only the front-end fill, whose
# rules count from shapes inside them; metal fill goes between the channels' own wires. The seal ring lies outside
# the fill area already.
# Metal1 is kept out of the standard cells only: inside a channel's outline that is its own cells, so that the SRAM
# halos and blocked rows inside the channels take Metal1 fill too (route 5 left one 800 um window over u_ch1 at
# 24.55% of the 25% it needs).
macros = pya.Region()
cells = pya.Region()
metal1_cells = pya.Region()
seal_rings = []
for inst in top.each_inst():
    if inst.cell.name.startswith("sealring"):
        seal_rings.append(inst)
        continue
    box = pya.Region(inst.bbox())
    if inst.cell.name.startswith(MACRO_PREFIXES):
        macros += box
    else:
        cells += box
    if inst.cell.name.startswith("tia_channel"):
        for inner in inst.cell.each_inst():
            inner_box = pya.Region(inner.bbox()).transformed(inst.cplx_trans)
            if inner.cell.name.startswith(MACRO_PREFIXES):
                macros += inner_box
            elif inner.cell.name.startswith("sg13g2_"):
                metal1_cells += inner_box
    elif not inst.cell.name.startswith(MACRO_PREFIXES):
        metal1_cells += box
# The keep-out takes no fill at all
macros += pya.Region(keepout_box)
report(f"keep-out {keepout_box.left * dbu:.2f}, {keepout_box.bottom * dbu:.2f} to {keepout_box.right * dbu:.2f}, {keepout_box.top * dbu:.2f} um")
macros.merge()
cells.merge()
metal1_cells.merge()
report(f"{macros.count()} SRAM and pad outlines, {cells.count()} merged cell and channel outlines, "
       f"{metal1_cells.count()} merged cell outlines for Metal1")


def drawn(index, window, depth):
    shapes = top.begin_shapes_rec_touching(index, window)
    shapes.max_depth = depth
    region = pya.Region(shapes)
    region.merge()
    return region


def make_fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(box)
    return cell


# Fill the gaps that no fill cell takes
# Between the channels' wires the free room comes in strips of 1 to 3 um, too narrow for the fill cells' pattern even
# at 1 um. What is left after the cells is taken as it is: the parts at least 1 um wide, cut into pieces of at most
# 5 um square one spacing apart (the kit's filler width limits), on a pattern that starts at the die origin, so every
# edge stays on the drawn shapes' grid. TopMetal1 and TopMetal2 filler must be 5 um wide, so they take cells only.
MIN_FILL = 1.0
MAX_FILL = 5.0
FILL_SPACE = 0.42
GRID_STEP = 0.005


def gap_fill(region, window, space):
    half = units(MIN_FILL / 2)
    opened = region.sized(-half).sized(half) & region
    if opened.is_empty():
        return opened
    pitch = units(MAX_FILL + space)
    side = units(MAX_FILL)
    box = opened.bbox()
    squares = pya.Region()
    for x in range(box.left // pitch * pitch, box.right, pitch):
        for y in range(box.bottom // pitch * pitch, box.top, pitch):
            squares.insert(pya.Box(x, y, x + side, y + side))
    pieces = opened & squares
    pieces = pieces.sized(-half).sized(half) & pieces
    pieces = pieces.with_area(units(MIN_FILL) ** 2, None, False)
    # Route 4's deck found pieces under 1 um wide at their corners and notches, pieces closer than 0.42 um, and
    # pieces off the grid where the seal ring's corners run at 45 degrees. Such pieces are dropped.
    pieces = pieces.rectilinear()
    # Route 5's deck still found 239 rectilinear pieces off the grid at a pad ring corner, whose edges ran through
    # points cut on its 45-degree edges: every vertex is snapped to the grid before the width and spacing tests.
    pieces = pieces.snapped(units(GRID_STEP), units(GRID_STEP))
    bad = pieces.width_check(units(MIN_FILL)).polygons() + pieces.space_check(units(FILL_SPACE)).polygons()
    return pieces - pieces.interacting(bad.sized(1))


# Cut the die into tiles
# A whole-die region of the drawn metal holds millions of shapes and did not finish in an hour, so each tile reads
# only the shapes that touch it, widened by the largest keep-out distance.
TILE = 300.0
tile = units(TILE)
reach = units(4.0)
die = top.bbox()
tiles = []
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        tiles.append(pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top)))
report(f"{len(tiles)} tiles of {TILE:.0f} um")

# Fill the metals
# Each tile is filled with the largest shape first, and what is left over, kept one spacing away from the placed
# shapes, with the smaller ones. What is left over counts both the rest of the polygons that took a shape and the
# polygons that took none: until route 3 the second kind was dropped, so the smaller shapes never saw the gaps too
# small for a 5 um square. Tiles keep half a spacing from their edges, so shapes of neighbouring tiles never
# merge into one wider than the kit allows. Metal1 is filled only outside the standard cells, whose rails and cell
# shapes already hold its density, the channels' cells included. The keep-out reads two levels down, because the
# channels' vias and cells are cells of their own.
for name, layer, sizes, space, distance in METALS:
    index = layout.layer(layer, 0)
    filler = layout.layer(layer, FILLER)
    gap_pieces = 0
    cells_by_size = []
    for width, height in sizes:
        cell = make_fill_cell(f"fill_{name}_{width:g}x{height:g}", [(layer, pya.Box(0, 0, units(width), units(height)))])
        fc_box = pya.Box(0, 0, units(width + space), units(height + space))
        cells_by_size.append((cell, fc_box))
    margin_vector = pya.Vector(units(space), units(space))
    half_space = units(space / 2)
    outlines = macros + metal1_cells if name == "Metal1" else macros
    outline_keepout = outlines.sized(units(distance))
    depth = 2
    started = time.time()
    for window in tiles:
        window_region = (pya.Region(window.enlarged(-half_space, -half_space)) & area) - outline_keepout
        if window_region.is_empty():
            continue
        keepout = drawn(index, window.enlarged(reach, reach), depth).sized(units(distance))
        region = window_region - keepout
        for cell, fc_box in cells_by_size:
            if region.is_empty():
                break
            remaining = pya.Region()
            unfilled = pya.Region()
            top.fill_region(region, cell.cell_index(), fc_box, None, remaining, margin_vector, unfilled)
            region = remaining + unfilled
        if not region.is_empty() and not name.startswith("TopMetal"):
            pieces = gap_fill(region, window, space)
            top.shapes(filler).insert(pieces)
            gap_pieces += pieces.count()
    report(f"{name}: filled in {time.time() - started:.0f} s, {gap_pieces} gap pieces")

# Fill Activ and GatPoly outside the cells
# One fill cell holds a 5 um Activ square and a 5 x 2.4 um GatPoly bar 1.1 um above it, so both keep their spacing
# to each other, and the next row starts 1.1 um above the bar. GatPoly reached 15.25% of the 15% it needs with a
# 2 um bar.
cell = make_fill_cell("fill_ActivGatPoly", [
    (ACTIV, pya.Box(0, 0, units(5.0), units(5.0))),
    (GATPOLY, pya.Box(0, units(6.1), units(5.0), units(8.5))),
])
fc_box = pya.Box(0, 0, units(6.0), units(9.6))
front_keepout = (cells + macros).sized(units(1.5))
activ = layout.layer(ACTIV, 0)
gatpoly = layout.layer(GATPOLY, 0)
nwell = layout.layer(NWELL, 0)

# Keep clear of the seal ring
# Its corners reach inside the 45 um margin, and route 3 broke AFil.c1 and GFil.d there, where filler stood 0.42 to
# 1.1 um from the ring's Activ. The ring is a cell of its own, which the tiles' keep-out below does not read.
for inst in seal_rings:
    for layer_index in (activ, gatpoly, nwell):
        ring = pya.Region(inst.cell.begin_shapes_rec(layer_index)).transformed(inst.cplx_trans)
        front_keepout += ring.sized(units(1.5))
half_space = units(0.55)
for window in tiles:
    window_region = pya.Region(window.enlarged(-half_space, -half_space)) & area
    if window_region.is_empty():
        continue
    wide = window.enlarged(reach, reach)
    region = window_region - front_keepout
    if region.is_empty():
        continue
    keepout = (drawn(activ, wide, 0) + drawn(gatpoly, wide, 0)).sized(units(1.1))
    region -= keepout + drawn(nwell, wide, 0).sized(units(1.1))
    if region.is_empty():
        continue
    top.fill_region(region, cell.cell_index(), fc_box, None, None, pya.Vector(), None)
report("Activ and GatPoly: filled")


# Put the fill on the drawing grid
# Route 3 had 236,000 filler shapes off the kit's 5 nm grid (the Offgrid rules): the GatPoly bar's edge was truncated
# to 6.099 um, and fill_region aligns each pattern to the polygon that it fills, at any database unit. The shapes are
# now rounded to the grid, and each fill placement is rounded to the nearest grid point: at most 2 nm, against 80 nm
# or more of margin to every spacing rule.
GRID = units(GRID_STEP)
moved = 0
for inst in list(top.each_inst()):
    if not inst.cell.name.startswith("fill_"):
        continue
    if inst.is_regular_array() and any(value % GRID for value in (inst.a.x, inst.a.y, inst.b.x, inst.b.y)):
        raise SystemExit(f"fill: array of {inst.cell.name} steps off the grid ({inst.a}, {inst.b})")
    disp = inst.trans.disp
    x = int(round(disp.x / GRID)) * GRID
    y = int(round(disp.y / GRID)) * GRID
    if x != disp.x or y != disp.y:
        inst.trans = pya.Trans(inst.trans.rot, inst.trans.is_mirror(), x, y)
        moved += 1
report(f"{moved} fill cells moved onto the {GRID * dbu * 1000:.0f} nm grid")

# Check the filler's width and spacing
# The kit's filler rules (1 um wide and 0.42 um apart below TopMetal1) are judged by the deck at sign-off; this only
# stops the flow early on a piece that breaks them.
# Gap pieces of two neighbouring tiles or passes can still meet closer than the rule; such pieces are taken out of
# the whole die's filler once, and the check is made again.
for name, layer, sizes, space, distance in METALS:
    if name.startswith("TopMetal"):
        continue
    filler = layout.layer(layer, FILLER)
    for attempt in (1, 2):
        filler_region = pya.Region(top.begin_shapes_rec(filler))
        filler_region.merge()
        narrow = filler_region.width_check(units(MIN_FILL))
        close = filler_region.space_check(units(FILL_SPACE))
        grid_step = units(GRID_STEP)
        vertices = filler_region.grid_check(grid_step, grid_step)
        off_grid = filler_region.non_rectilinear() + pya.Region([pair.bbox().enlarged(1, 1) for pair in vertices.each()])
        report(f"{name} filler: {narrow.count()} narrow, {close.count()} close, {off_grid.count()} not rectilinear or off the grid")
        if narrow.is_empty() and close.is_empty() and off_grid.is_empty():
            break
        if attempt == 2:
            raise SystemExit(f"fill: {name} filler breaks the filler rules")
        # Where two pieces touch at a corner the marker has no area, and route 16's two Metal2 markers of that kind
        # survived the pass, so each marker counts by its box.
        bad = pya.Region([pair.bbox().enlarged(2, 2) for pair in narrow.each()])
        bad += pya.Region([pair.bbox().enlarged(2, 2) for pair in close.each()]) + off_grid.sized(1)
        pieces = pya.Region(top.shapes(filler))
        dropped = pieces.interacting(bad)
        top.shapes(filler).clear()
        top.shapes(filler).insert(pieces - dropped)
        report(f"{name} filler: {dropped.count()} gap pieces taken out")

# Count the fill
# The densities themselves are judged by the kit's deck on the streamed layout.
for cell in layout.each_cell():
    if cell.name.startswith("fill_"):
        count = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        report(f"{cell.name}: {count} fill cells")

# Report the global densities
# The kit's deck judges them, with its 800 um windows, on the streamed layout. These are the same merged areas of
# drawn shapes and fill over the die, for a quick look.
store = pya.DeepShapeStore()
for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + [(metal[0], metal[1]) for metal in METALS]:
    region = pya.Region(top.begin_shapes_rec(layout.layer(layer, 0)), store)
    region += pya.Region(top.begin_shapes_rec(layout.layer(layer, FILLER)), store)
    report(f"{name}: {region.merged().area() * dbu * dbu / die_area * 100:.2f}% of the die")

# Write the filled layout
layout.write(output)  # noqa: F821
report(f"wrote {output}")  # noqa: F821
sys.exit(0)
