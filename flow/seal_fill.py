#!/usr/bin/env python3
import argparse
import os
import pathlib
import resource
import subprocess
import sys
import time

import klayout.db as db

if "PDK_ROOT" not in os.environ:
    raise SystemExit("PDK_ROOT is not set")
KIT_KLAYOUT = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout"

# layer numbers
BOUNDARY = (189, 4)
EDGESEAL = (39, 0)
DFPAD = (41, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
ROUTING = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}
CUTS = [19, 29, 49, 66, 125, 133]
ACTIV = 1
GATPOLY = 5

# front-end keep-outs, as layer and spacing in um
FEOL_SPACING = [((1, 0), 1.1), ((1, 22), 1.1), ((5, 0), 1.1), ((5, 22), 1.1), ((6, 0), 1.1),
                ((7, 21), 1.1), ((14, 0), 1.1), ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1),
                (TRANS, 1.1), ((46, 21), 1.5)]

# fill stays this far inside the seal ring, which is Seal.b's Activ spacing
SEAL_SPACING = 4.9

# activ fill sits under a gatpoly fill square that encloses it by 0.2 um (GFil.j asks 0.18),
# so that the narrow free band round the core carries both densities
ACTIV_SIDE = 4.5
POLY_SIDE = 4.9
POLY_SPACE = 0.8
CELL_SPACING = 1.1
PAD_SPACING = 11.2

# metal tiles as width, height and space to the next tile, largest first, then the space to
# other shapes and to macros and pads, and whether each polygon of free area gets its own grid.
# the first tile keeps the open areas below the 75% window limit, and the narrow ones after it
# take the routing gaps, where a tile needs only 1 um plus the space on both sides.
# metal3 and metal5 keep a sparse first tile because their routing already sits near 45%.
# on the 3054.24 um die metal1 reached 21.5% and metal4 24.6% in some 800 um windows, against the
# 25% minimum, because filler cells covered a third of the core and kept metal1 whole, and metal4
# carries less routing there. metal1 fills between the filler cells' rails, in a grid for each
# free area, and metal4 fills like metal2 and metal3.
GAP_TILES = [(1.0, 5.0, 0.5), (5.0, 1.0, 0.5), (1.0, 2.0, 0.5), (2.0, 1.0, 0.5), (1.0, 1.0, 0.5)]

# metal2 and metal3 fall short of the 25% window minimum over the standard cells, where the free
# area is mostly routing gaps a few um wide. these layers use the kit's spacings (MFil.b and
# MFil.c, both 0.42 um) and gap tiles in several widths, and every gap gets a grid of its own.
NARROW_SPACE = 0.42
NARROW_TILES = [tile for width in (2.0, 1.6, 1.3, 1.0)
                for tile in ((width, 5.0, NARROW_SPACE), (5.0, width, NARROW_SPACE))]
NARROW_TILES += [(1.0, 2.0, NARROW_SPACE), (2.0, 1.0, NARROW_SPACE), (1.0, 1.0, NARROW_SPACE)]
METAL_FILL = {
    "Metal1": ([(5.0, 5.0, 0.6), (2.0, 5.0, 0.6), (5.0, 2.0, 0.6), (2.0, 2.0, 0.6)], 0.6, 2.0, True),
    "Metal2": ([(5.0, 2.0, 0.6), (2.0, 2.0, 0.5)] + NARROW_TILES, 0.42, 2.0, True),
    "Metal3": ([(2.0, 5.0, 1.2)] + NARROW_TILES, 0.42, 2.0, True),
    "Metal4": ([(5.0, 2.0, 0.6)] + NARROW_TILES, 0.42, 2.0, True),
    "Metal5": ([(2.0, 5.0, 1.2)] + GAP_TILES, 0.5, 2.0, False),
    "TopMetal1": ([(10.0, 5.0, 3.0)], 4.9, 4.9, False),
    "TopMetal2": ([(5.0, 10.0, 3.0)], 4.9, 4.9, False),
}

# standard-cell fillers, whose metal1 is only the supply rails
FILLER_PREFIX = "sg13g2_fill_"

# fill to TRANS, MFil.d
TRANS_CLEARANCE = 1.0

# wires wider than 10 um need 0.6 um to any metal (Mn.f), so fill keeps this from them
WIDE_WIRE = 10.0
WIDE_CLEARANCE = 0.65

# a cell whose longer side exceeds this is a macro or a pad, and no fill goes over it
BLOCK_SIDE = 20.0


def log(message, start):
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"[{time.time() - start:7.1f} s {peak:7.0f} MB] {message}", flush=True)


def um(value, layout):
    return int(round(value / layout.dbu))


def die_box(layout, top):
    index = layout.find_layer(*BOUNDARY)
    if index is not None and not top.shapes(index).is_empty():
        return db.Region(top.shapes(index)).bbox()
    return top.bbox()


def make_seal_ring(die, dbu, work):
    out = work / "sealring.gds"
    width = die.width() * dbu
    height = die.height() * dbu
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT_KLAYOUT))
    command = [os.environ.get("KLAYOUT_CMD", "klayout"), "-n", "sg13g2", "-zz",
               "-r", str(KIT_KLAYOUT / "tech/scripts/sealring.py"),
               "-rd", f"width={width:.3f}", "-rd", f"height={height:.3f}",
               "-rd", f"offset_x={die.left * dbu:.3f}", "-rd", f"offset_y={die.bottom * dbu:.3f}",
               "-rd", f"output={out}"]
    if out.exists():
        out.unlink()
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("seal ring generator failed")
    return out


def copy_seal(layout, top, seal_file):
    seal = db.Layout()
    seal.read(str(seal_file))
    if abs(seal.dbu - layout.dbu) > 1e-9:
        raise SystemExit("seal ring and design differ in database unit")
    seal_top = seal.top_cell()
    for index in seal.layer_indexes():
        target = layout.layer(seal.get_info(index))
        iterator = seal_top.begin_shapes_rec(index)
        while not iterator.at_end():
            top.shapes(target).insert(iterator.shape(), iterator.trans())
            iterator.next()
    rings = db.Region(seal_top.begin_shapes_rec(seal.find_layer(*EDGESEAL)))
    return rings.merged().holes()


def classify_cells(layout, top):
    wiring_layers = set()
    for number in list(ROUTING.values()) + CUTS:
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None:
                wiring_layers.add(index)
    wiring, blocks = set(), set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        used = {li for li in layout.layer_indexes() if not cell.bbox(li).empty()}
        if used <= wiring_layers:
            wiring.add(index)
            continue
        box = cell.bbox()
        if max(box.width(), box.height()) * layout.dbu > BLOCK_SIDE:
            blocks.add(index)
    return wiring, blocks


def collect_outlines(top, wiring):
    outlines = {}
    for inst in top.each_inst():
        if inst.cell_index not in wiring:
            outlines.setdefault(inst.cell_index, []).append(inst.bbox())
    return outlines


def union(outlines, masters):
    region = db.Region()
    for index in masters:
        for box in outlines[index]:
            region.insert(box)
    return region.merged()


def layer_shapes(layout, top, layer, wiring=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    if wiring is not None:
        iterator.unselect_all_cells()
        iterator.select_cells(list(wiring) + [top.cell_index()])
    return db.Region(iterator)


def fill(layout, allowed, passes, origin, local=False):
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("holder")
    indexes = {}
    remaining = allowed
    for number, (tiles, width, height, space) in enumerate(passes):
        tile = scratch.create_cell(f"tile{number}")
        for layer, box in tiles:
            indexes.setdefault(layer, scratch.layer(*layer))
            tile.shapes(indexes[layer]).insert(box)
        footprint = db.Box(0, 0, width, height)
        step_x, step_y = width + space, height + space
        margin = db.Vector(space, space)
        if local:
            left = db.Region()
            holder.fill_region_multi(remaining, tile.cell_index(), footprint, db.Vector(step_x, 0),
                                     db.Vector(0, step_y), margin, left, db.Box())
            remaining = left
            continue

        # each grid is tried twice, the second time shifted by half a step, and every pass
        # only sees what the earlier ones left, less the tile space
        for shift in (db.Vector(0, 0), db.Vector(step_x // 2, step_y // 2)):
            left = db.Region()
            holder.fill_region(remaining, tile.cell_index(), footprint, db.Vector(step_x, 0),
                               db.Vector(0, step_y), origin + shift, left,
                               margin, None)
            remaining = left
    # copy the shapes out, since a region that only reads the scratch layout dies with it
    placed = []
    for layer, index in indexes.items():
        region = db.Region()
        region.insert(holder.begin_shapes_rec(index))
        placed.append((layer, region))
    return placed


def drop_crowded(region, space):
    # the grids of two gaps are not aligned, so tiles on either side of a thin keep-out can end
    # up closer than MFil.b. one tile of each such pair is dropped.
    crowded = region.space_check(space).first_edges()
    return region - region.interacting(crowded)


def snap(value, grid):
    return (value // grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", default="build/sealfill")
    parser.add_argument("--top")
    args = parser.parse_args()
    start = time.time()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        raise SystemExit("no top cell")
    log(f"read {args.input}, top cell {top.name}", start)

    die = die_box(layout, top)
    grid = um(0.005, layout)
    origin = db.Vector(snap(die.left, grid), snap(die.bottom, grid))
    seal_file = make_seal_ring(die, layout.dbu, work)
    inside = copy_seal(layout, top, seal_file)
    if inside.is_empty():
        raise SystemExit("seal ring has no inner area")
    inside = inside.sized(-um(SEAL_SPACING, layout))
    side = f"{die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um"
    log(f"seal ring {side} from {seal_file}", start)

    wiring, blocks = classify_cells(layout, top)
    outlines = collect_outlines(top, wiring)
    cells = union(outlines, [i for i in outlines if i not in blocks])
    macros = union(outlines, blocks)
    log(f"{len(blocks)} macro and pad masters, {len(wiring)} via masters", start)

    added = {}

    # front end
    keep = cells.sized(um(CELL_SPACING, layout)) + macros.sized(um(CELL_SPACING, layout))
    keep += layer_shapes(layout, top, DFPAD).sized(um(PAD_SPACING, layout))
    for layer, space in FEOL_SPACING:
        keep += layer_shapes(layout, top, layer, wiring).sized(um(space, layout))
    for number in (ACTIV, GATPOLY):
        keep += layer_shapes(layout, top, (number, NOFILL_DATATYPE))
    allowed = inside - keep
    poly = um(POLY_SIDE, layout)
    inset = (poly - um(ACTIV_SIDE, layout)) // 2
    tiles = [((GATPOLY, FILL_DATATYPE), db.Box(0, 0, poly, poly)),
             ((ACTIV, FILL_DATATYPE), db.Box(inset, inset, poly - inset, poly - inset))]
    passes = [(tiles, poly, poly, um(POLY_SPACE, layout))]
    for layer, region in fill(layout, allowed, passes, origin):
        added[layer] = region
    log("Activ and GatPoly fill", start)

    # metals
    transistors = layer_shapes(layout, top, TRANS)
    no_metal = layer_shapes(layout, top, NO_METAL_FILL)
    top_metal = layout.find_layer(ROUTING["TopMetal1"], 0)
    core_macros = {i for i in blocks if top_metal is None or layout.cell(i).bbox(top_metal).empty()}
    for name, number in ROUTING.items():
        sizes, clearance, block_clearance, local = METAL_FILL[name]
        index = layout.find_layer(number, 0)

        # memories are filled over on the layers they leave free, while pad cells stay whole
        used = [i for i in blocks if i not in core_macros
                or (index is not None and not layout.cell(i).bbox(index).empty())]
        keep = union(outlines, used).sized(um(block_clearance, layout))
        keep += transistors.sized(um(TRANS_CLEARANCE, layout))
        keep += no_metal.sized(um(clearance, layout))
        keep += layer_shapes(layout, top, (number, NOFILL_DATATYPE))
        for datatype in (0, 2, FILL_DATATYPE):
            shapes = layer_shapes(layout, top, (number, datatype), wiring)
            keep += shapes.sized(um(clearance, layout))
            if name.startswith("Metal"):
                half = um(WIDE_WIRE / 2, layout)
                keep += shapes.sized(-half).sized(half).sized(um(WIDE_CLEARANCE, layout))

        # cells that draw on this layer keep it whole, since only their outline is read, except
        # filler cells, whose only metal is the supply rails
        drawn = [i for i in outlines if i not in blocks and index is not None
                 and not layout.cell(i).bbox(index).empty()]
        fillers = [i for i in drawn if layout.cell(i).name.startswith(FILLER_PREFIX)]
        drawn = [i for i in drawn if i not in fillers]
        keep += union(outlines, drawn).sized(um(clearance, layout))
        if fillers and index is not None:
            rails = top.begin_shapes_rec(index)
            rails.unselect_all_cells()
            rails.select_cells(fillers)
            keep += db.Region(rails).sized(um(clearance, layout))
        allowed = inside - keep
        if local:
            # each gap grid starts at a corner of its free area, so the area is pulled in by just
            # over half a grid step and snapped, which keeps every tile on the 5 nm grid
            allowed = allowed.sized(-(grid // 2 + 1)).snapped(grid, grid)
        passes = []
        for width, height, space in sizes:
            w, h = um(width, layout), um(height, layout)
            passes.append(([((number, FILL_DATATYPE), db.Box(0, 0, w, h))], w, h, um(space, layout)))
        for layer, region in fill(layout, allowed, passes, origin, local):
            if local:
                region = drop_crowded(region, um(NARROW_SPACE, layout))
            added[layer] = region
        log(f"{name} fill", start)

    # write
    for layer, region in added.items():
        top.shapes(layout.layer(*layer)).insert(region)
    die_area = die.area() * layout.dbu ** 2
    print(f"{'layer':10s} {'shapes':>8s} {'fill um2':>12s} {'of die':>7s}")
    for (number, datatype), region in sorted(added.items()):
        name = {ACTIV: "Activ", GATPOLY: "GatPoly"}.get(number)
        name = name or next(n for n, v in ROUTING.items() if v == number)
        area = region.area() * layout.dbu ** 2
        print(f"{name:10s} {region.count():8d} {area:12.0f} {100 * area / die_area:6.2f}%")
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name("partial_" + output.name)
    layout.write(str(partial))
    partial.replace(output)
    log(f"wrote {output}", start)


if __name__ == "__main__":
    main()
