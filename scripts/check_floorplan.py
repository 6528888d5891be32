import argparse
import fnmatch
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

# TARGETS

STAGES = ("global_place", "place", "final")
UTILIZATION = 56.0
UTILIZATION_BAND = {"global_place": (52.0, 58.0), "place": (52.0, 58.0), "final": (54.0, 58.0)}
SLVT_SHARE = 35.0  # percent of standard cells at each level, judged on the final layout

# Growth of the logic cells up to the final layout, measured on the first
# routed partitions: tile 1.16 and curve 1.18 from global placement, 1.06 and
# 1.07 from detailed placement. Hold buffers and the tree are inside them.
CELL_GROWTH = {"global_place": 1.17, "place": 1.065, "final": 1.0}
HOLD_BUFFERS_PER_SRAM_INPUT = {"global_place": 0, "place": 0, "final": 0}
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"

PIN_CLEARANCE = 8.0  # um clear of macros in front of every SRAM pin edge
TOP_CHANNEL = 10.0  # widest plain channel between partitions
SRAMS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_128x64")
PARTITIONS = ("bse_tile", "bse_curve")
TOP_LAYER = {"bse_tile": "M6", "bse_curve": "M6", "bse_top": "M7"}
CHAINS = {"bse_tile": 4, "bse_curve": 4, "bse_top": 5}
SYNCHRONIZER_FIRST_STAGE = re.compile(r".*(first_stage|\.stage\[0\]|\.stage_0_).*")
FIXED_CELLS = ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST")

# Filler and decap cells go in after routing and hold no logic. ASAP7 classes
# both as CORE SPACER, and the names are matched as well in case a view does not.
FILL_CELLS = ("CORE_SPACER",)
FILL_NAMES = re.compile(r"(FILLER|DECAP)\w*_ASAP7_75t_\w+")
SLVT_MASTER = re.compile(r"\w+_ASAP7_75t_SL")

# No Liberty is read, so buffers, inverters and lockup latches are known by name.
PASSING = re.compile(r"(BUF|INV|CKINV|HB\d|DLL|DHL)\w*_ASAP7_75t_\w+")

# Pin sides: ports and the places allowed for them, each an edge and the part of it
# as fractions from its west or south end
ANYWHERE = (0.0, 1.0)
PIN_SIDES = {
    "bse_tile": [
        ("bc_*", [("south", (0.0, 0.5))]),
        ("rt_*", [("south", (0.0, 0.5))]),
        ("*", [("south", ANYWHERE)]),
    ],
    "bse_curve": [
        ("bc_*", [("east", (0.4, 0.6))]),
        ("rt*_*", [("east", (0.4, 0.6))]),
        ("res_*", [("east", (0.5, 1.0)), ("north", (0.5, 1.0))]),
        ("ld_*", [("west", ANYWHERE)]),
        ("cmd_*", [("west", ANYWHERE)]),
        ("cfg_*", [("west", ANYWHERE)]),
        ("sts_*", [("west", ANYWHERE)]),
    ],
    "bse_top": [
        ("ld_*", [("west", ANYWHERE)]),
        ("ahb_*", [("west", ANYWHERE)]),
        ("res_*", [("east", ANYWHERE)]),
    ],
}

# Upper tile row as drawn, lower row flipped so that every port edge faces the spine
TOP_ORIENTATIONS = {"u_curve": "R0", "u_tile0": "R0", "u_tile1": "R0", "u_tile2": "MX", "u_tile3": "MX"}


class Report:
    """Items print PASS or FAIL. A failing item listed in signoff/pending prints OPEN, and a listed item that passes fails."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = {}
        self.failed = 0
        self.opened = 0
        if pending.is_file():
            for line in pending.read_text().splitlines():
                words = line.split(None, 1)
                if words and words[0].startswith(f"floorplan/{level}/"):
                    self.pending[words[0].split("/", 2)[2]] = words[1].strip() if len(words) > 1 else ""

    def item(self, name, passed, text):
        listed = name in self.pending
        if passed and listed:
            print(f"FAIL {name}: {text}; the pending row floorplan/{self.level}/{name} covers nothing and must go")
            self.failed += 1
        elif passed:
            print(f"PASS {name}: {text}")
        elif listed:
            print(f"OPEN {name}: {text} (pending: {self.pending[name]})")
            self.opened += 1
        else:
            print(f"FAIL {name}: {text}")
            self.failed += 1


def listing(names, count=5):
    return f": {', '.join(names[:count])}" + (" ..." if len(names) > count else "") if names else ""


# GEOMETRY

def box_um(box, units):
    return tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def pin_edge(master):
    """The edge of the unrotated master that holds all its signal pins, or None."""
    width, height = master.getWidth(), master.getHeight()
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                distances = {"west": shape.xMin(), "east": width - shape.xMax(),
                             "south": shape.yMin(), "north": height - shape.yMax()}
                edges.add(min(distances, key=distances.get))
    return edges.pop() if len(edges) == 1 else None


def oriented(edge, orientation):
    flips = {"R0": {}, "MY": {"west": "east", "east": "west"}, "MX": {"south": "north", "north": "south"},
             "R180": {"west": "east", "east": "west", "south": "north", "north": "south"}}
    if edge is None or orientation not in flips:
        return None
    return flips[orientation].get(edge, edge)


def strip_in_front(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[edge]


def port_side(box, die):
    """(edge, position along it from 0 to 1, distance from it) of a pin."""
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    if side in ("south", "north"):
        along, start, length = (box[0] + box[2]) / 2, die[0], die[2] - die[0]
    else:
        along, start, length = (box[1] + box[3]) / 2, die[1], die[3] - die[1]
    return side, (along - start) / length, distances[side]


# UTILIZATION AND OUTLINE

def is_fill(master):
    return master.getType() in FILL_CELLS or FILL_NAMES.fullmatch(master.getName()) is not None


def check_utilization(report, block, stage):
    units = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), units)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    logic_area = fixed_area = macro_area = 0.0
    driven_sram_inputs = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            macro_area += area
            if master.getName() in SRAMS:
                driven_sram_inputs += sum(1 for iterm in inst.getITerms()
                                          if iterm.isInputSignal() and iterm.getNet() is not None
                                          and not iterm.getMTerm().getName().endswith("clk"))
        elif master.getType() in FIXED_CELLS:
            fixed_area += area
        elif is_fill(master):
            continue
        elif master.getType().startswith("CORE"):
            logic_area += area

    measured = 100 * (logic_area + fixed_area + macro_area) / core_area
    buffer = block.getDataBase().findMaster(HOLD_BUFFER)
    hold_area = HOLD_BUFFERS_PER_SRAM_INPUT[stage] * driven_sram_inputs * buffer.getWidth() * buffer.getHeight() / units ** 2
    expected = 100 * (logic_area * CELL_GROWTH[stage] + hold_area + fixed_area + macro_area) / core_area
    low, high = UTILIZATION_BAND[stage]
    report.item("utilization", low <= expected <= high,
                f"{measured:.1f}% now, {expected:.1f}% expected at the final layout (target {UTILIZATION:g}%, {low:g} to {high:g} allowed)")


def check_outline(report, block):
    die = box_um(block.getDieArea(), block.getDbUnitsPerMicron())
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("outline", abs(width - height) < 0.3, f"die {width:.2f} by {height:.2f} um, square wanted")


def check_slvt(report, block):
    cells = [inst.getMaster() for inst in block.getInsts()]
    cells = [master for master in cells if not master.isBlock() and master.getType() not in FIXED_CELLS and not is_fill(master)]
    slvt = sum(1 for master in cells if SLVT_MASTER.fullmatch(master.getName()))
    share = 100 * slvt / len(cells) if cells else 100.0
    report.item("slvt", bool(cells) and share <= SLVT_SHARE,
                f"{slvt} of {len(cells)} standard cells on SLVT masters, {share:.1f}% (at most {SLVT_SHARE:g}%; fill, decap and taps left out)")


# MACROS

def check_macros(report, block, level):
    units = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), units)
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(inst.getBBox(), units) for inst in macros}
    srams = [inst for inst in macros if inst.getMaster().getName() in SRAMS]
    # Every SRAM of the design sits inside a partition, so the top holds partitions only
    wanted = len(macros) == len(TOP_ORIENTATIONS) and not srams if level == "bse_top" else bool(srams)
    report.item("macros_present", wanted, f"{len(srams)} SRAMs and {len(macros) - len(srams)} other macros")

    # SRAM orientation and pin keep-outs
    wrong, blocked = [], []
    for inst in srams:
        name, orientation = inst.getName(), inst.getOrient()
        edge = oriented(pin_edge(inst.getMaster()), orientation)
        box = boxes[name]
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        inward = {"west": centre[0] < middle[0], "east": centre[0] > middle[0],
                  "south": centre[1] < middle[1], "north": centre[1] > middle[1]}
        if edge is None or not inward[edge]:
            wrong.append(f"{name} {orientation} with pins {edge or 'on several edges'}")
            continue
        strip = strip_in_front(box, edge, PIN_CLEARANCE)
        if not inside(strip, core) or any(overlaps(strip, other) for other_name, other in boxes.items() if other_name != name):
            blocked.append(name)
    report.item("macro_orientation", not wrong, f"{len(wrong)} SRAMs with pins away from the core centre{listing(wrong)}")
    report.item("keep_outs", not blocked, f"{len(blocked)} SRAMs without {PIN_CLEARANCE:g} um clear in front of their pins{listing(blocked)}")

    if level != "bse_top":
        return

    # Partitions and channels of the top
    placed = {inst.getName(): inst.getOrient() for inst in macros if inst.getMaster().getName() in PARTITIONS}
    wrong = [f"{name} {placed.get(name, 'missing')}" for name, wanted in TOP_ORIENTATIONS.items() if placed.get(name) != wanted]
    report.item("partition_orientation", not wrong, f"{len(wrong)} partitions off their orientation{listing(wrong)}")
    # A gap with another partition inside it is no channel
    wide, widths = [], []
    names = sorted(placed)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if (gap_x > 0) == (gap_y > 0):
                continue
            if gap_x > 0:
                gap = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            else:
                gap = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            if any(overlaps(gap, boxes[other]) for other in names if other not in (first, second)):
                continue
            widths.append(max(gap_x, gap_y))
            if max(gap_x, gap_y) > TOP_CHANNEL + 1e-3:
                wide.append(f"{first} to {second} {max(gap_x, gap_y):.2f} um")
    report.item("channels", bool(widths) and not wide,
                f"{len(widths)} channels, widest {max(widths, default=0):.2f} um, {len(wide)} wider than {TOP_CHANNEL:g} um{listing(wide)}")


# PINS AND LAYERS

def check_pins(report, block, level):
    units = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), units)
    wrong, unplaced = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box_um(shape, units) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        side, position, distance = port_side(boxes[0], die)
        places = next((places for pattern, places in PIN_SIDES[level] if fnmatch.fnmatchcase(name, pattern)), None)
        if places and not any(distance < 0.1 and side == edge and low <= position <= high for edge, (low, high) in places):
            wrong.append(f"{name} ({side} at {position:.3f})")
    report.item("pins_placed", not unplaced, f"{len(unplaced)} ports have no pin{listing(unplaced)}")
    report.item("pin_sides", not wrong, f"{len(wrong)} pins off their edge or part of it{listing(wrong)}")


def check_layers(report, block, level, stage):
    top = block.getDataBase().getTech().findLayer(TOP_LAYER[level]).getRoutingLevel()
    signal, clock = block.getMaxRoutingLayer(), block.getMaxLayerForClock()
    report.item("routing_layers", 0 < signal <= top and 0 < clock <= top,
                f"signal nets up to level {signal} and clocks up to {clock}, at most {TOP_LAYER[level]} (level {top}); 0 or less is unset")
    high = sorted({bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for shape in bpin.getBoxes() if shape.getTechLayer().getRoutingLevel() > top})
    report.item("pin_layers", not high, f"{len(high)} signal pins above {TOP_LAYER[level]}{listing(high)}")
    routed = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire()]
    wired = sorted(net.getName() for net in routed if wire_level(net.getWire()) > top)
    # An unrouted database would pass this item at the final stage with nothing looked at
    report.item("wire_layers", not wired and (routed or stage != "final"),
                f"{len(wired)} of {len(routed)} routed signal nets above {TOP_LAYER[level]}{listing(wired)}")


def wire_level(wire):
    """Highest routing level that a routed wire touches, counting the metal on top of its vias."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layer = decoder.getLayer()
        else:
            layer = None
        if layer is not None:
            highest = max(highest, layer.getRoutingLevel())
        opcode = decoder.next()
    return highest


# SCAN

def is_flop(master):
    return master.getName().startswith(("DFF", "SDF"))


def is_scan_flop(master):
    return master.getName().startswith("SDF")


# Spare flops wait for a metal-only change, so they are on no chain.
def is_spare(inst):
    return inst.getName().startswith("spare_")


def scan_twin(database, master):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    return match and database.findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")


def through(inst):
    """Cells that pass a scan or enable signal on: buffers, inverters and lockup latches."""
    return PASSING.match(inst.getMaster().getName()) is not None


def enable_loads(block):
    """(instance, pin) pairs that scan_en reaches through buffers and inverters."""
    port = block.findBTerm("scan_en")
    pending, seen, reached = [port.getNet()] if port else [], set(), set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if through(inst):
                pending += [item.getNet() for item in inst.getITerms() if item.isOutputSignal()]
            else:
                reached.add((inst.getName(), iterm.getMTerm().getName()))
    return reached


def scan_sinks(net, seen):
    """Scan inputs, partition scan pins and scan outputs that a net reaches through buffers and inverters."""
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    found += [("port", bterm.getName(), None) for bterm in net.getBTerms()
              if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if is_scan_flop(inst.getMaster()) and pin == "SI":
            found.append(("flop", inst.getName(), inst))
        elif inst.getMaster().getName() in PARTITIONS and pin.startswith("scan_in"):
            found.append(("partition", f"{inst.getName()}/{pin}", inst.findITerm(pin.replace("scan_in", "scan_out"))))
        elif through(inst):
            output = next(item for item in inst.getITerms() if item.isOutputSignal())
            found += scan_sinks(output.getNet(), seen)
    return found


def trace_chain(block, index):
    """(flops, where the chain ends or why it stops)."""
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    flops, visited = [], set()
    while net is not None:
        reached = scan_sinks(net, set())
        if len(reached) != 1:
            return flops, f"{len(reached)} scan sinks after {flops[-1] if flops else 'the port'}"
        kind, name, target = reached[0]
        if kind == "port":
            return flops, name
        if name in visited:
            return flops, f"a loop at {name}"
        visited.add(name)
        if kind == "flop":
            flops.append(name)
            net = next((iterm.getNet() for iterm in target.getITerms() if iterm.isOutputSignal()), None)
        else:
            net = target.getNet() if target else None
    return flops, f"no net after {flops[-1] if flops else 'the port'}"


def check_scan(report, block, level, stage):
    database = block.getDataBase()
    insts = list(block.getInsts())
    flops = [inst for inst in insts if is_flop(inst.getMaster()) and not is_spare(inst)]
    gates = [inst for inst in insts if inst.getMaster().getName().startswith("ICG")]
    enabled = enable_loads(block)
    loose = [inst.getName() for inst in gates if (inst.getName(), "SE") not in enabled]

    # Before the swap every flop must have a scan twin
    if stage == "global_place":
        orphans = [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in flops
                   if not is_scan_flop(inst.getMaster()) and not scan_twin(database, inst.getMaster())]
        report.item("scan_twins", flops and not orphans, f"{len(flops)} flops, {len(orphans)} without a scan twin{listing(orphans)}")
        report.item("scan_enable", not loose, f"{len(loose)} of {len(gates)} clock gates with SE off scan_en{listing(loose)}")
        print("NOTE scan_chains: the flow stitches chains at detailed placement, so they are judged from --stage place")
        return

    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())]
    report.item("scan_flops", flops and not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops{listing(plain)}")
    loose += [inst.getName() for inst in flops if is_scan_flop(inst.getMaster()) and (inst.getName(), "SE") not in enabled]
    report.item("scan_enable", not loose, f"{len(loose)} scan flops or clock gates with SE off scan_en{listing(loose)}")

    chained, complaints, lengths = set(), [], []
    for index in range(CHAINS[level]):
        members, end = trace_chain(block, index)
        lengths.append(str(len(members)))
        chained.update(members)
        if end != f"scan_out[{index}]":
            complaints.append(f"chain {index} stops at {end}")
        elif not members:
            complaints.append(f"chain {index} holds no flop")
        elif level == "bse_top" and members and SYNCHRONIZER_FIRST_STAGE.fullmatch(members[-1]):
            complaints.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
    report.item("scan_chains", not complaints, f"{CHAINS[level]} chains of {', '.join(lengths)} flops{'; ' if complaints else ''}{'; '.join(complaints)}")
    missing = sorted({inst.getName() for inst in flops} - chained)
    report.item("scan_coverage", not missing, f"{len(missing)} of {len(flops)} flops on no chain{listing(missing)}")


# MAIN

def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("database", help="placed or routed .odb of bse_tile, bse_curve or bse_top")
    parser.add_argument("--stage", choices=STAGES, required=True)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    arguments = parser.parse_args()
    if not Path(arguments.database).is_file():
        print(f"FLOORPLAN FAIL: {arguments.database} does not exist")
        return 1

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    level = block.getName()
    if level not in CHAINS:
        print(f"FLOORPLAN FAIL: the block is {level}, none of {', '.join(CHAINS)}")
        return 1

    report = Report(level, arguments.pending)
    if level != "bse_top":
        check_utilization(report, block, arguments.stage)
    if level == "bse_tile":
        check_outline(report, block)
    if arguments.stage == "final":
        check_slvt(report, block)
    check_macros(report, block, level)
    check_pins(report, block, level)
    check_layers(report, block, level, arguments.stage)
    check_scan(report, block, level, arguments.stage)

    verdict = "FAIL" if report.failed else "OPEN" if report.opened else "PASS"
    print(f"FLOORPLAN {verdict} {level} at {arguments.stage}: {report.failed} failed, {report.opened} open")
    return 1 if report.failed else 0


# A crash must not read as a pass, so it ends on a verdict line of its own.
try:
    status = main()
except Exception as error:
    print(f"FLOORPLAN FAIL: the check stopped on {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
