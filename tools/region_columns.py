# Share of each 50 um column of the placement regions' rows covered by standard cells, split into
# region members, clock tree buffers, repair cells, other flops, antenna diodes and other logic.
# Fill and decap cells are left out, and so is macro area.
# usage: openroad -python -no_init -no_splash -exit tools/region_columns.py DATABASE.odb
import collections
import sys

import odb

KINDS = ('member', 'clock', 'repair', 'logic', 'flop', 'diode')
REPAIR = ('hold', 'rebuffer', 'split', 'wire', 'max_', 'place', 'repair', 'input', 'output')

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[-1])
block = db.getChip().getBlock()
if block is None:
    sys.exit('no block in ' + sys.argv[-1])
dbu = block.getDbUnitsPerMicron()
regions = list(block.getRegions())
if not regions:
    sys.exit('no placement region in ' + sys.argv[-1])
boxes = [region.getBoundaries()[0] for region in regions]
south = min(box.yMin() for box in boxes) / dbu
north = max(box.yMax() for box in boxes) / dbu
patterns = []
for region in regions:
    members = odb.dbStringProperty.find(region, 'members')
    if members is None:
        sys.exit('region %s has no members property' % region.getName())
    patterns.append(members.getValue().rstrip('*'))

columns = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    master = inst.getMaster()
    cell = master.getName()
    if master.isBlock() or cell.startswith(('sg13g2_fill', 'sg13g2_decap')):
        continue
    x, y = inst.getLocation()
    if not south <= y / dbu < north:
        continue
    name = inst.getName()
    if any(name.startswith(p) for p in patterns):
        kind = 'member'
    elif name.startswith(('clkbuf', 'clkload', 'delaybuf', 'sram_clock')):
        kind = 'clock'
    elif cell.startswith('sg13g2_antenna'):
        kind = 'diode'
    elif name.startswith(REPAIR):
        kind = 'repair'
    elif cell.startswith(('sg13g2_sdf', 'sg13g2_df')):
        kind = 'flop'
    else:
        kind = 'logic'
    columns[int(x / dbu // 50) * 50][kind] += master.getWidth() * master.getHeight() / dbu / dbu

column_area = 50.0 * (north - south)
print('cell share of each 50 um column, rows y = %.0f to %.0f um (%%)' % (south, north))
print('x (um)  ' + ' '.join('%7s' % kind for kind in KINDS) + '   total')
for x in sorted(columns):
    share = columns[x]
    print('%6d  ' % x + ' '.join('%7.1f' % (100 * share[kind] / column_area) for kind in KINDS)
          + '  %6.1f' % (100 * sum(share.values()) / column_area))
