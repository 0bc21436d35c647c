#!/usr/bin/env python3
# Counts detailed-route violations by type, layer and 100 um tile from a router report
# (detailed_route -output_drc), with a text map of the tiles, north at the top.
# usage: tools/route_tiles.py REPORT
import sys, re, collections
rpt = sys.argv[1]
types = collections.Counter(); layers = collections.Counter(); tiles = collections.Counter()
t = None
for line in open(rpt):
    m = re.match(r'\s*violation type:\s*(.*)', line)
    if m:
        t = m.group(1).strip(); continue
    m = re.search(r'bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)', line)
    if m and t:
        x, y = float(m.group(1)), float(m.group(2))
        types[t] += 1; layers[m.group(5)] += 1
        tiles[(int(x // 100), int(y // 100))] += 1
print('total', sum(types.values()))
if not tiles:
    sys.exit(0)
print('types', types.most_common(8))
print('layers', layers.most_common())
print('worst tiles (x0,y0 um): count')
for (tx, ty), c in tiles.most_common(25):
    print('  (%4d,%4d) %d' % (tx * 100, ty * 100, c))
# grid picture in text, 27 x 18 tiles
W = max(k[0] for k in tiles) + 1; H = max(k[1] for k in tiles) + 1
scale = ' .:-=+*#%@'
mx = max(tiles.values())
for ty in range(H - 1, -1, -1):
    print(''.join(scale[min(9, int(9 * tiles.get((tx, ty), 0) / mx + 0.999))] if tiles.get((tx, ty)) else ' ' for tx in range(W)))
