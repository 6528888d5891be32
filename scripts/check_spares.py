#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

# Reach in um from every point of a level's rows to a spare of each kind
REACH = {"bse_tile": 25.0, "bse_curve": 25.0, "bse_top": 40.0}
STEP = 1.0

# Kind of a spare by its master
KINDS = (
    ("inv", re.compile(r"INV")),
    ("nand2", re.compile(r"NAND2")),
    ("nor2", re.compile(r"NOR2")),
    ("aoi21", re.compile(r"AOI21")),
    ("oai21", re.compile(r"OAI21")),
    ("xor2", re.compile(r"XOR2")),
    ("buf", re.compile(r"BUF")),
    ("ao22", re.compile(r"AO22")),
    ("flop", re.compile(r"(DFF|SDF)")),
    ("tielo", re.compile(r"TIELO")),
    ("tiehi", re.compile(r"TIEHI")),
)
TIES = ("tielo", "tiehi")
SPARE = re.compile(r"spare_(\w+?)_[a-z0-9]+$")
CLOCK_PINS = ("CLK",)


class Unreadable(Exception):
    pass


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


# LEF

def read_lef(path, masters):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match[1], match[2]
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not size:
            raise Unreadable(f"{path}: macro {name} has no SIZE")
        inputs = set()
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            use = re.search(r"^\s*USE\s+(\S+)\s*;", pin[2], re.M)
            direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin[2], re.M)
            if direction and direction[1] == "INPUT" and not (use and use[1] in ("POWER", "GROUND")):
                inputs.add(pin[1])
        masters[name] = (float(size[1]), float(size[2]), inputs)


# DEF

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    statements = [item.strip() for item in match[2].split(";") if item.strip()]
    if len(statements) != int(match[1]):
        raise Unreadable(f"{path}: {name} declares {match[1]} items and holds {len(statements)}")
    return statements


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise Unreadable(f"{path}: no DESIGN or UNITS line")
    units = int(units[1])

    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        match = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
        if not match:
            raise Unreadable(f"{path}: cannot read '{line.strip()}'")
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        if count_y != 1:
            raise Unreadable(f"{path}: a row of {count_y} rows ('{line.strip()}')")
        rows.append((x / units, y / units, (x + count_x * step_x) / units))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (int(place[2]) / units, int(place[3]) / units, place[4]) if place else None
        components[match[1]] = (match[2], location)

    nets = {}
    pins = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read net '{statement[:80]}'")
        head = re.split(r"\s\+\s", statement[match.end():], maxsplit=1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        clock = re.search(r"\+\s+USE\s+CLOCK\b", statement) is not None
        nets[match[1]] = (connections, clock)
        for inst, pin in connections:
            pins[(inst, pin)] = match[1]
    return design[1], rows, components, nets, pins


# CHECKS

def centre(masters, master, location):
    width, height, inputs = masters[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def row_points(rows):
    """Sample points along every row's centre line, and the row height."""
    levels = sorted({y for x_min, y, x_max in rows})
    height = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=0.0)
    points = []
    for x_min, y, x_max in rows:
        xs = numpy.arange(x_min, x_max, STEP)
        xs = numpy.append(xs, x_max)
        points.append(numpy.column_stack((xs, numpy.full(len(xs), y + height / 2))))
    return numpy.concatenate(points), height


def worst_distance(points, spares):
    """Largest distance from a point to its nearest spare, and that point."""
    best = numpy.full(len(points), numpy.inf)
    for x, y in spares:
        numpy.minimum(best, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y), out=best)
    index = int(numpy.argmax(best))
    return float(best[index]), points[index]


def check(path, lefs, reach):
    masters = {}
    for lef in lefs:
        read_lef(lef, masters)
    level, rows, components, nets, pins = read_def(path)
    if reach is None:
        if level not in REACH:
            raise Unreadable(f"{path}: no reach known for {level}; give --reach")
        reach = REACH[level]
    if not rows:
        raise Unreadable(f"{path}: no rows")

    failures = []
    strangers = []
    spares = {kind: [] for kind, pattern in KINDS}
    modules = set()
    area = 0.0
    for name, (master, location) in sorted(components.items()):
        match = SPARE.match(name)
        if not match:
            continue
        kind = kind_of(master)
        if kind is None:
            strangers.append(f"{name} ({master})")
            continue
        if master not in masters:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF defines")
        if location is None:
            failures.append(f"placement: {name} is not placed")
            continue
        width, height, inputs = masters[master]
        area += width * height
        modules.add(match[1])
        spares[kind].append((name, master, centre(masters, master, location), inputs))

    if strangers:
        failures.append(f"kinds: {len(strangers)} spares of no spare kind: {', '.join(strangers[:5])}")

    # Inputs held by a tie, and the flop clocked
    untied = []
    for kind, cells in spares.items():
        for name, master, position, inputs in cells:
            for pin in sorted(inputs):
                net = pins.get((name, pin))
                if net is None:
                    untied.append(f"{name}/{pin} open")
                    continue
                connections, clock = nets[net]
                if kind == "flop" and pin in CLOCK_PINS:
                    if not clock and ("PIN", "core_clk") not in connections:
                        untied.append(f"{name}/{pin} on {net}, not a clock net")
                    continue
                drivers = [inst for inst, other in connections
                           if inst in components and kind_of(components[inst][0]) in TIES and other in ("L", "H")]
                if not drivers:
                    untied.append(f"{name}/{pin} on {net}, which no tie cell drives")

    points, height = row_points(rows)
    # The rows are sampled every STEP on their centre lines, so a point between
    # samples or at a row's edge can lie this much further from a spare.
    allowance = STEP / 2 + height / 2

    print(f"level {level}")
    print(f"def {path}")
    print(f"reach_um {reach:g}")
    print(f"row_points {len(points)} every {STEP:g} um on {len(rows)} rows")
    print(f"spare_modules {len(modules)}")
    print(f"spare_cells {sum(len(cells) for cells in spares.values())}")
    print(f"spare_area_um2 {area:.1f}")
    for kind, cells in spares.items():
        if not cells:
            failures.append(f"kinds: no {kind} spare")
            print(f"kind {kind} cells 0")
            continue
        distance, where = worst_distance(points, [cell[2] for cell in cells])
        bound = distance + allowance
        masters_used = ",".join(sorted({cell[1] for cell in cells}))
        print(f"kind {kind} cells {len(cells)} masters {masters_used} worst_um {bound:.2f} at ({where[0]:.2f}, {where[1]:.2f})")
        if bound > reach:
            failures.append(f"coverage: {kind} is {bound:.2f} um from the row point ({where[0]:.2f}, {where[1]:.2f}), over {reach:g} um")
    print(f"inputs_untied {len(untied)}")
    if untied:
        failures.append(f"ties: {len(untied)} spare inputs not held: {', '.join(untied[:5])}")
    return level, failures


def main():
    parser = argparse.ArgumentParser(prog="check_spares.py")
    parser.add_argument("def_file", help="final DEF of a level")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, repeated")
    parser.add_argument("--reach", type=float, help="um; by default from the level's name")
    arguments = parser.parse_args()
    if not arguments.lef:
        print("FAIL input: no LEF given")
        print("SPARES FAIL")
        return 1
    try:
        level, failures = check(arguments.def_file, arguments.lef, arguments.reach)
    except Unreadable as error:
        print(f"FAIL input: {error}")
        print("SPARES FAIL")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SPARES {'FAIL' if failures else 'PASS'} {level}")
    return 1 if failures else 0


# A crash must not read as a pass, so it ends on a verdict line of its own.
try:
    status = main()
except Exception as error:
    print(f"FAIL input: the check stopped on {type(error).__name__}: {error}")
    print("SPARES FAIL")
    status = 1
sys.exit(status)
