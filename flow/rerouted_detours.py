"""Nets that an ECO round made or routed again, and that came out with a detour, from two databases.

Run as: openroad -python -no_splash -exit rerouted_detours.py ROUND.odb START.odb RATIO EXTRA_UM OUT

Writes to OUT (not to the standard output, where OpenROAD's own messages go) every signal net of
ROUND.odb that START.odb does not hold ("new"), or whose routed wire differs in length from that
in START.odb by more than a micrometre and which meets no cell that START.odb does not hold
("rerouted"), and whose routed wire is longer than RATIO
times the half perimeter of its pins plus EXTRA_UM micrometres: its name, the half perimeter and
the length in micrometres, and new or rerouted, one net a line. Exits 1 if either database holds
no block or no net, or a listed net has no placed pin.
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


def wire_length(net):
    wire = net.getWire()
    return None if wire is None else wire.getLength()


def main():
    round_path, start_path, ratio, extra, out_path = sys.argv[1:6]
    ratio, extra = float(ratio), float(extra)
    start = block_of(start_path)
    before = {net.getName(): wire_length(net) for net in start.getNets()}
    cells = {inst.getName() for inst in start.getInsts()}
    if not before:
        sys.exit(f"{start_path}: no net")
    block = block_of(round_path)
    nets = block.getNets()
    if not nets:
        sys.exit(f"{round_path}: no net")
    units = block.getDbUnitsPerMicron()
    lines = []
    for net in nets:
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        length = wire_length(net)
        if length is None:
            continue
        name = net.getName()
        if name not in before:
            kind = "new"
        elif before[name] is None or abs(length - before[name]) > units:
            # A net that now feeds a cell that the round made (its loads behind a new buffer)
            # keeps guides from before that lead to pins it no longer has; given those, the
            # detailed router stopped with DRT-0229 (genGuides_split split_indices is empty on
            # Metal3) in three tries on run ae's round, on three nets cut from APP macro inputs.
            if any(iterm.getInst().getName() not in cells for iterm in net.getITerms()):
                continue
            kind = "rerouted"
        else:
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
                ys.append(y)
        for bterm in net.getBTerms():
            found, x, y = bterm.getFirstPinLocation()
            if found:
                xs.append(x)
                ys.append(y)
        if not xs:
            sys.exit(f"net {name} has no placed pin")
        half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        if length / units > ratio * half_perimeter + extra:
            lines.append(f"{name} {half_perimeter:.1f} {length / units:.1f} {kind}\n")
    with open(out_path, "w") as out:
        out.writelines(lines)


main()
