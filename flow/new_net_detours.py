"""Nets that an ECO round made and routed with a detour, from two databases.

Run as: openroad -python -no_splash -exit new_net_detours.py ROUND.odb START.odb RATIO EXTRA_UM OUT

Writes to OUT (not to the standard output, where OpenROAD's own messages go) every signal net of ROUND.odb that START.odb does not hold (so that no extraction of the
start gives a figure to compare) and whose routed wire is longer than RATIO times the half
perimeter of its pins plus EXTRA_UM micrometres, with both lengths in micrometres, one net a line.
Exits 1 if either database holds no block or no net, or a listed net has no pin.
"""
import sys

import odb


def block_of(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{path}: no block")
    return chip.getBlock()


def main():
    round_path, start_path, ratio, extra, out_path = sys.argv[1:6]
    ratio, extra = float(ratio), float(extra)
    start = block_of(start_path)
    known = {net.getName() for net in start.getNets()}
    if not known:
        sys.exit(f"{start_path}: no net")
    block = block_of(round_path)
    nets = block.getNets()
    if not nets:
        sys.exit(f"{round_path}: no net")
    units = block.getDbUnitsPerMicron()
    lines = []
    for net in nets:
        if net.getName() in known or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
                ys.append(y)
        if not xs:
            sys.exit(f"net {net.getName()} has no placed pin")
        half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        length = wire.getLength() / units
        if length > ratio * half_perimeter + extra:
            lines.append(f"{net.getName()} {half_perimeter:.1f} {length:.1f}\n")
    with open(out_path, "w") as out:
        out.writelines(lines)


main()
