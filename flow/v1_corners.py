import sys

import klayout.db as kdb

# The router holds V1 cuts of one net to the LEF's 18 nm spacing, and a pin's
# own V1 cut belongs to that net, so it can place a VIA12 on a pin's M1 with
# its corner 18 nm from the pin's cut. The kit's rules want 23 nm between the
# corners of two V1 cuts with M2 end caps. This lists every router VIA12 cut
# that stands diagonally closer than that to a V1 cut inside a standard cell,
# for the ECO stage to route again, and fails when asked for none.
CORNER_NM = 23
V1 = (21, 0)
CELL_SUFFIXES = ('_ASAP7_75t_R', '_ASAP7_75t_L', '_ASAP7_75t_SL', '_ASAP7_75t_SRAM')

gds, spots_file = sys.argv[1], sys.argv[2]
expect_none = len(sys.argv) > 3 and sys.argv[3] == '--expect-none'

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
layer = layout.find_layer(*V1)
if layer is None:
    sys.exit(f'FAIL {gds}: no V1 layer')

# CUTS
router = kdb.Region()
cells = kdb.Region()
shapes = top.begin_shapes_rec(layer)
while not shapes.at_end():
    polygon = shapes.shape().polygon.transformed(shapes.trans())
    name = shapes.cell().name
    if name.startswith('VIA_VIA12'):
        router.insert(polygon)
    elif name.endswith(CELL_SUFFIXES):
        cells.insert(polygon)
    shapes.next()
if router.is_empty() or cells.is_empty():
    sys.exit(f'FAIL {gds}: {router.count()} router and {cells.count()} cell V1 cuts')

# DIAGONAL PAIRS
limit = int(round(CORNER_NM / 1000 / layout.dbu))
pairs = router.separation_check(cells, limit, False, kdb.Metrics.Euclidian)
spots = set()
for pair in pairs.each():
    near_router = router.interacting(kdb.Region(pair.first.bbox().enlarged(1, 1)))
    near_cell = cells.interacting(kdb.Region(pair.second.bbox().enlarged(1, 1)))
    for router_cut in near_router.each():
        for cell_cut in near_cell.each():
            a, b = router_cut.bbox(), cell_cut.bbox()
            dx = max(b.left - a.right, a.left - b.right)
            dy = max(b.bottom - a.top, a.bottom - b.top)
            if dx <= 0 or dy <= 0:
                continue
            distance = (dx * dx + dy * dy) ** 0.5 * layout.dbu * 1000
            if distance < CORNER_NM:
                spots.add((tuple(round(v * layout.dbu, 3) for v in (b.left, b.bottom, b.right, b.top)),
                           tuple(round(v * layout.dbu, 3) for v in (a.left, a.bottom, a.right, a.top)),
                           round(distance, 1)))

# SPOTS
with open(spots_file, 'w') as stream:
    for cell_cut, router_cut, distance in sorted(spots):
        stream.write(' '.join(f'{v:.3f}' for v in cell_cut + router_cut) + f' {distance}\n')
print(f'V1 corners under {CORNER_NM} nm between router and cell cuts in {gds}: {len(spots)}'
      f' ({router.count()} router cuts, {cells.count()} cell cuts)')
for cell_cut, router_cut, distance in sorted(spots):
    print(f'  cell cut {cell_cut} router cut {router_cut} {distance} nm')
if expect_none and spots:
    sys.exit('FAIL V1 corners left after the ECO stage')
