# ============================================================================
# fill.py : tiled Activ, GatPoly and Metal1-5 fill
# ============================================================================

import argparse
import multiprocessing
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

ACTIV          = [(1, 0), (1, 2), (1, 20)]
ACTIV_FILL     = (1, 22)
ACTIV_NOFILL   = (1, 23)
GATPOLY        = [(5, 0), (5, 2)]
GATPOLY_FILL   = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT           = [(6, 0)]
NSD_BLOCK      = [(7, 21)]
PSD            = [(14, 0)]
SALBLOCK       = [(28, 0)]
TRANS          = [(26, 0)]
NWELL          = [(31, 0), (31, 2)]
NBULAY         = [(32, 0)]
PWELL_BLOCK    = [(46, 21)]
EDGESEAL       = (39, 0)
NO_METAL_FILL  = [(160, 0)]
METALS         = {"M1": 8, "M2": 10, "M3": 30, "M4": 50, "M5": 67}

# ----------------------------------------------------------------------------
# Rules and margins (um)
# ----------------------------------------------------------------------------

TILE   = 50.0
MARGIN = 3.0
GRID   = 0.005

# Fill to fill spaces sit a little over the rule (0.42 and 0.8), because
# snapping to the grid can take up to 4 nm off a space.
METAL_TO_METAL       = 0.42
METAL_TO_TRANS       = 1.0
METAL_SPACE          = 0.45

# The kit's fill to fill spacing rules (Activ, GatPoly and Metal1 to Metal5
# filler space), which the finished fill is held to
FILL_RULES = {"ACTIV": 0.42, "POLY": 0.80, "M1": 0.42, "M2": 0.42, "M3": 0.42, "M4": 0.42, "M5": 0.42}

ACTIV_TO_ACTIV       = 0.42
ACTIV_TO_GATE        = 1.1
ACTIV_TO_WELL        = 1.0
ACTIV_TO_TRANS       = 1.0
ACTIV_TO_PWELL_BLOCK = 1.5
ACTIV_SPACE          = 1.2

POLY_TO_FRONT        = 1.1
POLY_TO_WELL         = 1.1
POLY_TO_TRANS        = 1.1
POLY_SPACE           = 0.85


def um(value):
    return int(round(value * 1000))


# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------

# Each pass is (name, layer, width, height, x step, y step, margin).  The
# passes of a group run in order, each in what the earlier ones left free
# after growing their shapes by the margin.
def patterns():
    result = {}
    # Large squares at a 5 um pitch hold open areas near 49 %, under the 60 %
    # global and 75 % window maximums. The narrow shapes fill routing gaps.
    for metal, layer in METALS.items():
        result[metal] = [
            (f"FILL_{metal}_L", (layer, 22), 3.5, 3.5, 5.0, 5.0, 1.5),
            (f"FILL_{metal}_H", (layer, 22), 4.5, 1.0, 4.95, 1.45, METAL_SPACE),
            (f"FILL_{metal}_V", (layer, 22), 1.0, 4.5, 1.45, 4.95, METAL_SPACE),
            (f"FILL_{metal}_S", (layer, 22), 1.0, 1.0, 1.45, 1.45, METAL_SPACE),
        ]

    # Activ columns leave 4.3 um between them, room for a 2 um GatPoly bar
    # with 1.1 um on each side.
    result["ACTIV"] = [
        ("FILL_ACTIV_L", ACTIV_FILL, 3.4, 3.4, 7.7, 5.0, 1.6),
        ("FILL_ACTIV_S", ACTIV_FILL, 1.4, 1.4, 2.6, 2.6, ACTIV_SPACE),
    ]
    result["POLY"] = [
        ("FILL_POLY_L", GATPOLY_FILL, 2.0, 4.0, 2.8, 4.8, POLY_SPACE),
        ("FILL_POLY_S", GATPOLY_FILL, 1.0, 2.0, 1.8, 2.8, POLY_SPACE),
    ]

    # A die whose cells hold less GatPoly for their area needs more fill
    # to reach the 15% global minimum. Its Activ fill is large squares alone,
    # in columns 9.9 um apart, which leaves room for 4.2 um GatPoly bars, and
    # the smallest bars the rules allow go into the gaps that the others
    # leave.
    if state.get("dense_poly"):
        result["ACTIV"] = [("FILL_ACTIV_L", ACTIV_FILL, 3.4, 3.4, 9.9, 5.0, 1.6)]
        result["POLY"].insert(0, ("FILL_POLY_W", GATPOLY_FILL, 4.2, 4.0, 5.0, 4.8, POLY_SPACE))
        result["POLY"].append(("FILL_POLY_T", GATPOLY_FILL, 0.7, 1.4, 1.5, 2.2, POLY_SPACE))
    return result


# ----------------------------------------------------------------------------
# Worker
# ----------------------------------------------------------------------------

state = {}


def start_worker(path, inner_polygons, dense_poly):
    state["dense_poly"] = dense_poly
    layout = db.Layout()
    layout.read(path)
    state["layout"] = layout
    state["top"] = layout.top_cell()
    inner = db.Region()
    for text in inner_polygons:
        inner.insert(db.Polygon.from_s(text))
    state["inner"] = inner

    scratch = db.Layout()
    scratch.dbu = layout.dbu
    state["scratch"] = scratch
    state["target"] = scratch.create_cell("TARGET")
    state["cells"] = {}
    for passes in patterns().values():
        for name, _layer, width, height, *_steps in passes:
            cell = scratch.create_cell(name)
            state["cells"][name] = (cell.cell_index(), db.Box(0, 0, um(width), um(height)))


def shapes(layers, window):
    layout = state["layout"]
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(state["top"].begin_shapes_rec_touching(index, window))
    return region


def edge_band(region, distance):
    return region.sized(um(distance)) - region.sized(-um(distance))


def place(area, passes, space):
    """Fill the area pass by pass, keeping every shape at least `space`
    from every other shape of the group.

    fill_region fits each polygon of the area on an origin of its own, so
    shapes in two neighbouring polygons of one pass can stand closer than
    the pattern's step allows. Such shapes are dropped here, and the area
    they would have taken stays out of the later passes."""
    target = state["target"]
    placed = {}
    accepted = ShapeIndex(space)
    for name, _layer, width, height, xstep, ystep, margin in passes:
        if area.is_empty():
            break
        cell_index, box = state["cells"][name]
        remaining = db.Region()
        target.fill_region(area, cell_index, box, db.Vector(um(xstep), 0), db.Vector(0, um(ystep)),
                           None, remaining, db.Vector(um(margin), um(margin)), remaining)
        points = []
        for instance in target.each_inst():
            array = instance.cell_inst
            for trans in array.each_trans():
                # Positions snap to the 5 nm grid as a guard. The area was
                # shrunk by one grid step, so snapping keeps every spacing.
                step = um(GRID)
                x = int(round(trans.disp.x / step)) * step
                y = int(round(trans.disp.y / step)) * step
                if accepted.add(x, y, um(width), um(height)):
                    points.append((x, y))
        target.clear_insts()
        placed[name] = points
        area = remaining
    return placed


class ShapeIndex:
    """Boxes on a coarse grid of buckets, for a spacing test of new boxes
    against the accepted ones."""

    BUCKET = um(10.0)

    def __init__(self, space):
        self.space = um(space)
        self.buckets = {}

    def add(self, x, y, width, height):
        box = (x, y, x + width, y + height)
        low_x, low_y = (x - self.space) // self.BUCKET, (y - self.space) // self.BUCKET
        high_x, high_y = (box[2] + self.space) // self.BUCKET, (box[3] + self.space) // self.BUCKET
        for bx in range(low_x, high_x + 1):
            for by in range(low_y, high_y + 1):
                for other in self.buckets.get((bx, by), ()):
                    # Closer than the space in both directions is too close
                    # in any metric; a space of exactly the rule is kept
                    if (box[0] < other[2] + self.space and other[0] < box[2] + self.space and
                            box[1] < other[3] + self.space and other[1] < box[3] + self.space):
                        return False
        for bx in range(x // self.BUCKET, box[2] // self.BUCKET + 1):
            for by in range(y // self.BUCKET, box[3] // self.BUCKET + 1):
                self.buckets.setdefault((bx, by), []).append(box)
        return True


def box_region(points, width, height):
    region = db.Region()
    for x, y in points:
        region.insert(db.Box(x, y, x + um(width), y + um(height)))
    return region


def fill_tile(tile):
    x1, y1, x2, y2 = tile
    box = db.Box(x1, y1, x2, y2)
    window = box.enlarged(um(MARGIN), um(MARGIN))
    inner = state["inner"] & db.Region(box)
    grid = um(GRID)
    result = {}
    allowed = {}
    drawn = {}

    if inner.is_empty():
        return tile, result, allowed, drawn

    # Fill stays half a space inside the tile, so neighbouring tiles need
    # no stitching.
    def usable(keepout, half_space):
        area = inner & db.Region(box.enlarged(-um(half_space) - grid, -um(half_space) - grid))
        return (area - keepout).sized(-grid)

    # Metal1 to Metal5
    trans = shapes(TRANS, window)
    no_metal = shapes(NO_METAL_FILL, window)
    for metal, layer in METALS.items():
        metal_shapes = shapes([(layer, 0), (layer, 2)], window)
        keepout = metal_shapes.sized(um(METAL_TO_METAL))
        keepout += shapes([(layer, 22)], window).sized(um(METAL_SPACE))
        keepout += shapes([(layer, 23), (layer, 24)], window)
        keepout += trans.sized(um(METAL_TO_TRANS)) + no_metal
        area = usable(keepout, 0.25)
        allowed[metal] = area.area()
        drawn[metal] = (metal_shapes & db.Region(box)).area()
        result.update(place(area, patterns()[metal], FILL_RULES[metal]))

    # Activ
    activ = shapes(ACTIV, window)
    gatpoly = shapes(GATPOLY, window)
    cont = shapes(CONT, window)
    keepout = activ.sized(um(ACTIV_TO_ACTIV))
    keepout += shapes([ACTIV_FILL], window).sized(um(ACTIV_SPACE))
    keepout += (gatpoly + cont).sized(um(ACTIV_TO_GATE))
    keepout += edge_band(shapes(NWELL, window), ACTIV_TO_WELL)
    keepout += edge_band(shapes(NBULAY, window), ACTIV_TO_WELL)
    keepout += trans.sized(um(ACTIV_TO_TRANS))
    keepout += shapes(PWELL_BLOCK, window).sized(um(ACTIV_TO_PWELL_BLOCK))
    keepout += shapes([ACTIV_NOFILL], window)
    area = usable(keepout, 0.6)
    allowed["ACTIV"] = area.area()
    drawn["ACTIV"] = (activ & db.Region(box)).area()
    placed = place(area, patterns()["ACTIV"], FILL_RULES["ACTIV"])
    result.update(placed)

    # GatPoly, kept clear of the new Activ fill as well
    activ_fill = db.Region()
    for name, _layer, width, height, *_steps in patterns()["ACTIV"]:
        activ_fill += box_region(placed.get(name, []), width, height)
    front = activ + gatpoly + cont + activ_fill
    front += shapes(PSD, window) + shapes(NSD_BLOCK, window) + shapes(SALBLOCK, window)
    keepout = front.sized(um(POLY_TO_FRONT))
    keepout += shapes([GATPOLY_FILL], window).sized(um(POLY_SPACE))
    keepout += edge_band(shapes(NWELL, window), POLY_TO_WELL)
    keepout += edge_band(shapes(NBULAY, window), POLY_TO_WELL)
    keepout += trans.sized(um(POLY_TO_TRANS))
    keepout += shapes([GATPOLY_NOFILL], window)
    area = usable(keepout, 0.45)
    allowed["POLY"] = area.area()
    drawn["POLY"] = (gatpoly & db.Region(box)).area()
    result.update(place(area, patterns()["POLY"], FILL_RULES["POLY"]))
    return tile, result, allowed, drawn


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", default=None)
    parser.add_argument("--dense-poly", action="store_true",
                        help="wider Activ fill columns with wider GatPoly bars between them, and the smallest bars last")
    parser.add_argument("--fault", choices=["close_pair"], default=None,
                        help="a deliberate bad fill for the check's own test: one extra shape 0.30 um from another")
    args = parser.parse_args()
    state["dense_poly"] = args.dense_poly
    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    print(f"read {args.input} in {time.time() - start:.1f} s")

    # Seal ring interior
    seal_index = layout.find_layer(*EDGESEAL)
    seal = db.Region(top.begin_shapes_rec(seal_index)) if seal_index is not None else db.Region()
    inner = seal.merged().holes() if not seal.is_empty() else db.Region(top.bbox())
    inner_polygons = [polygon.to_s() for polygon in inner.each()]

    # Tiles
    extent = inner.bbox()
    tile = um(TILE)
    tiles = []
    y = extent.bottom - extent.bottom % tile
    while y < extent.top:
        x = extent.left - extent.left % tile
        while x < extent.right:
            tiles.append((x, y, min(x + tile, extent.right), min(y + tile, extent.top)))
            x += tile
        y += tile

    # Fill
    placements = {}
    allowed = {}
    drawn = {}
    coverage = {}
    sizes = {name: (width, height) for passes in patterns().values() for name, _layer, width, height, *_steps in passes}
    groups = {name: group for group, passes in patterns().items() for name, *_rest in passes}
    with multiprocessing.Pool(args.threads, start_worker, (args.input, inner_polygons, args.dense_poly)) as pool:
        for tile_box, result, tile_allowed, tile_drawn in pool.imap_unordered(fill_tile, tiles, chunksize=4):
            tile_area = dict(tile_drawn)
            for name, points in result.items():
                placements.setdefault(name, []).extend(points)
                width, height = sizes[name]
                tile_area[groups[name]] = tile_area.get(groups[name], 0) + len(points) * width * height * 1e6
            for name, value in tile_allowed.items():
                allowed[name] = allowed.get(name, 0) + value
            for name, value in tile_drawn.items():
                drawn[name] = drawn.get(name, 0) + value
            coverage[tile_box] = tile_area
    print(f"filled {len(tiles)} tiles in {time.time() - start:.1f} s")

    # Coverage per 800 um window, estimated from the tiles
    if args.report:
        size, step = um(800), um(400)
        die = top.bbox()
        with open(args.report, "w") as handle:
            handle.write("window" + "".join(f" {group:>6s}" for group in patterns()) + "\n")
            starts = list(range(die.left, die.right - size + 1, step))
            if die.right - size not in starts:
                starts.append(die.right - size)
            for wy in starts:
                for wx in starts:
                    window = db.Box(wx, wy, wx + size, wy + size)
                    totals = {}
                    for (x1, y1, x2, y2), tile_area in coverage.items():
                        if window.contains(db.Point((x1 + x2) // 2, (y1 + y2) // 2)):
                            for group, value in tile_area.items():
                                totals[group] = totals.get(group, 0) + value
                    handle.write(f"{wx / 1000:.0f},{wy / 1000:.0f}" + "".join(
                        f" {100 * totals.get(group, 0) / window.area():6.1f}" for group in patterns()) + "\n")

    if args.fault == "close_pair":
        name = "FILL_M2_S"
        x, y = placements[name][len(placements[name]) // 2]
        placements[name].append((x + um(1.0 + 0.30), y))
        print(f"fault: extra {name} at {(x + um(1.3)) / 1000:.3f}, {y / 1000:.3f}")

    # Fill to fill spacing of the finished fill, each layer against its rule
    failures = 0
    for group, passes in patterns().items():
        region = db.Region()
        for name, _layer, width, height, *_steps in passes:
            region += box_region(placements.get(name, []), width, height)
        pairs = region.space_check(um(FILL_RULES[group]))
        count = pairs.count()
        print(f"{group:6s} fill to fill space under {FILL_RULES[group]:.2f} um: {count}")
        for pair in list(pairs.each())[:5]:
            print(f"       {pair.to_s()}")
        failures += count
    if failures:
        raise SystemExit(f"fill: {failures} fill to fill spaces under the rule")

    # Fill cells into the top cell
    for group, passes in patterns().items():
        fill_area = 0
        for name, layer, width, height, *_steps in passes:
            cell = layout.create_cell(name)
            cell.shapes(layout.layer(*layer)).insert(db.Box(0, 0, um(width), um(height)))
            index = cell.cell_index()
            points = placements.get(name, [])
            for x, y in points:
                top.insert(db.CellInstArray(index, db.Trans(db.Vector(x, y))))
            fill_area += len(points) * width * height
        print(f"{group:6s} drawn {drawn.get(group, 0) * 1e-6:12.0f} um2  usable {allowed.get(group, 0) * 1e-6:12.0f} um2"
              f"  fill {fill_area:12.0f} um2  {', '.join(str(len(placements.get(p[0], []))) for p in passes)} shapes")

    layout.write(args.output)
    print(f"wrote {args.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
