#!/usr/bin/env python3
# ==============================================================================
# compare_clock_tree.py    Clock trees of two layouts held identical
# ==============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter

CLOCK_PORTS = ("clk_pix", "ring_clk")

# Cells that pass a clock on, as master pattern, clock input and output
TREE_CELLS = (
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X"),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), "CLK", "GCLK"),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X"),
)
REGISTER = re.compile(r"sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
LISTED_PER_KIND = 40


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


def read_def(path):
    """Components (name -> master, x, y, orientation), nets (name -> connections)
    and a digest of each net's wiring."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    units = None
    declared = {}
    components = {}
    nets = {}
    uses = {}
    wiring = {}
    section = None
    statement = []
    net = None
    collecting = False
    segments = []
    with handle:
        for line in handle:
            stripped = line.strip()

            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = stripped.split()[3]
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    declared[section] = int(stripped.split()[1])
                elif stripped.startswith("NETS "):
                    section = "NETS"
                    declared[section] = int(stripped.split()[1])
                continue

            if stripped == "END " + section:
                if statement or net is not None:
                    raise Unreadable(f"{path}: END {section} inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(stripped.split())
                if statement and statement[-1] == ";":
                    name, entry = parse_component(statement, path)
                    if name in components:
                        raise Unreadable(f"{path}: component {name} appears twice")
                    components[name] = entry
                    statement = []
                continue

            # Nets: connections come before the first attribute. The wiring
            # after them is kept as a digest of its sorted segments, so that
            # the same wires written in another order still compare equal.
            if net is None:
                tokens = stripped.split()
                if len(tokens) < 2 or tokens[0] != "-":
                    raise Unreadable(f"{path}: net not understood: {stripped[:120]}")
                net = tokens[1]
                nets[net] = []
                collecting = True
                tokens = tokens[2:]
            elif collecting:
                tokens = stripped.split()
            else:
                tokens = None
                if stripped.startswith("+ USE "):
                    uses[net] = stripped.split()[2]
                else:
                    segments.append(stripped.rstrip(" ;").removeprefix("+ ROUTED ").removeprefix("NEW "))

            if tokens is not None:
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index) if ")" in tokens[index:] else -1
                        if close < index + 3:
                            raise Unreadable(f"{path}: connection of net {net} not understood")
                        nets[net].append((tokens[index + 1], tokens[index + 2]))
                        index = close + 1
                        continue
                    if token in ("+", ";"):
                        collecting = False
                        if token == "+" and index + 2 < len(tokens) and tokens[index + 1] == "USE":
                            uses[net] = tokens[index + 2]
                        break
                    raise Unreadable(f"{path}: token '{token}' in net {net} not understood")

            if stripped.endswith(";"):
                wiring[net] = hashlib.sha1("\n".join(sorted(segments)).encode()).hexdigest()
                segments = []
                net = None
                collecting = False

    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if section == name:
            raise Unreadable(f"{path}: {name} section not closed")
        if declared[name] != count:
            raise Unreadable(f"{path}: {name} declares {declared[name]}, {count} read")
    if units is None:
        raise Unreadable(f"{path}: no UNITS line")
    return units, components, nets, uses, wiring


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def tree_cell(master):
    for pattern, clock_input, output in TREE_CELLS:
        if pattern.match(master):
            return clock_input, output
    return None


def trace(path):
    """Clock cells and sinks reached from the clock ports through the nets."""
    units, components, nets, uses, wiring = read_def(path)

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    cells = {}
    sinks = {}
    reached = {}
    for port in CLOCK_PORTS:
        roots = [net for net, connections in nets.items() if ("PIN", port) in connections]
        if len(roots) != 1:
            raise Unreadable(f"{path}: port {port} is on {len(roots)} nets")
        pending = [(roots[0], ("PIN", port))]
        while pending:
            net, driver = pending.pop()
            if net in reached:
                raise Unreadable(f"{path}: net {net} is reached twice ({reached[net]}, {port})")
            reached[net] = port
            for instance, pin in nets[net]:
                if (instance, pin) == driver:
                    continue
                if instance == "PIN":
                    sinks[f"PIN/{pin}"] = (port, net, "port", "-", "-", "-", "-")
                    continue
                if instance not in components:
                    raise Unreadable(f"{path}: net {net} names instance {instance}, which is not placed")
                master, x, y, orientation = components[instance]
                role = tree_cell(master)
                if role and pin == role[0]:
                    output = net_of.get((instance, role[1]), "-")
                    cells[instance] = (port, master, x, y, orientation, net, output)
                    if output != "-":
                        pending.append((output, (instance, role[1])))
                    continue
                if pin == "A_CLK":
                    kind = "sram"
                elif pin == "CLK" and REGISTER.match(master):
                    kind = "register"
                else:
                    kind = "other"
                sinks[f"{instance}/{pin}"] = (port, net, kind, master, x, y, orientation)

    if not cells:
        raise Unreadable(f"{path}: no clock cell found behind {', '.join(CLOCK_PORTS)}")
    stray = sorted(name for name, entry in components.items() if CLOCK_GATE.match(entry[0]) and name not in cells)
    if stray:
        raise Unreadable(f"{path}: {len(stray)} clock gates off the traced trees, first {stray[0]}")
    unreached = sorted(net for net, use in uses.items() if use == "CLOCK" and net not in reached)
    return units, cells, sinks, unreached, {net: wiring[net] for net in reached}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def summary(label, cells, sinks, unreached):
    print(f"{label}: {len(cells)} clock cells, {len(sinks)} sinks")
    for master, count in sorted(Counter(entry[1] for entry in cells.values()).items()):
        print(f"  {master:<24} {count:6d}")
    kinds = ("register", "sram", "port", "other")
    print(f"  {'clock':<10} {'cells':>6} " + " ".join(f"{kind:>9}" for kind in kinds))
    for port in CLOCK_PORTS:
        counts = Counter(entry[2] for entry in sinks.values() if entry[0] == port)
        own_cells = sum(1 for entry in cells.values() if entry[0] == port)
        print(f"  {port:<10} {own_cells:6d} " + " ".join(f"{counts[kind]:9d}" for kind in kinds))
    if unreached:
        print(f"  note: {len(unreached)} nets marked USE CLOCK are not behind a clock port, first {unreached[0]}")


def compare(base, eco):
    """Differences as (kind, name, base entry, eco entry)."""
    differences = []
    for name in sorted(base.keys() | eco.keys()):
        before = base.get(name)
        after = eco.get(name)
        if before == after:
            continue
        if before is None:
            differences.append(("added", name, before, after))
        elif after is None:
            differences.append(("removed", name, before, after))
        else:
            differences.append(("changed", name, before, after))
    return differences


def show(entry):
    return "-" if entry is None else " ".join(entry)


def write_listing(path, base_cells, eco_cells, base_sinks, eco_sinks):
    with open(path, "w") as handle:
        for title, base, eco, columns in (
            ("Clock cells", base_cells, eco_cells, "clock master x y orientation input output"),
            ("Sinks", base_sinks, eco_sinks, "clock net kind master x y orientation"),
        ):
            handle.write(f"# {title}: name, then base and ECO as {columns}\n")
            for name in sorted(base.keys() | eco.keys()):
                before = base.get(name)
                after = eco.get(name)
                result = "same" if before == after else "DIFFERS"
                handle.write(f"{result:<8} {name}\n         base {show(before)}\n         eco  {show(after)}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the clock trees of two DEF layouts.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--list", help="file for the listing of every clock cell and sink of both layouts")
    arguments = parser.parse_args()

    try:
        base_units, base_cells, base_sinks, base_unreached, base_wiring = trace(arguments.base)
        eco_units, eco_cells, eco_sinks, eco_unreached, eco_wiring = trace(arguments.eco)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 1
    if base_units != eco_units:
        print(f"FAIL unreadable: DEF units differ ({base_units} and {eco_units})")
        return 1

    summary(f"base {arguments.base}", base_cells, base_sinks, base_unreached)
    summary(f"eco  {arguments.eco}", eco_cells, eco_sinks, eco_unreached)
    if arguments.list:
        write_listing(arguments.list, base_cells, eco_cells, base_sinks, eco_sinks)
        print(f"listing: {arguments.list}")

    failed = False
    for label, base, eco in (("clock cell", base_cells, eco_cells), ("sink", base_sinks, eco_sinks)):
        differences = compare(base, eco)
        if not differences:
            print(f"pass {label}s: {len(base)} identical")
            continue
        failed = True
        print(f"FAIL {label}s: {len(differences)} differ")
        for kind in ("added", "removed", "changed"):
            listed = [entry for entry in differences if entry[0] == kind]
            for _, name, before, after in listed[:LISTED_PER_KIND]:
                print(f"  {kind:<8} {label} {name}\n           base {show(before)}\n           eco  {show(after)}")
            if len(listed) > LISTED_PER_KIND:
                print(f"  ... {len(listed) - LISTED_PER_KIND} more {kind}")

    # Wiring is reported but not judged: the frozen tree is defined by its
    # cells and sinks, and insertion delay and skew are compared separately
    shared = sorted(base_wiring.keys() & eco_wiring.keys())
    rewired = [net for net in shared if base_wiring[net] != eco_wiring[net]]
    if rewired:
        print(f"note clock wiring: {len(rewired)} of {len(shared)} clock nets wired differently, "
              f"first {', '.join(rewired[:5])}")
    else:
        print(f"note clock wiring: {len(shared)} clock nets wired identically")

    print("compare_clock_tree: " + ("clock trees differ" if failed else "identical"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
