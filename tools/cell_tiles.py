# Share of each 100 um tile covered by standard cells (fill and decap left out), from a database,
# as a text map with north at the top, and the tiles with the most antenna diodes.
# usage: openroad -python -no_init -no_splash -exit tools/cell_tiles.py DATABASE.odb
import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[-1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
area = collections.Counter()
diodes = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(('sg13g2_fill', 'sg13g2_decap')):
        continue
    x, y = inst.getLocation()
    tile = (int(x / dbu // 100), int(y / dbu // 100))
    area[tile] += master.getWidth() * master.getHeight() / dbu / dbu
    if 'antenna' in name:
        diodes[tile] += 1
if not area:
    sys.exit('no standard cell in ' + sys.argv[-1])
width = max(k[0] for k in area) + 1
height = max(k[1] for k in area) + 1
print('cell area share per 100 um tile (0-9 = 0-90%+), top row north')
for ty in range(height - 1, -1, -1):
    print(''.join(str(min(9, int(area[(tx, ty)] / 10000 * 10))) if area.get((tx, ty)) else ' '
                  for tx in range(width)))
print('diodes', sum(diodes.values()), 'worst tiles', diodes.most_common(10))
