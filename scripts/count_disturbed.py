#!/usr/bin/env python3
# ==============================================================================
# count_disturbed.py    Standard cells an ECO added, removed, resized or moved
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# Fill and decap cells are redone around any change and carry no logic. The
# kit has no tap cell, and the pattern only guards against one appearing.
EXCLUDED = re.compile(r"sg13g2_(fill|decap)_\d+$|.*tap", re.IGNORECASE)
STANDARD_CELL = re.compile(r"sg13g2_")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
KINDS = ("added", "removed", "resized", "moved", "resized and moved")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

def parse_component(tokens, path):
    if len(tokens) < 4 or tokens[0] != "-":
        raise Unreadable(f"{path}: component not understood: {' '.join(tokens)[:120]}")
    name, master = tokens[1], tokens[2]

    # Placement last on the line, as the router writes it
    if len(tokens) >= 11 and tokens[-8] == "+" and tokens[-7] in PLACEMENTS and tokens[-6] == "(" and tokens[-3] == ")":
        return name, (master, tokens[-5], tokens[-4], tokens[-2])

    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in PLACEMENTS:
            fields = tokens[index + 1:index + 8]
            if len(fields) < 7 or fields[1] != "(" or fields[4] != ")":
                raise Unreadable(f"{path}: location of {name} not understood")
            return name, (master, fields[2], fields[3], fields[5])
    return name, (master, "-", "-", "-")


def read_components(path):
    """Units and components (name -> master, x, y, orientation); stops at END COMPONENTS."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    units = None
    declared = None
    components = {}
    statement = []
    with handle:
        for line in handle:
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = line.split()[3]
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                name, entry = parse_component(statement, path)
                if name in components:
                    raise Unreadable(f"{path}: component {name} appears twice")
                components[name] = entry
                statement = []
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")

    if statement:
        raise Unreadable(f"{path}: END COMPONENTS inside a statement")
    if units is None:
        raise Unreadable(f"{path}: no UNITS line before COMPONENTS")
    if declared != len(components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return units, components


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def split_cells(components):
    cells = {}
    macros = {}
    excluded = Counter()
    for name, entry in components.items():
        master = entry[0]
        if not STANDARD_CELL.match(master):
            macros[name] = entry
        elif EXCLUDED.match(master):
            excluded[master] += 1
        else:
            cells[name] = entry
    return cells, macros, excluded


def classify(before, after):
    if before is None:
        return "added"
    if after is None:
        return "removed"
    resized = before[0] != after[0]
    moved = before[1:] != after[1:]
    if resized and moved:
        return "resized and moved"
    if resized:
        return "resized"
    if moved:
        return "moved"
    return None


def show(entry):
    return "-" if entry is None else " ".join(entry)


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells an ECO disturbed.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--list", help="file for the list of disturbed instances")
    arguments = parser.parse_args()

    try:
        base_units, base = read_components(arguments.base)
        eco_units, eco = read_components(arguments.eco)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 1
    if base_units != eco_units:
        print(f"FAIL unreadable: DEF units differ ({base_units} and {eco_units})")
        return 1

    base_cells, base_macros, base_excluded = split_cells(base)
    eco_cells, eco_macros, eco_excluded = split_cells(eco)
    if not base_cells:
        print(f"FAIL unreadable: {arguments.base} holds no standard cell")
        return 1

    disturbed = []
    for name in base_cells.keys() | eco_cells.keys():
        kind = classify(base_cells.get(name), eco_cells.get(name))
        if kind:
            disturbed.append((kind, name))
    disturbed.sort(key=lambda entry: (KINDS.index(entry[0]), entry[1]))
    counts = Counter(kind for kind, _ in disturbed)
    share = 100.0 * len(disturbed) / len(base_cells)

    # Excluded cells
    print("Fill and decap cells, excluded from the count (the kit has no tap cell):")
    print(f"  {'master':<24} {'base':>8} {'ECO':>8}")
    for master in sorted(base_excluded.keys() | eco_excluded.keys()):
        print(f"  {master:<24} {base_excluded[master]:8d} {eco_excluded[master]:8d}")
    if not base_excluded and not eco_excluded:
        print("  none")
    print()

    # Disturbed cells
    print("Standard cells:")
    print(f"  {'base':<20} {len(base_cells):8d}")
    print(f"  {'ECO':<20} {len(eco_cells):8d}")
    for kind in KINDS:
        print(f"  {kind:<20} {counts[kind]:8d}")
    print(f"  {'disturbed':<20} {len(disturbed):8d} {share:7.3f} % of base, {arguments.limit_pct:.3f} % allowed")
    print()

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("# kind, instance, base master x y orientation, ECO master x y orientation\n")
            for kind, name in disturbed:
                handle.write(f"{kind.replace(' ', '_'):<18} {name} | {show(base_cells.get(name))} | {show(eco_cells.get(name))}\n")
        print(f"list: {arguments.list}")

    failed = False
    macro_changes = [name for name in sorted(base_macros.keys() | eco_macros.keys())
                     if base_macros.get(name) != eco_macros.get(name)]
    if macro_changes:
        failed = True
        print(f"FAIL macros: {len(macro_changes)} of {len(base_macros)} changed")
        for name in macro_changes:
            print(f"  {name}\n    base {show(base_macros.get(name))}\n    eco  {show(eco_macros.get(name))}")
    else:
        print(f"pass macros: {len(base_macros)} unchanged")

    if share > arguments.limit_pct:
        failed = True
        print(f"FAIL disturbed: {len(disturbed)} of {len(base_cells)} ({share:.3f} %), above {arguments.limit_pct:.3f} %")
    else:
        print(f"pass disturbed: {len(disturbed)} of {len(base_cells)} ({share:.3f} %), {arguments.limit_pct:.3f} % allowed")

    print("count_disturbed: " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
