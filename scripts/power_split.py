#!/usr/bin/env python3
# ==============================================================================
# power_split.py    Sign-off power by class, and clock gate table
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict

CLOCK_PORTS = ("clk_pix", "ring_clk")

REGISTER = re.compile(r"sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
RTL_GATE = re.compile(r".+\.u_cell(_region[0-9]+)?$")
OUTPUT_PINS = re.compile(r"(X|Y|Z|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT\[\d+\])$")

# Product against workload
VALID_PORT = "front_in_valid"
PRODUCT_LINES = 2160
PRODUCT_FRAME_LINES = 2222
PRODUCT_PIXELS = 976
PRODUCT_LINE_CYCLES = 1031

# Energy a cycle, from the Liberty figures
REGISTER_CLOCK_PJ = 0.026
GATE_CLOCK_PJ = 0.022
GATE_OPEN_PJ = 0.015

TOLERANCE_MW = 0.01

# Cells that pass a signal on, as master pattern and input pin
PASS_CELLS = (
    (re.compile(r"sg13g2_buf_\d+$"), "A"),
    (re.compile(r"sg13g2_inv_\d+$"), "A"),
    (re.compile(r"sg13g2_dlygate\w+$"), "A"),
)


class Failure(Exception):
    def __init__(self, label, message):
        super().__init__(f"{label}: {message}")


# ------------------------------------------------------------------------------
# DEF connectivity
# ------------------------------------------------------------------------------

def read_def(path):
    """Masters of the components, directions of the ports, and the pins of
    each net (a port as instance PIN), with the file's sha256."""
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise Failure("unreadable", f"{path}: {error.strerror}")
    digest = hashlib.sha256(data).hexdigest()
    lines = data.decode(errors="replace").split("\n")
    del data

    declared = {}
    ended = set()
    masters = {}
    directions = {}
    nets = {}
    section = None
    statement = []
    net = None
    collecting = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()

        if section is None:
            for name in ("COMPONENTS", "PINS", "NETS"):
                if stripped.startswith(name + " "):
                    fields = stripped.split()
                    if name in declared or len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                        raise Failure("unreadable", f"{path}:{number}: {name} header not understood")
                    declared[name] = int(fields[1])
                    section = name
            continue

        if stripped == "END " + section:
            if statement or net is not None:
                raise Failure("unreadable", f"{path}:{number}: END {section} inside a statement")
            ended.add(section)
            section = None
            continue

        if section == "PINS":
            tokens = stripped.split()
            if not statement:
                if not tokens:
                    continue
                if len(tokens) < 2 or tokens[0] != "-":
                    raise Failure("unreadable", f"{path}:{number}: pin not understood: {stripped[:100]}")
                statement = [tokens[1].replace("\\", "")]
            if "DIRECTION" in tokens[:-1]:
                directions[statement[0]] = tokens[tokens.index("DIRECTION") + 1]
            if stripped.endswith(";"):
                if statement[0] not in directions:
                    raise Failure("unreadable", f"{path}:{number}: pin {statement[0]} has no direction")
                statement = []
            continue

        if section == "COMPONENTS":
            if not stripped and not statement:
                continue
            statement.extend(stripped.split())
            if statement[-1] != ";":
                continue
            if len(statement) < 4 or statement[0] != "-":
                raise Failure("unreadable", f"{path}:{number}: component not understood: {' '.join(statement)[:100]}")
            name = statement[1].replace("\\", "")
            if name in masters:
                raise Failure("unreadable", f"{path}:{number}: component {name} appears twice")
            masters[name] = statement[2]
            statement = []
            continue

        # Connections stand before the first attribute of a net
        if net is None:
            tokens = stripped.split()
            if not tokens:
                continue
            if len(tokens) < 2 or tokens[0] != "-":
                raise Failure("unreadable", f"{path}:{number}: net not understood: {stripped[:100]}")
            net = tokens[1].replace("\\", "")
            if net in nets:
                raise Failure("unreadable", f"{path}:{number}: net {net} appears twice")
            nets[net] = []
            collecting = True
            tokens = tokens[2:]
        else:
            tokens = stripped.split() if collecting else []

        index = 0
        while collecting and index < len(tokens):
            token = tokens[index]
            if token in ("+", ";"):
                collecting = False
            elif token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                nets[net].append((tokens[index + 1].replace("\\", ""), tokens[index + 2].replace("\\", "")))
                index += 4
                continue
            else:
                raise Failure("unreadable", f"{path}:{number}: connection of net {net} not understood")
            index += 1

        if stripped.endswith(";"):
            net = None
            collecting = False

    if section is not None:
        raise Failure("unreadable", f"{path}: file ends inside the {section} section")
    for name, count in (("COMPONENTS", len(masters)), ("PINS", len(directions)), ("NETS", len(nets))):
        if name not in ended:
            raise Failure("unreadable", f"{path}: no {name} section")
        if count != declared[name]:
            raise Failure("unreadable", f"{path}: {count} {name.lower()} read, {declared[name]} declared")
    return masters, directions, nets, digest


class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters, directions, nets, self.digest = read_def(path)
        self.pin_net = {}
        self.pins = defaultdict(list)
        self.drivers = {}
        for net, pins in nets.items():
            drivers = []
            for pin in pins:
                self.pin_net[pin] = net
                if pin[0] == "PIN":
                    if directions.get(pin[1]) in ("INPUT", "INOUT"):
                        drivers.append(pin)
                    continue
                if pin[0] not in self.masters:
                    raise Failure("unreadable", f"{path}: net {net} connects to unknown instance {pin[0]}")
                self.pins[pin[0]].append(pin[1])
                if OUTPUT_PINS.match(pin[1]):
                    drivers.append(pin)
            if len(drivers) == 1:
                self.drivers[net] = drivers[0]

    def pass_input(self, instance):
        master = self.masters[instance]
        for pattern, pin in PASS_CELLS:
            if pattern.match(master):
                return pin
        return None

    def source(self, instance, pin):
        """Driver of an input pin, seen through buffers and inverters, and
        the cells passed on the way."""
        passed = []
        net = self.pin_net.get((instance, pin))
        driver = self.drivers.get(net)
        while driver is not None and driver[0] != "PIN":
            input_pin = self.pass_input(driver[0])
            if input_pin is None:
                break
            passed.append(driver[0])
            if len(passed) > 64:
                raise Failure("layout", f"{self.path}: loop of buffers behind {instance} {pin}")
            driver = self.drivers.get(self.pin_net.get((driver[0], input_pin)))
        return driver, passed


# ------------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------------

def read_report(path, periods=None):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure("unreadable", f"{path}: {error.strerror}")
    except ValueError as error:
        raise Failure("unreadable", f"{path}: not JSON ({error})")

    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure("unreadable", f"{path}: no figures")
    for key, value in (periods or {}).items():
        figures.setdefault(key, value)
    for key in ["power_mw", "period_ns"] + [f"period_{port}_ns" for port in CLOCK_PORTS]:
        if not isinstance(figures.get(key), (int, float)) or isinstance(figures.get(key), bool):
            raise Failure("unreadable", f"{path}: no figure {key}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise Failure("unreadable", f"{path}: no inputs")
    return report.get("name", "?"), figures, inputs


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("unreadable", f"{path}: {error.strerror}")
    with handle:
        if handle.readline().rstrip("\n").split("\t") != header:
            raise Failure("unreadable", f"{path}: header is not {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure("unreadable", f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure("unreadable", f"{path}:{number}: power not understood")
            if fields[0] in rows:
                raise Failure("unreadable", f"{path}:{number}: instance {fields[0]} appears twice")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure("unreadable", f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure("unreadable", f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate and duty of each pin (INSTANCE.PIN) and port. The file ends
    in the loop that applies the table, which must close and is skipped."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure("unreadable", f"{path}: {error.strerror}")

    activity = {}
    number = 0
    while number < len(lines):
        match = ACTIVITY.match(lines[number])
        if not match:
            break
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure("unreadable", f"{path}:{number + 1}: activity not understood")
        number += 1

    tail = [(index + 1, line) for index, line in enumerate(lines) if index >= number and line.strip()]
    if tail:
        if not tail[0][1].startswith("foreach "):
            raise Failure("unreadable", f"{path}:{tail[0][0]}: line not understood: {tail[0][1][:100]}")
        depth = 0
        for position, (line_number, line) in enumerate(tail):
            if position and depth == 0:
                raise Failure("unreadable", f"{path}:{line_number}: line not understood: {line[:100]}")
            depth += line.count("{") - line.count("}")
        if depth != 0:
            raise Failure("unreadable", f"{path}: the loop at its end is not closed")
    if not activity:
        raise Failure("unreadable", f"{path}: no activity")
    return activity


# ------------------------------------------------------------------------------
# Registers and the clock tree
# ------------------------------------------------------------------------------

def clock_root(netlist, instance, pin, tree, roots):
    """Clock gate (or None) and clock port that clock an instance pin. The
    tree's buffers and inverters passed on the way are added to tree."""
    key = (instance, pin)
    if key not in roots:
        driver, passed = netlist.source(instance, pin)
        if driver is None:
            raise Failure("layout", f"clock pin {instance} {pin} has no single driver")
        if driver[0] == "PIN":
            if driver[1] not in CLOCK_PORTS:
                raise Failure("layout", f"clock pin {instance} {pin} is driven from port {driver[1]}")
            roots[key] = (None, driver[1])
        elif CLOCK_GATE.match(netlist.masters[driver[0]]) and driver[1] == "GCLK":
            roots[key] = (driver[0], clock_root(netlist, driver[0], "CLK", tree, roots)[1])
        else:
            raise Failure("layout", f"clock pin {instance} {pin} is driven by {driver[0]} {driver[1]}")
        tree.update(passed)
    return roots[key]


def recirculates(netlist, register):
    """The register's own Q feeds its D through at most two cells of logic.
    Synthesis merges the enable's selector with the next-state logic, so a
    single cell would miss most load enables."""
    frontier = [(register, "D")]
    seen = set()
    for _ in range(3):
        following = []
        for instance, pin in frontier:
            driver, _ = netlist.source(instance, pin)
            if driver is None or driver[0] == "PIN":
                continue
            if driver == (register, "Q"):
                return True
            cell = driver[0]
            master = netlist.masters[cell]
            if cell in seen or REGISTER.match(master) or SRAM.match(master) or CLOCK_GATE.match(master):
                continue
            seen.add(cell)
            following.extend((cell, name) for name in netlist.pins[cell] if not OUTPUT_PINS.match(name))
        frontier = following
    return False


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

TREE_NAMES = re.compile(r"clk(buf|load)\w*$")
HOLD_NAMES = re.compile(r"hold\d+$")
SETUP_NAMES = re.compile(r"(rebuffer|split|clone)\d+$")
REMAP_NAMES = re.compile(r"remap\d+$")
REPAIR_NAMES = re.compile(r"(fanout|load_slew|input|output|wire|max_cap|max_length)\d+$")

CLASSES = (
    ("gated_rtl", "registers behind an RTL clock gate"),
    ("gated_inferred", "registers behind an inferred clock gate"),
    ("load_enable", "load-enable registers, free-running clock"),
    ("free_running", "other registers, free-running clock"),
    ("sram", "SRAMs"),
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("setup", "setup repair buffers"),
    ("remap", "setup repair, remapped logic"),
    ("hold", "hold buffers"),
    ("repair", "other repair buffers"),
    ("logic", "logic"),
    ("physical", "fill, decap and antenna cells"),
)
REGISTER_CLASSES = ("gated_rtl", "gated_inferred", "load_enable", "free_running")


def classify(netlist, rows):
    """Class of every instance, and the clock gate and port behind each
    register and clock gate."""
    tree = set()
    roots = {}
    for instance, master in netlist.masters.items():
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            clock_root(netlist, instance, "CLK", tree, roots)
        elif SRAM.match(master):
            clock_root(netlist, instance, "A_CLK", tree, roots)

    classes = {}
    for instance, (master, *_) in rows.items():
        if instance not in netlist.masters:
            raise Failure("layout", f"{instance} of the power report is not in the DEF")
        if netlist.masters[instance] != master:
            raise Failure("layout", f"{instance} is {master} in the power report, {netlist.masters[instance]} in the DEF")
        if PHYSICAL.match(master):
            kind = "physical"
        elif SRAM.match(master):
            kind = "sram"
        elif CLOCK_GATE.match(master):
            kind = "gate"
        elif REGISTER.match(master):
            gate = roots[(instance, "CLK")][0]
            if gate is not None:
                kind = "gated_rtl" if RTL_GATE.match(gate) else "gated_inferred"
            else:
                kind = "load_enable" if recirculates(netlist, instance) else "free_running"
        elif instance in tree or TREE_NAMES.match(instance):
            kind = "tree"
        elif HOLD_NAMES.match(instance):
            kind = "hold"
        elif SETUP_NAMES.match(instance):
            kind = "setup"
        elif REMAP_NAMES.match(instance):
            kind = "remap"
        elif REPAIR_NAMES.match(instance):
            kind = "repair"
        else:
            kind = "logic"
        classes[instance] = kind
    return classes, roots


# ------------------------------------------------------------------------------
# Product estimate
# ------------------------------------------------------------------------------

def break_even(duty):
    if duty >= 1.0:
        return math.inf
    return (GATE_CLOCK_PJ + GATE_OPEN_PJ * duty) / (REGISTER_CLOCK_PJ * (1.0 - duty))


def gate_table(netlist, rows, roots, activity, ratio):
    behind = Counter(gate for (instance, pin), (gate, _) in roots.items()
                     if gate is not None and REGISTER.match(netlist.masters[instance]))
    table = []
    for gate in sorted(name for name in rows if CLOCK_GATE.match(rows[name][0])):
        entry = activity.get(f"{gate}.GATE")
        if entry is None:
            raise Failure("activity", f"no activity on {gate}.GATE")
        port = roots[(gate, "CLK")][1]
        workload = entry[1]
        product = min(1.0, workload * (ratio if port == "clk_pix" else 1.0))
        registers = behind[gate]
        table.append({
            "gate": gate,
            "kind": "rtl" if RTL_GATE.match(gate) else "inferred",
            "clock": port,
            "registers": registers,
            "duty_workload": workload,
            "duty_product": product,
            "break_even_workload": break_even(workload),
            "break_even_product": break_even(product),
            "pays": registers > break_even(workload) and registers > break_even(product),
        })
    return table


def split(rows, classes, roots, gates, figures, ratio):
    """Class sums in W, the product estimate beside them."""
    duty = {entry["gate"]: (entry["duty_workload"], entry["duty_product"]) for entry in gates}
    sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind, _ in CLASSES}
    by_clock = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, (_, internal, switching, leakage) in rows.items():
        kind = classes[instance]
        dynamic = internal + switching

        if kind in ("tree", "gate", "physical"):
            product = dynamic + leakage
        elif kind in REGISTER_CLASSES:
            gate, port = roots[(instance, "CLK")]
            scale = ratio if port == "clk_pix" else 1.0
            cycle = REGISTER_CLOCK_PJ * 1e-12 / (figures[f"period_{port}_ns"] * 1e-9)
            if gate is None:
                clock_workload = clock_product = cycle
            else:
                clock_workload = cycle * duty[gate][0]
                clock_product = cycle * duty[gate][1]
            product = leakage + clock_product + (dynamic - clock_workload) * scale
            count = by_clock[(kind, port)]
            count[0] += 1
            count[1] += dynamic + leakage
            count[2] += product
        else:
            product = leakage + dynamic * ratio

        entry = sums[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += product
    return sums, by_clock


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def width(value):
    return "inf" if math.isinf(value) else f"{value:.1f}"


def print_table(header, lines, left=1):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    for row in [header] + lines:
        cells = [str(cell).ljust(widths[column]) if column < left else str(cell).rjust(widths[column])
                 for column, cell in enumerate(row)]
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power figure by class of cell.")
    parser.add_argument("run", help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("def_file", metavar="def", help="final DEF of the same layout")
    parser.add_argument("--csv", metavar="FILE", help="write the class table as CSV")
    parser.add_argument("--inferred-only", action="store_true", help="list only the gates inferred by synthesis")
    parser.add_argument("--losing-gates", metavar="FILE",
                        help="write the inferred gates that do not pay at both duties, one a line")
    parser.add_argument("--periods", metavar="CLOCK=NS,..",
                        help="clock periods for a run that gives none (--only power), as clk_pix=6.734,ring_clk=40")
    arguments = parser.parse_args()
    periods = {}
    if arguments.periods:
        for item in arguments.periods.split(","):
            port, _, value = item.partition("=")
            if port not in CLOCK_PORTS:
                parser.error(f"--periods: unknown clock {port}")
            periods[f"period_{port}_ns"] = float(value)
        periods["period_ns"] = periods.get("period_clk_pix_ns", 0.0)
    started = time.monotonic()

    try:
        name, figures, inputs = read_report(f"{arguments.run}/report.json", periods)
        rows = read_instances(f"{arguments.run}/power/instances.tsv")
        activity = read_activity(f"{arguments.run}/activity/activity.tcl")
        netlist = Netlist(arguments.def_file)

        signed = [path for path, digest in inputs.items() if path.endswith(".def")]
        if signed and netlist.digest not in (inputs[path] for path in signed):
            raise Failure("layout", f"{arguments.def_file} is not the DEF that sign-off read ({', '.join(signed)})")

        if VALID_PORT not in activity:
            raise Failure("activity", f"no activity on {VALID_PORT}")
        workload_duty = activity[VALID_PORT][1]
        product_duty = PRODUCT_LINES * PRODUCT_PIXELS / (PRODUCT_FRAME_LINES * PRODUCT_LINE_CYCLES)
        if not 0.0 < workload_duty <= 1.0:
            raise Failure("activity", f"{VALID_PORT} duty {workload_duty} is out of range")
        ratio = product_duty / workload_duty

        classes, roots = classify(netlist, rows)
        gates = gate_table(netlist, rows, roots, activity, ratio)
        sums, by_clock = split(rows, classes, roots, gates, figures, ratio)

        total = sum(entry[1] + entry[2] + entry[3] for entry in sums.values()) * 1e3
        if abs(total - figures["power_mw"]) > TOLERANCE_MW:
            raise Failure("reconcile", f"classes sum to {total:.3f} mW, sign-off's power_mw is "
                                       f"{figures['power_mw']:.3f} mW (more than {TOLERANCE_MW} mW apart)")
        unreported = sorted(set(netlist.masters) - set(rows))
        if unreported:
            raise Failure("coverage", f"{len(unreported)} DEF components have no power row, first {unreported[0]}")
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    # Header
    print(f"run        {arguments.run} ({name}), power_mw {figures['power_mw']:.3f} mW, typical corner")
    print(f"layout     {arguments.def_file}" + (", the DEF that sign-off read" if signed else ""))
    print(f"periods    " + ", ".join(f"{port} {figures[f'period_{port}_ns']:g} ns" for port in CLOCK_PORTS))
    print(f"valid      workload {workload_duty:.3f} ({VALID_PORT}), product {product_duty:.3f} "
          f"({PRODUCT_LINES} of {PRODUCT_FRAME_LINES} lines, {PRODUCT_PIXELS} of {PRODUCT_LINE_CYCLES} cycles), "
          f"ratio {ratio:.3f}")
    print("model      Product estimate at the product's valid duty. These stay as measured: clock tree,")
    print("           clock gates, fill cells, leakage and the clock pins of free-running registers. The")
    print("           clock pin of a gated register scales with its gate's enable duty at the product,")
    print("           min(1, duty x ratio). All other dynamic power (logic, repair buffers, register data,")
    print("           SRAMs) scales with the ratio, except on ring_clk, which keeps the workload's duty.")
    print(f"           Clock pin {REGISTER_CLOCK_PJ} pJ a cycle at the period of the register's clock. Gate "
          f"{GATE_CLOCK_PJ} pJ a cycle")
    print(f"           and {GATE_OPEN_PJ} pJ an open cycle, so break-even width "
          f"({GATE_CLOCK_PJ} + {GATE_OPEN_PJ} d) / ({REGISTER_CLOCK_PJ} (1 - d)).")
    print()

    # Class table
    header = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "product mW"]
    lines = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for kind, label in CLASSES:
        count, internal, switching, leakage, product = sums[kind]
        lines.append([label, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                      milliwatts(internal + switching + leakage), milliwatts(product)])
        totals = [a + b for a, b in zip(totals, sums[kind])]
    lines.append(["total", totals[0], milliwatts(totals[1]), milliwatts(totals[2]), milliwatts(totals[3]),
                  milliwatts(totals[1] + totals[2] + totals[3]), milliwatts(totals[4])])
    print_table(header, lines)
    print(f"sign-off power_mw {figures['power_mw']:.3f} mW, difference {total - figures['power_mw']:+.6f} mW")
    print()

    # Registers by clock
    lines = [[label, port, count, milliwatts(measured), milliwatts(product)]
             for kind, label in CLASSES if kind in REGISTER_CLASSES
             for port in CLOCK_PORTS
             for count, measured, product in [by_clock.get((kind, port), (0, 0.0, 0.0))]]
    print_table(["registers", "clock", "cells", "total mW", "product mW"], lines, left=2)
    print()

    # Gate table
    listed = [entry for entry in gates if entry["kind"] == "inferred" or not arguments.inferred_only]
    lines = [[entry["gate"], entry["kind"], entry["clock"], entry["registers"],
              f"{entry['duty_workload']:.3f}", f"{entry['duty_product']:.3f}",
              width(entry["break_even_workload"]), width(entry["break_even_product"]),
              "yes" if entry["pays"] else "no"] for entry in listed]
    if lines:
        print_table(["clock gate", "kind", "clock", "registers", "duty", "product duty",
                     "break-even", "at product", "pays at both"], lines, left=3)
    inferred = [entry for entry in gates if entry["kind"] == "inferred"]
    losing = [entry["gate"] for entry in inferred if not entry["pays"]]
    print(f"clock gates: {len(gates)}, {len(gates) - len(inferred)} of the RTL, {len(inferred)} inferred, "
          f"{len(losing)} inferred that do not pay at both duties")

    try:
        if arguments.losing_gates:
            with open(arguments.losing_gates, "w") as handle:
                handle.writelines(f"{gate}\n" for gate in losing)
            print(f"losing gates: {arguments.losing_gates}")
        if arguments.csv:
            with open(arguments.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "product_mw"])
                for kind, label in CLASSES:
                    count, internal, switching, leakage, product = sums[kind]
                    writer.writerow([label, count] + [f"{value * 1e3:.6f}" for value in
                                                      (internal, switching, leakage, internal + switching + leakage, product)])
            print(f"csv: {arguments.csv}")
    except OSError as error:
        print(f"FAIL output: {error.filename}: {error.strerror}")
        return 1

    print(f"power_split: {len(rows)} instances in {len(CLASSES)} classes, {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
