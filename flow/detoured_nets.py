#!/usr/bin/env python3
"""Nets whose extracted capacitance grew in an ECO round, from two SPEF files.

Usage: detoured_nets.py START.spef ECO.spef MIN_GROWTH_FF RATIO

Prints the name of every net (as the database spells it) whose total capacitance in ECO.spef
exceeds that in START.spef by more than MIN_GROWTH_FF femtofarads and by more than RATIO times,
with both figures, one net a line. Exits 1 if either file holds no net or gives no unit.
"""
import sys

UNITS = {"PF": 1000.0, "FF": 1.0}


def load(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line[:2].startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()
                caps[names.get(key, key)] = float(cap)
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if scale is None or not caps:
        sys.exit(f"{path}: no *C_UNIT or no *D_NET")
    # SPEF escapes the hierarchy character of flat names; the database does not
    return {name.replace("\\.", "."): cap * scale for name, cap in caps.items()}


def main():
    start, eco, growth, ratio = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    before = load(start)
    after = load(eco)
    for name in sorted(after):
        if name in before and after[name] - before[name] > growth and after[name] > ratio * before[name]:
            print(f"{name} {before[name]:.1f} {after[name]:.1f}")


if __name__ == "__main__":
    main()
