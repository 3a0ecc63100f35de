#!/usr/bin/env python3
# ==============================================================================
# compare_clock_tree.py    Clock trees of two layouts held identical
# ==============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter
from types import SimpleNamespace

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
    drivers = {}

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
            drivers[net] = driver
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
    layout = SimpleNamespace(components=components, net_of=net_of, drivers=drivers)
    return units, cells, sinks, unreached, {net: wiring[net] for net in reached}, layout


# ------------------------------------------------------------------------------
# Named new sinks
# ------------------------------------------------------------------------------

# Names are compared without the DEF's escapes, and * is the only wildcard
def plain_name(name):
    return name.replace("\\", "")


def name_pattern(text):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in plain_name(text)) + "$")


def parse_new_sink(text):
    """NAME or NAME@GATE, where GATE is the nearest clock gate above the sink,
    or its clock port where no gate is."""
    name, _, gate = text.partition("@")
    if not name:
        raise ValueError(f"new sink '{text}' has no name")
    return SimpleNamespace(text=text, name=name_pattern(name), gate=name_pattern(gate) if gate else None)


def path_to_port(net, cells, layout):
    """Driver of the sink's net, and the nearest clock gate above it or the port."""
    driver = layout.drivers[net]
    first = driver
    for _ in range(len(cells) + 1):
        if driver[0] == "PIN":
            return first, driver[1], False
        entry = cells[driver[0]]
        if CLOCK_GATE.match(entry[1]):
            return first, driver[0], True
        driver = layout.drivers[entry[5]]
    raise Unreadable(f"clock path above net {net} does not end")


def judge_new_sinks(specs, added, eco_sinks, eco_cells, layout):
    """Listing lines, and faults as (named sink, text), for the named sinks
    among the added ones."""
    lines = []
    faults = []
    for spec in specs:
        matched = [name for name in added if spec.name.match(plain_name(name.rpartition("/")[0]))]
        if not matched:
            placed = [name for name in layout.components if spec.name.match(plain_name(name))]
            if not placed:
                faults.append((spec.text, "no such instance"))
                continue
            for instance in placed[:LISTED_PER_KIND]:
                clock_nets = sorted({net for (owner, pin), net in layout.net_of.items()
                                     if owner == instance and pin in ("CLK", "A_CLK")})
                on = ", ".join(clock_nets) if clock_nets else "no net"
                faults.append((spec.text, f"{instance} is placed but not a new sink of a clock tree (clock pin on {on})"))
            continue
        for name in matched:
            port, net, kind, master = eco_sinks[name][:4]
            driver, gate, gated = path_to_port(net, eco_cells, layout)
            source = f"port {driver[1]}" if driver[0] == "PIN" else f"{driver[0]} {eco_cells[driver[0]][1]}"
            neighbours = sum(1 for entry in eco_sinks.values() if entry[1] == net) - 1
            lines.append(f"  new      sink {name}\n"
                         f"           {port} {kind} {master} on {net} ({neighbours} other sink{'' if neighbours == 1 else 's'}), "
                         f"driven by {source}, "
                         f"{'gate ' + gate if gated else 'ungated from ' + gate}")
            if kind not in ("register", "sram"):
                faults.append((spec.text, f"{name} is on {net} but is no register or SRAM clock pin"))
            elif spec.gate and not spec.gate.match(plain_name(gate)):
                faults.append((spec.text, f"{name} is {'behind ' + gate if gated else 'ungated from ' + gate}"))
    return lines, faults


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


def write_listing(path, base_cells, eco_cells, base_sinks, eco_sinks, new_sinks=()):
    with open(path, "w") as handle:
        for title, base, eco, columns in (
            ("Clock cells", base_cells, eco_cells, "clock master x y orientation input output"),
            ("Sinks", base_sinks, eco_sinks, "clock net kind master x y orientation"),
        ):
            handle.write(f"# {title}: name, then base and ECO as {columns}\n")
            for name in sorted(base.keys() | eco.keys()):
                before = base.get(name)
                after = eco.get(name)
                result = "same" if before == after else "NEW" if name in new_sinks else "DIFFERS"
                handle.write(f"{result:<8} {name}\n         base {show(before)}\n         eco  {show(after)}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the clock trees of two DEF layouts.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--list", help="file for the listing of every clock cell and sink of both layouts")
    parser.add_argument("--new-sinks", nargs="+", metavar="NAME[@GATE]", default=[],
                        help="instances that the second layout may add as sinks, each optionally with its nearest "
                             "clock gate, or its clock port where it is ungated")
    arguments = parser.parse_args()

    try:
        specs = [parse_new_sink(text) for text in arguments.new_sinks]
    except ValueError as error:
        print(f"FAIL arguments: {error}")
        return 1

    try:
        base_units, base_cells, base_sinks, base_unreached, base_wiring, _ = trace(arguments.base)
        eco_units, eco_cells, eco_sinks, eco_unreached, eco_wiring, eco_layout = trace(arguments.eco)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 1
    if base_units != eco_units:
        print(f"FAIL unreadable: DEF units differ ({base_units} and {eco_units})")
        return 1

    # Named sinks that the second layout adds are taken out of the sink
    # comparison and judged on their own
    added = sorted(name for name in eco_sinks.keys() - base_sinks.keys()
                   if any(spec.name.match(plain_name(name.rpartition("/")[0])) for spec in specs))
    try:
        new_lines, new_faults = judge_new_sinks(specs, added, eco_sinks, eco_cells, eco_layout)
    except Unreadable as error:
        print(f"FAIL unreadable: {arguments.eco}: {error}")
        return 1
    judged_sinks = {name: entry for name, entry in eco_sinks.items() if name not in added}

    summary(f"base {arguments.base}", base_cells, base_sinks, base_unreached)
    summary(f"eco  {arguments.eco}", eco_cells, eco_sinks, eco_unreached)
    if arguments.list:
        write_listing(arguments.list, base_cells, eco_cells, base_sinks, eco_sinks, set(added))
        print(f"listing: {arguments.list}")

    failed = False
    if specs:
        print(f"new sinks: {len(specs)} named, {len(added)} added")
        for line in new_lines:
            print(line)
        if new_faults:
            failed = True
            print(f"FAIL new sinks: {len({spec for spec, _ in new_faults})} of {len(specs)} named not as given")
            for spec, fault in new_faults:
                print(f"  {spec}: {fault}")
        else:
            print(f"pass new sinks: {len(added)} added, every named one on its clock tree")

    for label, base, eco in (("clock cell", base_cells, eco_cells), ("sink", base_sinks, judged_sinks)):
        differences = compare(base, eco)
        if not differences:
            if label == "sink" and added:
                print(f"pass {label}s: {len(base)} identical, none added or lost but the named ones")
            else:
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

    if failed:
        print("compare_clock_tree: clock trees differ")
    elif added:
        print(f"compare_clock_tree: identical but for {len(added)} named new sinks")
    else:
        print("compare_clock_tree: identical")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
