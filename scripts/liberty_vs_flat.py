import argparse
import bisect
import csv
import hashlib
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# LIBERTY

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|(?P<string>"(?:[^"\\]|\\.)*")|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"]+)', re.S)


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"Liberty line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup:
            found.append(match.group(match.lastgroup))
    return found


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Reader:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        if item is None:
            raise Failure("the Liberty ends inside a group")
        self.position += 1
        return item

    # A simple attribute may end at a semicolon or at the next name.
    def group(self, kind, arguments):
        group = Group(kind, arguments)
        while True:
            name = self.take()
            if name == "}":
                return group
            mark = self.take()
            if mark == ":":
                group.attributes[name] = self.take().strip('"')
            elif mark == "(":
                values = []
                while (item := self.take()) != ")":
                    if item != ",":
                        values.append(item.strip('"'))
                if self.peek() == "{":
                    self.take()
                    group.groups.append(self.group(name, values))
                    continue
                group.attributes[name] = values
            else:
                raise Failure(f"Liberty: unexpected {mark!r} after {name!r} in {kind} {arguments}")
            if self.peek() == ";":
                self.take()


def read_liberty(path):
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}")
    reader = Reader(tokens(Path(path).read_text()))
    if reader.take() != "library" or reader.take() != "(":
        raise Failure(f"{path} does not start with a library group")
    name = reader.take().strip('"')
    if reader.take() != ")" or reader.take() != "{":
        raise Failure(f"{path}: malformed library header")
    library = reader.group("library", [name])
    if reader.peek() is not None:
        raise Failure(f"{path}: text after the library group")
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, one was expected")
    return cells[0]


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]


def find_pin(cell, port):
    pins = [group for group in cell.groups if group.kind == "pin" and group.arguments == [port]]
    for bus in cell.children("bus"):
        pins += [group for group in bus.children("pin") if group.arguments == [port]]
    if len(pins) != 1:
        raise Failure(f"the Liberty has {len(pins)} pins named {port}")
    return pins[0]


def arc(cell, port, timing_type, clock):
    arcs = [group for group in find_pin(cell, port).children("timing")
            if group.attributes.get("timing_type") == timing_type
            and group.attributes.get("related_pin") == clock]
    if len(arcs) != 1:
        raise Failure(f"{port} has {len(arcs)} {timing_type} arcs from {clock} in the Liberty")
    return arcs[0]


# Linear in load, and linear beyond the table's ends.
def table_value(table, load):
    loads = numbers(table.attributes["index_1"][0])
    values = numbers(table.attributes["values"][0])
    if len(loads) != len(values) or len(loads) < 2:
        raise Failure(f"table {table.kind} has {len(loads)} loads and {len(values)} values")
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    share = (load - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def check_value(cell, port, timing_type, clock, transition):
    tables = arc(cell, port, timing_type, clock).children(f"{transition}_constraint")
    if len(tables) != 1:
        raise Failure(f"{port} has no {transition}_constraint in its {timing_type} arc")
    return numbers(tables[0].attributes["values"][0])[0]


# The reader adds the pin's own capacitance, the partition's wire to it, to
# the load outside.
def output_delay(cell, port, clock, transition, load):
    tables = arc(cell, port, "rising_edge", clock).children(f"cell_{transition}")
    if len(tables) != 1:
        raise Failure(f"{port} has no cell_{transition} in its clock-to-output arc")
    own = find_pin(cell, port).attributes.get("capacitance")
    if own is None:
        raise Failure(f"{port} has no capacitance in the Liberty")
    return table_value(tables[0], load + float(own))


# PATH REPORTS

PIN_LINE = re.compile(r"^(?P<figures>[-\d.\s]*?)\s*(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(?P<first>-?\d+\.\d+)(?:\s+(?P<second>-?\d+\.\d+))?\s+(?:[v^]\s+)?(?P<what>\S.*?)\s*$")
KNOWN_VALUES = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
                          r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|data required time"
                          r"|data arrival time|input external delay|output external delay|slack \((MET|VIOLATED)\))$")


class Point:
    def __init__(self, match):
        figures = match.group("figures").split()
        self.pin = match.group("pin")
        self.cell = match.group("cell")
        self.edge = "rise" if match.group("edge") == "^" else "fall"
        self.time = float(figures[-1])
        self.slew = float(figures[-3]) if len(figures) >= 3 else None


# A section line names level, instance, port, direction, transition, corner
# and the top pin that an output's path is taken through.
def read_report(path):
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}")
    sections = {}
    key = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("=== "):
            fields = line.split()
            if len(fields) != 8:
                raise Failure(f"{path}: malformed section line {line!r}")
            level, instance, port, direction, transition, corner, load = fields[1:]
            key = (instance, port, transition, load)
            if key in sections:
                raise Failure(f"{path}: {' '.join(key)} is reported twice")
            sections[key] = {"level": level, "direction": direction, "corner": corner, "lines": [], "where": f"{path}: {instance} {port} {transition}"}
        elif key:
            sections[key]["lines"].append(line)
    if not sections:
        raise Failure(f"{path} holds no paths")
    return sections


# The report columns are Cap, Slew, Delay and Time.
def split_path(lines, where):
    starts = [line.split()[1] for line in lines if line.startswith("Startpoint:")]
    if len(starts) != 1:
        raise Failure(f"{where}: {len(starts)} paths where one was expected")
    arrival, required = [], []
    part = arrival
    figures = {"start": starts[0]}
    header = False
    for line in lines:
        if re.match(r"^\s*Cap\s+Slew\s+Delay\s+Time\s+Description\s*$", line):
            header = True
            continue
        if not header or not line.strip() or set(line.strip()) <= set("-"):
            continue
        match = PIN_LINE.match(line)
        if match:
            part.append(Point(match))
            continue
        match = VALUE_LINE.match(line)
        if not match or not KNOWN_VALUES.match(match.group("what")):
            raise Failure(f"{where}: cannot read the line {line.strip()!r}")
        what = match.group("what")
        if what.startswith("clock ") and what.endswith(" edge)") and "clock" not in figures:
            figures["clock"] = what.split()[1]
        if what == "data arrival time" and part is arrival:
            figures["arrival"] = float(match.group("first"))
            part = required
        elif what == "library setup time":
            figures["check"] = -float(match.group("first"))
        elif what == "library hold time":
            figures["check"] = float(match.group("first"))
    if not header:
        raise Failure(f"{where}: no path table")
    if "arrival" not in figures:
        raise Failure(f"{where}: no data arrival time")
    return arrival, required, figures


def check_time(figures, where):
    if "check" not in figures:
        raise Failure(f"{where}: no library setup or hold time")
    return figures["check"]


def inside(point, instance):
    return point.pin.startswith(instance + "/")


# Every figure of a partition pin starts at the last top pin before the
# partition, for the data and for the clock, so that both views share the
# top's own delays up to there. An output's figure ends at the first pin after
# it, on the top's net or, where the net goes straight into another partition,
# at that partition's first pin. Such a net is then counted in the driving
# partition's figure, so an input whose net comes straight from another
# partition starts at its own first pin, in both views. Before run 39 it
# started at the driver inside the other partition, which charged the flat
# figure with that partition's loaded output wire (17.8 ps at u_tile2
# bc_kind[0]) and the Liberty figure with the top's wire only.
def partition_figure(section, instance, transition, where, partitions=()):
    arrival, required, figures = split_path(section["lines"], where)
    setup = section["corner"] == "slow"
    if section["direction"] == "input":
        entries = [index for index, point in enumerate(arrival)
                   if inside(point, instance) and index > 0 and not inside(arrival[index - 1], instance)]
        if not entries:
            raise Failure(f"{where}: the data path does not enter {instance} from the top")
        entry = arrival[entries[-1]]
        if entry.edge != transition:
            raise Failure(f"{where}: the path enters {instance} at {entry.pin} as a {entry.edge}")
        before = arrival[entries[-1] - 1]
        direct = any(inside(before, other) for other in partitions if other != instance)
        data = figures["arrival"] - (entry.time if direct else before.time)
        clock_entries = [index for index, point in enumerate(required)
                         if inside(point, instance) and index > 0 and not inside(required[index - 1], instance)]
        if not clock_entries:
            raise Failure(f"{where}: the capture clock does not enter {instance} from the top")
        clock = required[-1].time - required[clock_entries[0] - 1].time
        check = check_time(figures, where)
        value = data + check - clock if setup else clock + check - data
        return value, entry.slew, required[clock_entries[0]].slew, "-"
    run = [index for index, point in enumerate(arrival) if inside(point, instance)]
    if not run or run[0] == 0 or run[-1] + 1 >= len(arrival) or run != list(range(run[0], run[-1] + 1)):
        raise Failure(f"{where}: the path does not pass once through {instance} from the top")
    if not figures["start"].startswith(instance):
        raise Failure(f"{where}: the path starts at {figures['start']}, outside {instance}")
    end = arrival[run[-1] + 1]
    if end.edge != transition and arrival[run[-1]].edge != transition:
        raise Failure(f"{where}: the path leaves {instance} as a {arrival[run[-1]].edge}")
    value = end.time - arrival[run[0] - 1].time
    return value, arrival[run[-1]].slew, arrival[run[0]].slew, end.pin


# The top's figures start at its own ports, after the driver that the SDC
# assumes there, so the driver's delay is left out and its slew is kept.
def top_figure(section, port, transition, where):
    arrival, required, figures = split_path(section["lines"], where)
    setup = section["corner"] == "slow"
    clock_name = figures["clock"]
    if section["direction"] == "input":
        ports = [point for point in arrival if point.pin == port and point.cell == "in"]
        clocks = [point for point in required if point.pin == clock_name and point.cell == "in"]
        if len(ports) != 1 or len(clocks) != 1:
            raise Failure(f"{where}: no port {port} or {clock_name} in the path")
        if ports[0].edge != transition:
            raise Failure(f"{where}: {port} is a {ports[0].edge}")
        data = figures["arrival"] - ports[0].time
        clock = required[-1].time - clocks[0].time
        check = check_time(figures, where)
        value = data + check - clock if setup else clock + check - data
        return value, clock_name, ports[0].slew, clocks[0].slew
    clocks = [point for point in arrival if point.pin == clock_name and point.cell == "in"]
    if len(clocks) != 1 or arrival[-1].pin != port or arrival[-1].cell != "out":
        raise Failure(f"{where}: the path does not run from {clock_name} to {port}")
    if arrival[-1].edge != transition:
        raise Failure(f"{where}: {port} is a {arrival[-1].edge}")
    return arrival[-1].time - clocks[0].time, clock_name, arrival[-1].slew, clocks[0].slew


# DERATES

def sdc_derates(path):
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}")
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Failure(f"{path} has no plain early and late set_timing_derate")
    return derates


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of scripts/liberty_vs_flat.tcl's four reports")
    parser.add_argument("--partition-ports", required=True, help="instance/port for each compared partition pin")
    parser.add_argument("--partitions", default="", help="every partition instance of the top; default: those of --partition-ports")
    parser.add_argument("--top-ports", required=True, help="compared ports of bse_top")
    parser.add_argument("--partition-liberty", nargs="+", required=True, help="the partitions' Liberty that the liberty view read")
    parser.add_argument("--top-slow", required=True, help="bse_top's slow Liberty")
    parser.add_argument("--top-fast", required=True, help="bse_top's fast Liberty")
    parser.add_argument("--top-load", type=float, required=True, help="the load on every output of bse_top, fF")
    parser.add_argument("--sdc", required=True, help="the top's SDC, for its derates")
    parser.add_argument("--limit", type=float, default=5.0, help="the most that a model may flatter flat timing, ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    try:
        derates = sdc_derates(arguments.sdc)
        for path in arguments.partition_liberty:
            if not Path(path).is_file():
                raise Failure(f"cannot read {path}")
        top_cells = {"slow": read_liberty(arguments.top_slow), "fast": read_liberty(arguments.top_fast)}
        partition_items = [item.split("/", 1) for item in arguments.partition_ports.split()]
        partitions = sorted(set(arguments.partitions.split()) | {instance for instance, _ in partition_items})
        top_ports = arguments.top_ports.split()
        if not partition_items and not top_ports:
            raise Failure("no ports to compare")

        for corner in ("slow", "fast"):
            flat = read_report(Path(arguments.reports) / f"flat_{corner}.rpt")
            model = read_report(Path(arguments.reports) / f"liberty_{corner}.rpt")
            setup = corner == "slow"

            # PARTITIONS
            for instance, port in partition_items:
                for transition in ("rise", "fall"):
                    keys = sorted(key for key in set(flat) | set(model) if key[:3] == (instance, port, transition))
                    if not keys:
                        raise Failure(f"{instance}/{port} {transition} at the {corner} corner is in neither report")
                    for key in keys:
                        if key not in flat or key not in model:
                            side = "flat" if key not in flat else "liberty"
                            raise Failure(f"{instance}/{port} {transition} through {key[3]} at the {corner} corner "
                                          f"is missing from the {side} report")
                        section = flat[key]
                        flat_value, pin_slew, clock_slew, end = partition_figure(section, instance, transition, section["where"], partitions)
                        model_value, _, _, model_end = partition_figure(model[key], instance, transition, model[key]["where"], partitions)
                        if section["direction"] == "output" and not (
                                end == key[3] == model_end or (end.split("/")[0] == key[3].split("/")[0] and model_end == key[3])):
                            raise Failure(f"{instance}/{port} {transition}: the paths end at {end} and {model_end}, "
                                          f"not at {key[3]}")
                        direction = section["direction"]
                        arc_name = ("setup" if setup else "hold") if direction == "input" else "clock_to_output"
                        late = direction == "input" or setup
                        difference = flat_value - model_value if late else model_value - flat_value
                        rows.append({"level": section["level"], "instance": instance, "port": port, "arc": arc_name,
                                     "corner": corner, "transition": transition, "liberty_ps": model_value,
                                     "flat_ps": flat_value, "difference_ps": difference,
                                     "pin_slew_ps": pin_slew, "clock_slew_ps": clock_slew, "top_pin": key[3]})

            # TOP
            cell = top_cells[corner]
            for port in top_ports:
                for transition in ("rise", "fall"):
                    key = ("bse_top", port, transition, "-")
                    if key not in flat:
                        raise Failure(f"bse_top {port} {transition} at the {corner} corner is missing from the flat report")
                    section = flat[key]
                    flat_value, clock, pin_slew, clock_slew = top_figure(section, port, transition, section["where"])
                    if section["direction"] == "input":
                        arc_name = "setup" if setup else "hold"
                        model_value = check_value(cell, port, f"{arc_name}_rising", clock, transition)
                        difference = flat_value - model_value
                    else:
                        arc_name = "clock_to_output"
                        derate = derates["late"] if setup else derates["early"]
                        model_value = derate * output_delay(cell, port, clock, transition, arguments.top_load)
                        difference = flat_value - model_value if setup else model_value - flat_value
                    rows.append({"level": "bse_top", "instance": "bse_top", "port": port, "arc": arc_name,
                                 "corner": corner, "transition": transition, "liberty_ps": model_value,
                                 "flat_ps": flat_value, "difference_ps": difference,
                                 "pin_slew_ps": pin_slew, "clock_slew_ps": clock_slew, "top_pin": "-"})
    except Failure as failure:
        print(f"LIBERTY VS FLAT FAIL: {failure}")
        sys.exit(1)

    for row in rows:
        if row["difference_ps"] > arguments.limit:
            row["verdict"] = "optimistic"
        elif row["difference_ps"] < -arguments.limit:
            row["verdict"] = "pessimistic"
        else:
            row["verdict"] = "within"
    libraries = [*arguments.partition_liberty, arguments.top_slow, arguments.top_fast]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    columns = ["level", "instance", "port", "arc", "corner", "transition", "liberty_ps", "flat_ps", "difference_ps",
               "verdict", "pin_slew_ps", "clock_slew_ps", "top_pin"]
    with open(arguments.out, "w", newline="") as stream:
        stream.write("# Generated by scripts/liberty_vs_flat.py (make liberty-vs-flat). Functional mode, SS for setup and "
                     "clock to output, FF for hold. Positive differences are the ps by which the Liberty flatters flat "
                     f"timing. Liberty read: {', '.join(f'{Path(path).name} {digest(path)}' for path in libraries)}.\n")
        writer = csv.DictWriter(stream, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({name: f"{value:.1f}" if isinstance(value, float) else ("" if value is None else value)
                             for name, value in row.items()})

    worst = {}
    for row in rows:
        key = (row["instance"], row["arc"], row["corner"])
        if key not in worst or row["difference_ps"] > worst[key]["difference_ps"]:
            worst[key] = row
    for (instance, arc_name, corner), row in sorted(worst.items()):
        print(f"{instance:8} {arc_name:16} {corner:5} worst {row['difference_ps']:6.1f} ps at {row['port']} {row['transition']}")
    failed = [row for row in rows if row["verdict"] == "optimistic"]
    for row in failed:
        print(f"LIBERTY VS FLAT FAIL: {row['instance']}/{row['port']} {row['arc']} {row['transition']} at the "
              f"{row['corner']} corner flatters flat timing by {row['difference_ps']:.1f} ps")
    if failed:
        print(f"LIBERTY VS FLAT FAIL: {len(failed)} of {len(rows)} arcs flatter flat timing by more than "
              f"{arguments.limit:g} ps, written to {arguments.out}")
        sys.exit(1)
    print(f"LIBERTY VS FLAT PASS: {len(rows)} arcs within {arguments.limit:g} ps or pessimistic, written to {arguments.out}")


if __name__ == "__main__":
    main()
